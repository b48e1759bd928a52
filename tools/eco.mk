# ECO 1 EQUIVALENCE
# The ECO's routed netlist against the patched RTL, at the top with the SRAMs and partitions
# compared at their pins. The RTL ties scan_out low and the layout drives it from the chains, so
# both sides lose that port. The top resets through reset_sync, whose clear the checker's control
# rule reads as a pulse that the golden cannot make, so that rule is off: glitches on clocks and
# resets are left to the bench and sign-off.
ECO_EQCHECK_DIR := $(ECO_DIR)/eqcheck
ECO_EQCHECK_LIBS := $(QUAD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(TOP_VIEWS)/$(TOP_SRAM).lib \
  $(filter %_ss_100C_1v60.lib,$(QUAD_VIEW_LIBS))
ECO_EQCHECK_KEY := $(call quad_key,tools/eco.mk tools/eqcheck.yaml,$(ECO_FINAL_KEY) $(ECO_SYNTH_KEY))

.PHONY: eco-equiv
eco-equiv: $(ECO_STAMPS)/eqcheck-$(ECO_EQCHECK_KEY)

$(ECO_STAMPS)/eqcheck-$(ECO_EQCHECK_KEY): | $(ECO_STAMPS)/final-$(ECO_FINAL_KEY)
	rm -rf $(ECO_EQCHECK_DIR) && mkdir -p $(ECO_EQCHECK_DIR)/in
	$(QUAD_SYNTH_TOOL) ref --top sabine_corr $(addprefix --lib ,$(ECO_EQCHECK_LIBS)) \
	  --remove-port scan_out -o $(ECO_EQCHECK_DIR)/in/reference.v $(ECO_TOP_RTL)
	python3 -c 'import sys; text = open(sys.argv[1]).read(); \
	  text = text.replace("    scan_in,\n    scan_out);", "    scan_in);").replace(" output [9:0] scan_out;", " wire [9:0] scan_out;"); \
	  open(sys.argv[2], "w").write(text)' $(ECO_FINAL_NETLIST) $(ECO_EQCHECK_DIR)/in/netlist.v
	cp -r $(ECO_DIR)/synth/stages $(ECO_EQCHECK_DIR)/in/stages
	libs=$$(printf "'%s', " $(ECO_EQCHECK_LIBS)); sed -e "s|'@LIBERTY@'|$${libs%, }|" -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|: corr_quad$$|: sabine_corr|' tools/eqcheck.yaml > $(ECO_EQCHECK_DIR)/job.yaml
	echo "control_rule: off" >> $(ECO_EQCHECK_DIR)/job.yaml
	cd $$(realpath $(ECO_EQCHECK_DIR)) && $(QUAD_EQUIVALENCE_TOOL) --config job.yaml
	rm -f $(ECO_STAMPS)/eqcheck-* && touch $@
