SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= build/flow
THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
PYTHON ?= $(or $(PYTHON_EXE),python3)

# synthesis
RTL_FILES ?= rtl/ecu_pkg.sv $(filter-out rtl/ecu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
VT_LIST ?= L R SL
CLOCK_PERIOD_PS ?= 1000

# utilization that the layout check holds the placed design to
UTILIZATION ?= 52

# cell power for the floorplan drop analysis in mW, left empty for the
# estimate at a toggle rate of 0.2
IR_CELL_MW ?=

# constraints
SDC_DIR ?= constraints
MODES ?= func shift bist
PLACE_MODE ?= func

# detailed routing runs at its own fixed thread count, so that it repeats;
# ROUTE_END_ITER, if set, is the last pass that it runs, counted from 0
# (1 gave two passes in run F3). Run F3 peaked at 32.4 GB with eight threads.
# Run F7 reached its last marker in the sixth pass and ran to the twenty-first.
ROUTE_THREADS ?= 10
ROUTE_END_ITER ?= 20

# the last pass of the ECO round's router, counted from 0
ECO_END_ITER ?= 12

# the database that fill and the final views start from: 5_4_hold after the
# ECO round and its hold check, 5_3_eco, or the routed one (5_2_route)
FINAL_FROM ?= 5_4_hold

# hold margin at the fast corner of the last hold check, in ps
HOLD_MARGIN ?= 3

# corners loaded where hold is repaired
REPAIR_CORNERS ?= slow fast

# Setup margins at global route for detailed routing to start. Over the
# 200 worst endpoints, register paths read 19.5 ps worse routed than at
# global route on average in the fourth clean run (runs/stage_table.rst), and
# 9.7 and 20.0 ps better in the sixth and seventh, with the fanout limit and
# the fitted placement estimate (runs/sixth_clean_run.rst,
# runs/seventh_clean_run.rst); the pad_key_id port paths have read both
# better and worse routed, so they are held to the same margin.
ROUTE_REGISTER_MARGIN ?= 20
ROUTE_PORT_MARGIN ?= 20
export BUILD FINAL_FROM HOLD_MARGIN HOLD_IN HOLD_OUT THREADS ROUTE_THREADS ROUTE_END_ITER ECO_END_ITER REPAIR_IN REPAIR_OUT MODE RTL_FILES VT_LIST CLOCK_PERIOD_PS UTILIZATION IR_CELL_MW SDC_DIR MODES PLACE_MODE ROUTE_REGISTER_MARGIN ROUTE_PORT_MARGIN

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
MACRO_LIBS := $(BUILD)/lib/fakeram7_64x256.lib $(BUILD)/lib/fakeregfile_64x64.lib $(BUILD)/lib/fakeram7_128x64.lib
MODE_SDC := $(foreach mode,$(MODES),$(SDC_DIR)/$(mode).sdc)
SDC_FILES := $(sort $(wildcard $(SDC_DIR)/*.sdc $(SDC_DIR)/*.tcl))

.PHONY: synth lib floorplan pdn ir_floorplan place cts grt route eco hold final gds report picture check FORCE

synth: $(BUILD)/1_synth.v
lib: $(MACRO_LIBS)
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
ir_floorplan: $(BUILD)/reports/ir_floorplan.txt
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
hold: $(BUILD)/5_4_hold.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
report: $(BUILD)/reports/timing.txt
picture: $(BUILD)/reports/4_place.png $(BUILD)/reports/6_final.png

# A stage reruns when the content of its inputs changes. Its stamp holds
# their hashes and settings, and is rewritten only when these differ, because
# the checkout is laid anew while the build folder is kept.
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
	@echo "$(1): started $$(date +%T)"
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

$(STAMPS)/synth: FORCE
	$(call stamp,flow/synth.tcl $(RTL_FILES),$(VT_LIST) $(CLOCK_PERIOD_PS))
$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)

$(STAMPS)/lib: FORCE
	$(call stamp,flow/macro_lib.tcl)
$(MACRO_LIBS) &: $(STAMPS)/lib
	$(call run,lib,tclsh flow/macro_lib.tcl $(BUILD)/lib)

$(STAMPS)/floorplan: FORCE
	$(call stamp,flow/setup.tcl flow/rc_placement.tcl flow/floorplan.tcl,$(VT_LIST))
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan $(BUILD)/1_synth.v $(MACRO_LIBS)
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(STAMPS)/pdn: FORCE
	$(call stamp,flow/setup.tcl flow/rc_placement.tcl flow/pdn.tcl)
$(BUILD)/3_pdn.odb: $(STAMPS)/pdn $(BUILD)/2_floorplan.odb
	$(call run,3_pdn,$(OPENROAD) flow/pdn.tcl)

$(STAMPS)/ir_floorplan: FORCE
	$(call stamp,flow/setup.tcl flow/rc_placement.tcl flow/ir_floorplan.tcl $(SDC_DIR)/$(PLACE_MODE).sdc $(SDC_FILES),$(IR_CELL_MW))
$(BUILD)/reports/ir_floorplan.txt: $(STAMPS)/ir_floorplan $(BUILD)/3_pdn.odb
	$(call run,ir_floorplan,$(OPENROAD) flow/ir_floorplan.tcl)

$(STAMPS)/place: FORCE
	$(call stamp,flow/setup.tcl flow/rc_placement.tcl flow/modes.tcl flow/scan_stitch.tcl flow/scan_chains.tcl flow/place.tcl $(MODE_SDC) $(SDC_FILES),$(PLACE_MODE) $(MODES))
$(BUILD)/4_place.odb: $(STAMPS)/place $(BUILD)/3_pdn.odb
	$(call run,4_place,$(OPENROAD) flow/place.tcl)

$(STAMPS)/cts: FORCE
	$(call stamp,flow/setup.tcl flow/rc_placement.tcl flow/modes.tcl flow/scan_stitch.tcl flow/scan_tree.tcl flow/icg_clone.tcl flow/test_tree.tcl flow/hold.tcl flow/cts.tcl flow/repair.tcl $(MODE_SDC) $(SDC_FILES),$(PLACE_MODE) $(MODES) $(REPAIR_CORNERS))
$(BUILD)/5_cts.odb: $(STAMPS)/cts $(BUILD)/4_place.odb
	$(call run,5_cts,CORNERS="$(REPAIR_CORNERS)" $(OPENROAD) flow/cts.tcl)
	@previous=$(BUILD)/5_cts_tree.odb; \
	for mode in $(REPAIR_MODES); do \
	  $(MAKE) --no-print-directory repair_mode MODE=$$mode REPAIR_IN=$$previous REPAIR_OUT=$(BUILD)/5_cts_$$mode.odb || exit 1; \
	  previous=$(BUILD)/5_cts_$$mode.odb; \
	done; cp $$previous $@

# timing repair after the tree, one mode at a time, the placement mode first and last
REPAIR_MODES ?= $(PLACE_MODE) $(filter-out $(PLACE_MODE),$(MODES)) $(PLACE_MODE)
.PHONY: repair_mode
repair_mode:
	$(call run,5_repair_$(MODE),CORNERS="$(REPAIR_CORNERS)" $(OPENROAD) flow/repair.tcl)

$(STAMPS)/grt: FORCE
	$(call stamp,flow/setup.tcl flow/rc_placement.tcl flow/modes.tcl flow/hold.tcl flow/grt.tcl flow/route_gate.tcl $(MODE_SDC) $(SDC_FILES),$(PLACE_MODE) $(MODES) $(REPAIR_CORNERS) $(ROUTE_REGISTER_MARGIN) $(ROUTE_PORT_MARGIN))
$(BUILD)/5_1_grt.odb: $(STAMPS)/grt $(BUILD)/5_cts.odb
	$(call run,5_1_grt,CORNERS="$(REPAIR_CORNERS)" $(OPENROAD) flow/grt.tcl)

# Detailed routing starts only when global route meets its setup margins in
# every mode (flow/route_gate.tcl).
.PHONY: route_gate_mode
route_gate_mode:
	$(call run,5_1_gate_$(MODE),$(OPENROAD) flow/route_gate.tcl)
$(BUILD)/reports/route_gate.txt: $(STAMPS)/grt $(BUILD)/5_1_grt.odb
	@rm -f $(BUILD)/reports/route_gate_*.txt; status=0; \
	for mode in $(MODES); do $(MAKE) --no-print-directory route_gate_mode MODE=$$mode || status=1; done; \
	[ $$status -eq 0 ] && cat $(foreach mode,$(MODES),$(BUILD)/reports/route_gate_$(mode).txt) > $@

$(STAMPS)/route: FORCE
	$(call stamp,flow/setup.tcl flow/rc_placement.tcl flow/keepout.tcl flow/route.tcl,$(ROUTE_THREADS) $(ROUTE_END_ITER))
$(BUILD)/5_2_route.odb: $(STAMPS)/route $(BUILD)/5_1_grt.odb $(BUILD)/reports/route_gate.txt
	$(call run,5_2_route,$(OPENROAD) flow/route.tcl)

# The last violations are repaired on the routed database against its own
# extracted parasitics, and only the nets that the repair touched are routed
# again.
$(STAMPS)/extract: FORCE
	$(call stamp,flow/setup.tcl flow/rc_placement.tcl flow/extract.tcl)
$(BUILD)/5_2_route.spef: $(STAMPS)/extract $(BUILD)/5_2_route.odb
	$(call run,5_2_extract,EXTRACT_IN=$(BUILD)/5_2_route.odb EXTRACT_OUT=$@ $(OPENROAD) flow/extract.tcl)

$(STAMPS)/eco: FORCE
	$(call stamp,flow/setup.tcl flow/rc_placement.tcl flow/modes.tcl flow/hold.tcl flow/eco.tcl flow/eco_repair.tcl flow/keepout.tcl flow/eco_route.tcl $(MODE_SDC) $(SDC_FILES),$(PLACE_MODE) $(REPAIR_CORNERS) $(ROUTE_THREADS) $(ECO_END_ITER))
# the router runs again, up to six times in all, while it ends with code 3
# (a pin without an access point, whose net has lost its wires)
$(BUILD)/5_3_eco.odb: $(STAMPS)/eco $(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef
	$(call run,5_3_eco,CORNERS="$(REPAIR_CORNERS)" $(OPENROAD) flow/eco.tcl)
	$(call run,5_3_eco_route,{ status=1; for try in 1 2 3 4 5 6; do \
	  $(OPENROAD) flow/eco_route.tcl && { status=0; break; }; [ $$? -eq 3 ] || break; done; [ $$status -eq 0 ]; })

# Hold at the fast corner alone, one mode a session, on the ECO round's
# extraction; cells on a short path take a slower implant, so nothing is
# routed again (flow/eco_hold.tcl).
$(STAMPS)/hold: FORCE
	$(call stamp,flow/setup.tcl flow/rc_placement.tcl flow/extract.tcl flow/modes.tcl flow/eco_repair.tcl flow/eco_hold.tcl $(MODE_SDC) $(SDC_FILES),$(MODES) $(HOLD_MARGIN))
$(BUILD)/5_4_hold.odb: $(STAMPS)/hold $(BUILD)/5_3_eco.odb
	$(call run,5_4_extract,EXTRACT_IN=$(BUILD)/5_3_eco.odb EXTRACT_OUT=$(BUILD)/5_3_eco.spef $(OPENROAD) flow/extract.tcl)
	@previous=$(BUILD)/5_3_eco.odb; \
	for mode in $(MODES); do \
	  $(MAKE) --no-print-directory hold_mode MODE=$$mode HOLD_IN=$$previous HOLD_OUT=$(BUILD)/5_4_hold_$$mode.odb || exit 1; \
	  previous=$(BUILD)/5_4_hold_$$mode.odb; \
	done; cp $$previous $@

.PHONY: hold_mode
hold_mode:
	$(call run,5_4_hold_$(MODE),CORNERS=fast HOLD_SPEF=$(BUILD)/5_3_eco.spef $(OPENROAD) flow/eco_hold.tcl)

$(STAMPS)/final: FORCE
	$(call stamp,flow/setup.tcl flow/rc_placement.tcl flow/final.tcl,$(FINAL_FROM))
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(STAMPS)/final $(BUILD)/$(FINAL_FROM).odb
	$(call run,6_final,$(OPENROAD) flow/final.tcl)

# The GDS is streamed from the DEF with the platform's cell layouts. The
# macros have no layout, so their cells may stay empty. The technology file
# finds its LEFs relative to the DEF's folder, so it is written there.
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_LIST),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram7_64x256.lef $(PLATFORM)/lef/fakeregfile_64x64.lef $(PLATFORM)/lef/fakeram7_128x64.lef
GDS_CELLS := $(foreach vt,$(VT_LIST),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/6_final.gds: $(BUILD)/6_final.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(abspath $(BUILD)) --map-files
	$(call run,6_gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=hagetmau_ecu -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

$(STAMPS)/report: FORCE
	$(call stamp,flow/setup.tcl flow/rc_placement.tcl flow/modes.tcl flow/report.tcl $(MODE_SDC) $(SDC_FILES),$(MODES))
$(BUILD)/reports/timing.txt: $(STAMPS)/report $(BUILD)/4_place.odb
	@status=0; for mode in $(MODES); do \
	  echo "report $$mode: started $$(date +%T)"; \
	  MODE=$$mode $(OPENROAD) flow/report.tcl > $(LOGS)/report_$$mode.log 2>&1 || status=1; \
	  grep -v '^  ' $(BUILD)/reports/timing_$$mode.txt || status=1; \
	done; exit $$status
	@cat $(foreach mode,$(MODES),$(BUILD)/reports/timing_$(mode).txt) > $@

$(STAMPS)/picture: FORCE
	$(call stamp,flow/picture.tcl flow/picture.py)
$(BUILD)/reports/4_place.png: $(STAMPS)/picture $(BUILD)/4_place.odb
	$(call run,picture,$(OPENROAD) flow/picture.tcl && $(PYTHON) flow/picture.py 4_place)
$(BUILD)/reports/6_final.png: $(STAMPS)/picture $(BUILD)/6_final.def
	$(call run,picture_final,$(PYTHON) flow/picture.py 6_final)

# the grid's feed points must be the sources that sign-off feeds
define check_sources
	@diff <(grep '^sources\.' signoff/hagetmau_ecu.toml) $(BUILD)/reports/power_sources.txt \
	  || { echo "FAIL the power sources in signoff/hagetmau_ecu.toml differ from the grid's feed points"; exit 1; }
endef

check: $(BUILD)/4_place.odb
	CHECK_DB=$(BUILD)/4_place.odb $(OPENROAD) flow/check_layout.tcl
	$(check_sources)

# the test command: function checks, the flow through placement with its
# own checks, and an early sign-off run on the placed database
SIGNOFF_JOBS ?= 8
# The function checks run beside synthesis and placement, which they don't
# read, and their log is shown when both are done; the target fails if any
# step failed.
.PHONY: ci
ci:
	@mkdir -p build/signoff; status=0; \
	signoff run signoff/hagetmau_ecu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(SIGNOFF_JOBS) \
	  > build/signoff/ci-function.log 2>&1 & function=$$!; \
	$(MAKE) place report check || status=1; \
	wait $$function || status=1; \
	cat build/signoff/ci-function.log; \
	signoff run signoff/hagetmau_ecu.toml --early $(BUILD)/4_place.odb --out build/signoff/ci-early -j $(SIGNOFF_JOBS) || status=1; \
	exit $$status

# the whole sign-off: the flow to GDS, the command in full, then the
# project's own checks on the final layout and netlist. Every step runs, and
# the target fails if any of them failed.
SIGNOFF_OUT ?= build/signoff/full
# --record writes the run's figures to runs/signoff.csv, which later runs are
# held to
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	@status=0; \
	signoff run signoff/hagetmau_ecu.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	CHECK_DB=$(BUILD)/6_final.odb CHAIN_LIST=$(BUILD)/reports/scan_chains_tree.txt $(OPENROAD) flow/check_layout.tcl || status=1; \
	$(MAKE) --no-print-directory -k scan_shift reset_x NETLIST=$(BUILD)/6_final.v CHAINS=$(BUILD)/reports/scan_chains_tree.txt || status=1; \
	exit $$status

# scan shift and reset simulations of a gate-level netlist
include checks/sims.mk

# placement picture by unit, and the hand-off views
include flow/unit_picture.mk
include flow/handoff.mk
