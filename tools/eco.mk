# TOP EQUIVALENCE
# A routed top against its RTL, with the SRAMs and partitions compared at their pins. The RTL ties
# scan_out low and the layout drives it from the chains, so both sides lose that port. The top
# resets through reset_sync, whose clear the checker's control rule reads as a pulse that the
# golden cannot make, so that rule is off: glitches on clocks and resets are left to the bench and
# sign-off. Arguments: folder, netlist, RTL, synthesis stages.
TOP_EQCHECK_LIBS := $(QUAD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(TOP_VIEWS)/$(TOP_SRAM).lib \
  $(filter %_ss_100C_1v60.lib,$(QUAD_VIEW_LIBS))

define top_eqcheck
	rm -rf $(1) && mkdir -p $(1)/in
	$(QUAD_SYNTH_TOOL) ref --top sabine_corr $(addprefix --lib ,$(TOP_EQCHECK_LIBS)) \
	  --remove-port scan_out -o $(1)/in/reference.v $(3)
	python3 -c 'import sys; text = open(sys.argv[1]).read(); \
	  text = text.replace("    scan_in,\n    scan_out);", "    scan_in);").replace(" output [9:0] scan_out;", " wire [9:0] scan_out;"); \
	  open(sys.argv[2], "w").write(text)' $(2) $(1)/in/netlist.v
	cp -r $(4) $(1)/in/stages
	libs=$$(printf "'%s', " $(TOP_EQCHECK_LIBS)); sed -e "s|'@LIBERTY@'|$${libs%, }|" -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|: corr_quad$$|: sabine_corr|' tools/eqcheck.yaml > $(1)/job.yaml
	echo "control_rule: off" >> $(1)/job.yaml
	cd $$(realpath $(1)) && $(QUAD_EQUIVALENCE_TOOL) --config job.yaml
endef

# The frozen top's routed netlist against the RTL.
TOP_EQCHECK_DIR := $(TOP_DIR)/eqcheck_final
TOP_EQCHECK_KEY := $(call quad_key,tools/eco.mk tools/eqcheck.yaml,$(TOP_FINAL_KEY) $(TOP_SYNTH_KEY))

.PHONY: top-equiv-final eco-equiv
top-equiv-final: $(TOP_STAMPS)/eqfinal-$(TOP_EQCHECK_KEY)

$(TOP_STAMPS)/eqfinal-$(TOP_EQCHECK_KEY): | $(TOP_STAMPS)/final-$(TOP_FINAL_KEY)
	$(call top_eqcheck,$(TOP_EQCHECK_DIR),$(TOP_FINAL_NETLIST),$(TOP_RTL),$(TOP_DIR)/synth/stages)
	rm -f $(TOP_STAMPS)/eqfinal-* && touch $@

# ECO 1's routed netlist against the patched RTL.
ECO_EQCHECK_DIR := $(ECO_DIR)/eqcheck
ECO_EQCHECK_KEY := $(call quad_key,tools/eco.mk tools/eqcheck.yaml,$(ECO_FINAL_KEY) $(ECO_SYNTH_KEY))

eco-equiv: $(ECO_STAMPS)/eqcheck-$(ECO_EQCHECK_KEY)

$(ECO_STAMPS)/eqcheck-$(ECO_EQCHECK_KEY): | $(ECO_STAMPS)/final-$(ECO_FINAL_KEY)
	$(call top_eqcheck,$(ECO_EQCHECK_DIR),$(ECO_FINAL_NETLIST),$(ECO_TOP_RTL),$(ECO_DIR)/synth/stages)
	rm -f $(ECO_STAMPS)/eqcheck-* && touch $@
