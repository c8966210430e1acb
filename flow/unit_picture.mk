# placement picture by unit, from the final database

.PHONY: units
units: $(BUILD)/reports/units.png

# Synthesis runs again in its own folder to recover each cell's unit, and
# must give the flow's netlist exactly.
$(STAMPS)/unit_names: FORCE
	$(call stamp,flow/synth.tcl flow/unit_names.tcl $(RTL_FILES),$(VT_LIST) $(CLOCK_PERIOD_PS))
$(BUILD)/unit_names/1_synth_names.v: $(STAMPS)/unit_names
	@mkdir -p $(BUILD)/unit_names
	$(call run,unit_names,BUILD=$(BUILD)/unit_names $(YOSYS) -c flow/unit_names.tcl)

# The picture takes the final database as it stands and never starts the
# flow, so the database and netlist are in its stamp, not its prerequisites.
$(STAMPS)/units: FORCE
	$(call stamp,flow/unit_picture.py $(BUILD)/6_final.odb $(BUILD)/1_synth.v)
$(BUILD)/reports/units.png: $(STAMPS)/units $(BUILD)/unit_names/1_synth_names.v
	$(call run,units,$(OPENROAD) -python flow/unit_picture.py)
