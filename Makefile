# Sabine-CORR build: make test (CI), make signoff (full rebuild and sign-off)
SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
THREADS ?= 8

.PHONY: all test signoff model clean

all: test

# TOOL AND FLOW RULES
-include tools/flow.mk
-include tools/sim.mk
-include flow/sabine_corr/top.mk
-include formal/model.mk

clean:
	rm -rf $(BUILD)/*
