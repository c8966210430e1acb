SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= build/flow
HANDOFF ?= build/handoff
THREADS ?= 4
VT_LIST ?= L R SL
SDC_DIR ?= constraints
MODES ?= func shift bist
OPENROAD ?= openroad -no_init -no_splash -exit
STA ?= sta -no_init -no_splash -exit
PYTHON ?= $(or $(PYTHON_EXE),python3)
export BUILD HANDOFF THREADS VT_LIST SDC_DIR

HANDOFF_CORNERS := SS TT FF
HANDOFF_STAMPS := $(HANDOFF)/stamps
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SDC_FILES := $(sort $(wildcard $(SDC_DIR)/*.sdc $(SDC_DIR)/*.tcl)) /opt/signoff/sdc.tcl
HANDOFF_MACRO_LIBS := $(BUILD)/lib/fakeram7_64x256.lib $(BUILD)/lib/fakeregfile_64x64.lib $(BUILD)/lib/fakeram7_128x64.lib

HANDOFF_VIEWS := $(HANDOFF)/hagetmau_ecu.gds $(HANDOFF)/hagetmau_ecu.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/hagetmau_ecu_$(corner).lib) \
  $(HANDOFF)/hagetmau_ecu.v $(HANDOFF)/hagetmau_ecu_power.v $(HANDOFF)/hagetmau_ecu.spef \
  $(foreach mode,$(MODES),$(HANDOFF)/hagetmau_ecu_$(mode).sdc)
HANDOFF_READS := $(foreach read,gds abstract power $(addprefix netlist_,$(MODES)),$(HANDOFF_WORK)/read_$(read).passed)

.PHONY: handoff handoff_force
handoff: $(HANDOFF_VIEWS) $(HANDOFF_READS)

# A step reruns when the content of its inputs changes, as in the flow. Its
# time and peak memory go to times.txt.
define handoff_stamp
	@mkdir -p $(HANDOFF_STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define handoff_run
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	@echo "$(1): started $$(date +%T)"
	@/usr/bin/time -o $(HANDOFF_LOGS)/$(1).time -f '%e %M' env $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }
	@read seconds memory < $(HANDOFF_LOGS)/$(1).time; \
	  echo "$(1): $$seconds s, $$(( memory / 1024 )) MB" | tee -a $(HANDOFF_LOGS)/times.txt
endef

$(HANDOFF_STAMPS)/database: handoff_force $(BUILD)/6_final.odb $(HANDOFF_MACRO_LIBS)
	$(call handoff_stamp,$(BUILD)/6_final.odb $(HANDOFF_MACRO_LIBS),$(VT_LIST))

# layout

# The flow's GDS is streamed from the final DEF, fill and decap included. The
# readback holds its cells to the database's.
$(HANDOFF_STAMPS)/gds: handoff_force $(BUILD)/6_final.gds
	$(call handoff_stamp,$(BUILD)/6_final.gds)
$(HANDOFF)/hagetmau_ecu.gds: $(HANDOFF_STAMPS)/gds
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/6_final.gds $@

$(HANDOFF_STAMPS)/layout: handoff_force
	$(call handoff_stamp,flow/handoff_layout.tcl)
$(HANDOFF)/hagetmau_ecu.lef $(HANDOFF)/hagetmau_ecu.v $(HANDOFF)/hagetmau_ecu_power.v \
  $(HANDOFF_WORK)/ports.txt $(HANDOFF_WORK)/wrapper.v $(HANDOFF_WORK)/instances.txt &: \
  $(HANDOFF_STAMPS)/layout $(HANDOFF_STAMPS)/database
	$(call handoff_run,layout,$(OPENROAD) flow/handoff_layout.tcl)

# The kit's extraction rules hold one model, so one SPEF serves every corner.
$(HANDOFF_STAMPS)/extract: handoff_force
	$(call handoff_stamp,flow/setup.tcl flow/rc_placement.tcl flow/extract.tcl)
$(HANDOFF)/hagetmau_ecu.spef: $(HANDOFF_STAMPS)/extract $(HANDOFF_STAMPS)/database
	$(call handoff_run,extract,EXTRACT_IN=$(BUILD)/6_final.odb EXTRACT_OUT=$@ $(OPENROAD) flow/extract.tcl)

# constraints

# each mode as sign-off reads it at the slow corner, written out whole
$(HANDOFF_STAMPS)/sdc: handoff_force
	$(call handoff_stamp,flow/handoff_libraries.tcl flow/handoff_sdc.tcl $(HANDOFF_SDC_FILES))
$(HANDOFF)/hagetmau_ecu_%.sdc: $(HANDOFF_STAMPS)/sdc $(HANDOFF)/hagetmau_ecu.spef
	$(call handoff_run,sdc_$*,MODE=$* CORNER=SS $(OPENROAD) flow/handoff_sdc.tcl)

# The timing model's constraints are the functional mode's without driving
# cells, since write_timing_model counts the clock port's driving cell into
# every arc.
$(HANDOFF_WORK)/func_model.sdc: $(HANDOFF)/hagetmau_ecu_func.sdc
	@mkdir -p $(HANDOFF_WORK)
	awk '/\\$$/ {command = command $$0 "\n"; next} \
	  {command = command $$0; if (command !~ /^set_driving_cell /) print command; command = ""}' $< > $@
	grep -q '^set_driving_cell ' $< && ! grep -q 'set_driving_cell' $@

# timing, one corner a session, since with several loaded the fast model
# takes the slow corner's clock-to-output
$(HANDOFF_STAMPS)/timing: handoff_force
	$(call handoff_stamp,flow/handoff_libraries.tcl flow/handoff_timing.tcl)
$(HANDOFF)/hagetmau_ecu_%.lib: $(HANDOFF_STAMPS)/timing $(HANDOFF_WORK)/func_model.sdc $(HANDOFF)/hagetmau_ecu.spef
	$(call handoff_run,timing_$*,CORNER=$* $(OPENROAD) flow/handoff_timing.tcl)

# readbacks

$(HANDOFF_STAMPS)/read: handoff_force
	$(call handoff_stamp,flow/handoff_libraries.tcl flow/handoff_gds.py flow/handoff_read_abstract.tcl \
	  flow/handoff_read_power.tcl flow/handoff_read_netlist.tcl)

$(HANDOFF_WORK)/read_gds.passed: $(HANDOFF_STAMPS)/read $(HANDOFF)/hagetmau_ecu.gds $(HANDOFF_WORK)/instances.txt
	$(call handoff_run,read_gds,$(PYTHON) flow/handoff_gds.py $(HANDOFF)/hagetmau_ecu.gds $(HANDOFF_WORK)/instances.txt)
	@touch $@

$(HANDOFF_WORK)/read_abstract.passed: $(HANDOFF_STAMPS)/read $(HANDOFF)/hagetmau_ecu.lef $(HANDOFF_WORK)/wrapper.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/hagetmau_ecu_$(corner).lib)
	$(call handoff_run,read_abstract,$(OPENROAD) flow/handoff_read_abstract.tcl)
	@touch $@

$(HANDOFF_WORK)/read_power.passed: $(HANDOFF_STAMPS)/read $(HANDOFF)/hagetmau_ecu_power.v $(HANDOFF_WORK)/instances.txt
	$(call handoff_run,read_power,$(OPENROAD) flow/handoff_read_power.tcl)
	@touch $@

# the netlist on its libraries with the SPEF, timed in each mode; a warning
# there is an SDC object that the netlist lacks
$(HANDOFF_WORK)/read_netlist_%.passed: $(HANDOFF_STAMPS)/read $(HANDOFF)/hagetmau_ecu.v $(HANDOFF)/hagetmau_ecu.spef \
  $(HANDOFF)/hagetmau_ecu_%.sdc $(HANDOFF_WORK)/ports.txt
	$(call handoff_run,read_netlist_$*,MODE=$* CORNER=SS $(STA) flow/handoff_read_netlist.tcl)
	@! grep -i '^warning' $(HANDOFF_LOGS)/read_netlist_$*.log
	@touch $@
