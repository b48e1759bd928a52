# OWN CHECKS
# The checks that sign-off does not make, at both levels. Each one reads what the flow and
# sign-off left and builds nothing. The top's part fails until the top is routed.
# The file may be read twice, from the Makefile and from MAKEFILES in the steps below. The guard
# is a name of its own, so that CHECKS_DIR can be given on the command line.
ifndef checks_mk_read
checks_mk_read := 1
CHECKS_DIR ?= $(BUILD)/checks
CHECK_TIMEOUT ?= 1800
CHECK_SIGNOFF_RUNS ?= $(BUILD)/signoff
CHECK_TIMER = $(QUAD_PNR_TOOL) -exit -no_init -threads 4
CHECK_SIM = timeout $(CHECK_TIMEOUT) poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 \
  --cache $(CHECKS_DIR)/sim_cache
CHECK_CELL_LIBERTY = $(QUAD_LIB_DIR)/sky130_fd_sc_hd__{corner}.lib
CHECK_SRAM_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
CHECK_CORNERS = ss_100C_1v60 ff_n40C_1v95
# The port registers' bar holds at every corner, and a delay cell on a partition's clock scales
# differently from the tree between them.
PORT_SKEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CHECK_PARTITIONS = corr_quad:signoff/corr_quad.toml:u_quad0,u_quad1,u_quad2,u_quad3
CHECK_QUAD_STAMP = $(QUAD_STAMPS)/final-$(QUAD_FINAL_KEY)
TOP_FINAL_NETLIST ?= $(BUILD)/sabine_corr/results/6_final.v
TOP_FLOORPLAN_DB ?= $(BUILD)/sabine_corr/results/2_floorplan.odb

OWN_CHECKS := check-scan-quad check-scan-top check-flat-quad check-flat-top check-floorplan-top check-ir \
  check-port-skew-quad check-port-skew-top latency-netlist-quad latency-netlist-top check-density-quad \
  check-density-top check-tracks-top
OWN_CHECK_CASES := check-scan-cases check-flat-cases check-floorplan-top-cases check-ir-cases \
  check-port-skew-cases latency-netlist-cases check-density-cases check-views-cases check-tracks-cases \
  gate-split-cases eco-cases

.PHONY: own-checks own-checks-cases check-scan check-flat check-port-skew latency-netlist check-density
.PHONY: $(OWN_CHECKS) $(OWN_CHECK_CASES)

own-checks:
	MAKEFILES=$(abspath tools/checks.mk) LOG_DIR=$(CHECKS_DIR)/logs scripts/run_steps.sh $(OWN_CHECKS)

own-checks-cases:
	MAKEFILES=$(abspath tools/checks.mk) LOG_DIR=$(CHECKS_DIR)/logs scripts/run_steps.sh $(OWN_CHECK_CASES)

# SCAN SHIFT
# Trace every chain in the netlists, shift a random pattern through all of them at once in shift
# mode, and compare each scan_out with its scan_in one chain length earlier.
# Arguments: level, chain count, netlists, work folder, record, extra judge options, and the
# record's level where it is not the netlists' top.
define check_scan_run
	rm -rf $(4) && mkdir -p $(4)
	python3 scripts/check_scan.py trace --top $(1) --chains $(2) $(addprefix --netlist ,$(3)) \
	  --bench $(4)/scan_tb.sv --chains-json $(4)/chains.json
	status=-1; if [ -f $(4)/scan_tb.sv ]; then \
	  printf '%s\n' $(SIM_DEFINES) $(CELL_MODELS) $(SRAM_MODEL) $(3) $(4)/scan_tb.sv > $(4)/files.f; \
	  $(CHECK_SIM) -f $(4)/files.f --top scan_tb --seed 1 > $(4)/sim.log 2>&1; status=$$?; fi; \
	python3 scripts/check_scan.py judge --level $(or $(7),$(1)) --chains-json $(4)/chains.json --log $(4)/sim.log \
	  --status $$status --output $(5) $(6)
endef

check-scan: check-scan-quad check-scan-top

check-scan-quad:
	$(call check_scan_run,corr_quad,2,$(QUAD_FINAL_NETLIST),$(CHECKS_DIR)/scan/corr_quad,$(CHECKS_DIR)/scan.json,--stamp $(CHECK_QUAD_STAMP))

check-scan-top:
	$(call check_scan_run,sabine_corr,10,$(TOP_FINAL_NETLIST) $(QUAD_FINAL_NETLIST),$(CHECKS_DIR)/scan/sabine_corr,$(CHECKS_DIR)/scan.json,--stamp $(CHECK_QUAD_STAMP))

check-scan-cases:
	$(call check_scan_run,scan_case,2,tests/cases/check_scan/design.v,$(CHECKS_DIR)/cases/scan,$(CHECKS_DIR)/cases/scan.json,--expect tests/cases/check_scan/expected.txt)

# FLAT TIMING
# Each level's final netlist and parasitics from its newest sign-off run on the current layout,
# the partitions' by their instance paths, timed in every mode at the slow and fast corners.
check-flat: check-flat-quad check-flat-top

check-flat-quad:
	python3 scripts/check_flat.py --level corr_quad --config signoff/corr_quad.toml \
	  $(addprefix --signoff ,$(CHECK_SIGNOFF_RUNS)) --corners $(CHECK_CORNERS) --liberty '$(CHECK_CELL_LIBERTY)' \
	  --timer '$(CHECK_TIMER)' --timeout $(CHECK_TIMEOUT) --build $(BUILD) --work $(CHECKS_DIR)/flat \
	  --output $(CHECKS_DIR)/flat.json

check-flat-top:
	python3 scripts/check_flat.py --level sabine_corr --config signoff/sabine_corr.toml \
	  --partition $(CHECK_PARTITIONS) $(addprefix --signoff ,$(CHECK_SIGNOFF_RUNS)) --corners $(CHECK_CORNERS) \
	  --liberty '$(CHECK_CELL_LIBERTY)' --liberty $(CHECK_SRAM_LIBERTY) \
	  --timer '$(CHECK_TIMER)' --timeout $(CHECK_TIMEOUT) --build $(BUILD) --work $(CHECKS_DIR)/flat \
	  --output $(CHECKS_DIR)/flat.json

# The case runs a second time from a copy of its sign-off run named flat_case_eco, with the module
# given apart, as the ECO's top is timed.
check-flat-cases:
	python3 scripts/check_flat.py --level flat_case --config tests/cases/check_flat/flat_case.toml \
	  --partition case_part:tests/cases/check_flat/case_part.toml:u_part --signoff tests/cases/check_flat/signoff --corners $(CHECK_CORNERS) --liberty '$(CHECK_CELL_LIBERTY)' \
	  --timer '$(CHECK_TIMER)' --work $(CHECKS_DIR)/cases/flat --output $(CHECKS_DIR)/cases/flat.json \
	  --expect tests/cases/check_flat/expected.txt
	rm -rf $(CHECKS_DIR)/cases/flat-runs && mkdir -p $(CHECKS_DIR)/cases/flat-runs
	cp -r tests/cases/check_flat/signoff/flat_case $(CHECKS_DIR)/cases/flat-runs/flat_case_eco
	sed -i 's/"name": "flat_case"/"name": "flat_case_eco"/' $(CHECKS_DIR)/cases/flat-runs/flat_case_eco/report.json
	python3 scripts/check_flat.py --level flat_case_eco --top flat_case --config tests/cases/check_flat/flat_case.toml \
	  --partition case_part:tests/cases/check_flat/case_part.toml:u_part --signoff $(CHECKS_DIR)/cases/flat-runs \
	  --signoff tests/cases/check_flat/signoff --corners $(CHECK_CORNERS) --liberty '$(CHECK_CELL_LIBERTY)' \
	  --timer '$(CHECK_TIMER)' --work $(CHECKS_DIR)/cases/flat --output $(CHECKS_DIR)/cases/flat.json \
	  --expect tests/cases/check_flat/expected.txt

# FLOORPLAN
check-floorplan-top:
	python3 scripts/check_floorplan_top.py --partition-db $(QUAD_DIR)/results/2_floorplan.odb \
	  --partition-master corr_quad --top-db $(TOP_FLOORPLAN_DB) --top sabine_corr --partitions 4 \
	  --timer '$(CHECK_TIMER)' --work $(CHECKS_DIR)/floorplan-top --output $(CHECKS_DIR)/floorplan-top.json

check-floorplan-top-cases:
	python3 scripts/check_floorplan_top.py --partition-db tests/cases/check_floorplan_top/partition.def \
	  --partition-master case_quad --top-db tests/cases/check_floorplan_top/top.def --top case_top --partitions 4 \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  --lef tests/cases/check_floorplan_top/case_quad.lef \
	  --timer '$(CHECK_TIMER)' --work $(CHECKS_DIR)/cases/floorplan-top \
	  --output $(CHECKS_DIR)/cases/floorplan-top.json --expect tests/cases/check_floorplan_top/expected.txt

# IR DROP
check-ir:
	python3 scripts/check_ir.py --level sabine_corr:signoff/sabine_corr.toml:2.0 \
	  --level corr_quad:signoff/corr_quad.toml:1.0 --total 3.0 $(addprefix --signoff ,$(CHECK_SIGNOFF_RUNS)) \
	  --output $(CHECKS_DIR)/ir.json

check-ir-cases:
	python3 scripts/check_ir.py --level case_top:tests/cases/check_ir/case_top.toml:2.0 \
	  --level case_quad:tests/cases/check_ir/case_quad.toml:1.0 --total 3.0 --signoff tests/cases/check_ir/signoff \
	  --output $(CHECKS_DIR)/cases/ir.json --expect tests/cases/check_ir/expected.txt

# PORT REGISTER SKEW
# The top is timed flat, so that the registers inside the partitions behind the top's ports count
# with the top's own. Its run also prints how much later each partition's clock pin must be reached.
check-port-skew: check-port-skew-quad check-port-skew-top

check-port-skew-quad:
	python3 scripts/check_port_skew.py --level corr_quad --config signoff/corr_quad.toml --build $(BUILD) \
	  $(addprefix --signoff ,$(CHECK_SIGNOFF_RUNS)) --corners $(PORT_SKEW_CORNERS) --liberty '$(CHECK_CELL_LIBERTY)' \
	  --bar 2 0.3 --timer '$(CHECK_TIMER)' --timeout $(CHECK_TIMEOUT) --work $(CHECKS_DIR)/port-skew \
	  --output $(CHECKS_DIR)/port-skew.json

check-port-skew-top:
	python3 scripts/check_port_skew.py --level sabine_corr --config signoff/sabine_corr.toml --build $(BUILD) \
	  --partition $(CHECK_PARTITIONS) $(addprefix --signoff ,$(CHECK_SIGNOFF_RUNS)) --corners $(PORT_SKEW_CORNERS) \
	  --liberty '$(CHECK_CELL_LIBERTY)' --liberty $(CHECK_SRAM_LIBERTY) --macros 'sky130_sram_*' \
	  --bar 3 0.5 --offsets --timer '$(CHECK_TIMER)' --timeout $(CHECK_TIMEOUT) --work $(CHECKS_DIR)/port-skew \
	  --output $(CHECKS_DIR)/port-skew.json

# The partition case runs a second time from a copy of its sign-off run named lane_case_eco, with
# the module given apart, as the ECO's top is timed.
PORT_SKEW_CASE := tests/cases/check_port_skew
check-port-skew-cases:
	python3 scripts/check_port_skew.py --level skew_case --config $(PORT_SKEW_CASE)/skew_case.toml \
	  --signoff $(PORT_SKEW_CASE)/signoff --corners $(CHECK_CORNERS) --liberty '$(CHECK_CELL_LIBERTY)' \
	  --bar 2 0.3 --timer '$(CHECK_TIMER)' --work $(CHECKS_DIR)/cases/port-skew \
	  --output $(CHECKS_DIR)/cases/port-skew.json --expect $(PORT_SKEW_CASE)/expected.txt
	python3 scripts/check_port_skew.py --level lane_case --config $(PORT_SKEW_CASE)/partition/lane_case.toml \
	  --partition lane_part:$(PORT_SKEW_CASE)/partition/lane_part.toml:u_lane \
	  --signoff $(PORT_SKEW_CASE)/partition/signoff --corners $(CHECK_CORNERS) --liberty '$(CHECK_CELL_LIBERTY)' \
	  --bar 2 0.3 --offsets --timer '$(CHECK_TIMER)' --work $(CHECKS_DIR)/cases/port-skew \
	  --output $(CHECKS_DIR)/cases/port-skew.json --expect $(PORT_SKEW_CASE)/partition/expected.txt
	rm -rf $(CHECKS_DIR)/cases/port-skew-runs && mkdir -p $(CHECKS_DIR)/cases/port-skew-runs
	cp -r $(PORT_SKEW_CASE)/partition/signoff/lane_case $(CHECKS_DIR)/cases/port-skew-runs/lane_case_eco
	sed -i 's/"name": "lane_case"/"name": "lane_case_eco"/' $(CHECKS_DIR)/cases/port-skew-runs/lane_case_eco/report.json
	python3 scripts/check_port_skew.py --level lane_case_eco --top lane_case --config $(PORT_SKEW_CASE)/partition/lane_case.toml \
	  --partition lane_part:$(PORT_SKEW_CASE)/partition/lane_part.toml:u_lane --signoff $(CHECKS_DIR)/cases/port-skew-runs \
	  --signoff $(PORT_SKEW_CASE)/partition/signoff --corners $(CHECK_CORNERS) --liberty '$(CHECK_CELL_LIBERTY)' \
	  --bar 2 0.3 --offsets --timer '$(CHECK_TIMER)' --work $(CHECKS_DIR)/cases/port-skew \
	  --output $(CHECKS_DIR)/cases/port-skew.json --expect $(PORT_SKEW_CASE)/partition/expected.txt

# LATENCY ON NETLISTS
# The latency bench on the top's RTL around the routed partition, and on both routed netlists.
# The top's netlist gets the bench's probes on the nets that carry them.
# Arguments: level, design files, work folder, record, extra judge options, and options of the
# bench's make.
define latency_netlist_run
	rm -rf $(3) && mkdir -p $(3)
	status=0; timeout $(CHECK_TIMEOUT) $(MAKE) --no-print-directory $(6) latency SIM_BUILD=$(abspath $(3)) \
	  SIM_RTL="$(2)" > $(3)/make.log 2>&1 || status=$$?; \
	python3 scripts/check_latency.py --level $(1) --netlists "$(2)" --log $(3)/latency.log --status $$status \
	  --output $(4) $(5)
endef

latency-netlist: latency-netlist-quad latency-netlist-top

latency-netlist-quad:
	$(call latency_netlist_run,corr_quad,$(TOP_RTL) $(QUAD_FINAL_NETLIST),$(CHECKS_DIR)/latency-netlist/corr_quad,$(CHECKS_DIR)/latency-netlist.json,--stamp $(CHECK_QUAD_STAMP))

latency-netlist-top:
	rm -rf $(CHECKS_DIR)/latency-netlist/probes && mkdir -p $(CHECKS_DIR)/latency-netlist/probes
	python3 scripts/latency_probes.py --netlist $(TOP_FINAL_NETLIST) \
	  --output $(CHECKS_DIR)/latency-netlist/probes/sabine_corr.v || true
	$(call latency_netlist_run,sabine_corr,rtl/corr_pkg.sv $(CHECKS_DIR)/latency-netlist/probes/sabine_corr.v $(QUAD_FINAL_NETLIST),$(CHECKS_DIR)/latency-netlist/sabine_corr,$(CHECKS_DIR)/latency-netlist.json,--stamp $(CHECK_QUAD_STAMP) --require $(TOP_FINAL_NETLIST))

# The return stage is also patched into the ECO's copy, whose bench then runs there.
latency-netlist-cases:
	rm -rf $(CHECKS_DIR)/cases/latency-rtl && mkdir -p $(CHECKS_DIR)/cases/latency-rtl
	cp $(TOP_RTL) $(CHECKS_DIR)/cases/latency-rtl/
	patch -d $(CHECKS_DIR)/cases/latency-rtl -p2 < tests/cases/latency_netlist/return_stage.patch
	$(call latency_netlist_run,latency_case,$(addprefix $(CHECKS_DIR)/cases/latency-rtl/,$(notdir $(TOP_RTL))) $(QUAD_FINAL_NETLIST),$(CHECKS_DIR)/cases/latency,$(CHECKS_DIR)/cases/latency.json,--expect tests/cases/latency_netlist/expected.txt)
	rm -rf $(CHECKS_DIR)/cases/latency-eco-rtl && mkdir -p $(CHECKS_DIR)/cases/latency-eco-rtl
	cp $(ECO_TOP_RTL) $(CHECKS_DIR)/cases/latency-eco-rtl/
	patch -d $(CHECKS_DIR)/cases/latency-eco-rtl -p2 < tests/cases/latency_netlist/return_stage.patch
	$(call latency_netlist_run,latency_case_eco,$(addprefix $(CHECKS_DIR)/cases/latency-eco-rtl/,$(notdir $(TOP_RTL))) $(QUAD_FINAL_NETLIST),$(CHECKS_DIR)/cases/latency-eco,$(CHECKS_DIR)/cases/latency.json,--expect tests/cases/latency_netlist/expected.txt,$(ECO_BENCH))

# POWER BY CLOCK GATE
# Bad input, made at run time: the top's sign-off power table without the row of one register
# behind a link entry's gate.
gate-split-cases:
	rm -rf $(CHECKS_DIR)/cases/gate-split && mkdir -p $(CHECKS_DIR)/cases/gate-split
	grep -v '^gen_link\[2\]\.u_link\.entry_sums\[17\]' $(TOP_SIGNOFF_DIR)/power/instances.tsv \
	  > $(CHECKS_DIR)/cases/gate-split/instances.tsv
	python3 scripts/repeater_breakdown.py --odb $(TOP_SIGNOFF_DIR)/layout/final.odb --synth $(TOP_NETLIST) \
	  --power $(CHECKS_DIR)/cases/gate-split/instances.tsv --report $(TOP_SIGNOFF_DIR)/report.json \
	  --output $(CHECKS_DIR)/cases/gate-split/sabine_corr.rst --expect tests/cases/gate_split/expected.txt

# ROUTED WIRE ON THE TRACKS
# The share of the top's routed signal wire whose centre line lies off its layer's tracks, read
# from the routed DEF. The global route stage already fails when the router leaves the grid.
TRACKS_LIMIT_PCT = 10
check_tracks_run = python3 scripts/check_tracks.py --level $(1) --def $(2) $(addprefix --lef ,$(3)) \
  --limit $(TRACKS_LIMIT_PCT) --timeout $(CHECK_TIMEOUT) --work $(CHECKS_DIR)/$(4) --output $(CHECKS_DIR)/$(4).json $(5)

.PHONY: check-tracks-top check-tracks-cases
check-tracks-top:
	$(call check_tracks_run,sabine_corr,$(TOP_FINAL_DEF),$(TOP_LEFS),tracks)

check-tracks-cases:
	$(call check_tracks_run,tracks_case,tests/cases/check_tracks/tracks_case.def,$(word 1,$(QUAD_LEFS)),cases/tracks,\
	  --expect tests/cases/check_tracks/expected.txt)

# METAL DENSITY
# The kit's density deck on each level's GDS, the top's with the partitions merged. No fill is
# added, so only the deck's ceiling on metal density can bind.
DENSITY_DECK = $(PDK_ROOT)/sky130A/libs.tech/klayout/drc/met_min_ca_density.lydrc
check_density_run = python3 scripts/check_density.py --level $(1) --gds $(2) --deck $(DENSITY_DECK) \
  --timeout $(CHECK_TIMEOUT) --work $(3) --output $(4) $(5)

check-density: check-density-quad check-density-top

check-density-quad:
	$(call check_density_run,corr_quad,$(QUAD_GDS),$(CHECKS_DIR)/density,$(CHECKS_DIR)/density.json)

check-density-top:
	$(call check_density_run,sabine_corr,$(TOP_FINAL_GDS),$(CHECKS_DIR)/density,$(CHECKS_DIR)/density.json)

# The case is checked a second time under a level name of its own, with its top cell given apart.
check-density-cases:
	mkdir -p $(CHECKS_DIR)/cases/density
	$(PYTHON_EXE) tests/cases/check_density/make_gds.py $(CHECKS_DIR)/cases/density/density_case.gds
	$(call check_density_run,density_case,$(CHECKS_DIR)/cases/density/density_case.gds,$(CHECKS_DIR)/cases/density,\
	  $(CHECKS_DIR)/cases/density.json,--expect tests/cases/check_density/expected.txt)
	$(call check_density_run,density_case_eco,$(CHECKS_DIR)/cases/density/density_case.gds,$(CHECKS_DIR)/cases/density,\
	  $(CHECKS_DIR)/cases/density.json,--top density_case --expect tests/cases/check_density/expected_level.txt)

# OWN CHECKS ON ECO 1
# The top's checks on the ECO's top, with its sign-off configuration and run and the frozen
# partition. The records stand under the level sabine_corr_eco1 in a folder of their own, apart
# from the frozen top's.
ECO_CHECKS_DIR = $(CHECKS_DIR)/$(ECO_NAME)
ECO_CONFIG := signoff/sabine_corr_eco1.toml
OWN_CHECKS_ECO := check-scan-eco check-flat-eco check-port-skew-eco check-ir-eco latency-netlist-eco \
  xcheck-eco check-density-eco check-tracks-eco

# The benches run in the patched copy, so that its tb/ is simulated with its RTL.
ECO_BENCH = -C $(ECO_SRC) -f $(ROOT)/tools/sim.mk SHELL=$(SHELL)
ECO_SIM_RTL = $(ECO_SRC)/rtl/corr_pkg.sv $(filter-out %/corr_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: own-checks-eco $(OWN_CHECKS_ECO)

own-checks-eco:
	MAKEFILES=$(abspath tools/checks.mk) LOG_DIR=$(ECO_CHECKS_DIR)/logs scripts/run_steps.sh $(OWN_CHECKS_ECO)

check-scan-eco:
	$(call check_scan_run,sabine_corr,10,$(ECO_FINAL_NETLIST) $(QUAD_FINAL_NETLIST),$(ECO_CHECKS_DIR)/scan,$(ECO_CHECKS_DIR)/scan.json,--stamp $(CHECK_QUAD_STAMP),$(ECO_NAME))

check-flat-eco:
	python3 scripts/check_flat.py --level $(ECO_NAME) --top sabine_corr --config $(ECO_CONFIG) \
	  --partition $(CHECK_PARTITIONS) $(addprefix --signoff ,$(CHECK_SIGNOFF_RUNS)) --corners $(CHECK_CORNERS) \
	  --liberty '$(CHECK_CELL_LIBERTY)' --liberty $(CHECK_SRAM_LIBERTY) \
	  --timer '$(CHECK_TIMER)' --timeout $(CHECK_TIMEOUT) --build $(BUILD) --work $(ECO_CHECKS_DIR)/flat \
	  --output $(ECO_CHECKS_DIR)/flat.json

check-port-skew-eco:
	python3 scripts/check_port_skew.py --level $(ECO_NAME) --top sabine_corr --config $(ECO_CONFIG) --build $(BUILD) \
	  --partition $(CHECK_PARTITIONS) $(addprefix --signoff ,$(CHECK_SIGNOFF_RUNS)) --corners $(PORT_SKEW_CORNERS) \
	  --liberty '$(CHECK_CELL_LIBERTY)' --liberty $(CHECK_SRAM_LIBERTY) --macros 'sky130_sram_*' \
	  --bar 3 0.5 --offsets --timer '$(CHECK_TIMER)' --timeout $(CHECK_TIMEOUT) --work $(ECO_CHECKS_DIR)/port-skew \
	  --output $(ECO_CHECKS_DIR)/port-skew.json

check-ir-eco:
	python3 scripts/check_ir.py --level $(ECO_NAME):$(ECO_CONFIG):2.0 \
	  --level corr_quad:signoff/corr_quad.toml:1.0 --total 3.0 $(addprefix --signoff ,$(CHECK_SIGNOFF_RUNS)) \
	  --output $(ECO_CHECKS_DIR)/ir.json

latency-netlist-eco:
	rm -rf $(ECO_CHECKS_DIR)/latency-netlist/probes && mkdir -p $(ECO_CHECKS_DIR)/latency-netlist/probes
	python3 scripts/latency_probes.py --netlist $(ECO_FINAL_NETLIST) \
	  --output $(ECO_CHECKS_DIR)/latency-netlist/probes/sabine_corr.v || true
	$(call latency_netlist_run,$(ECO_NAME),$(ECO_SRC)/rtl/corr_pkg.sv $(ECO_CHECKS_DIR)/latency-netlist/probes/sabine_corr.v $(QUAD_FINAL_NETLIST),$(ECO_CHECKS_DIR)/latency-netlist/sabine_corr,$(ECO_CHECKS_DIR)/latency-netlist.json,--stamp $(CHECK_QUAD_STAMP) --require $(ECO_FINAL_NETLIST),$(ECO_BENCH))

# FOUR STATES
xcheck-eco:
	rm -rf $(ECO_CHECKS_DIR)/xcheck && mkdir -p $(ECO_CHECKS_DIR)/xcheck
	timeout $(CHECK_TIMEOUT) $(MAKE) --no-print-directory $(ECO_BENCH) xcheck SIM_BUILD=$(ECO_CHECKS_DIR)/xcheck \
	  SIM_RTL="$(ECO_SIM_RTL)"

check-density-eco:
	$(call check_density_run,$(ECO_NAME),$(ECO_FINAL_GDS),$(ECO_CHECKS_DIR)/density,$(ECO_CHECKS_DIR)/density.json,--top sabine_corr)

check-tracks-eco:
	$(call check_tracks_run,$(ECO_NAME),$(ECO_FINAL_DEF),$(TOP_LEFS),$(ECO_NAME)/tracks)
endif
