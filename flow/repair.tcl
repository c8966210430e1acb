source flow/setup.tcl
load_design $::env(REPAIR_IN)
# the clock wires at the estimate that the tree was built and balanced with
# (flow/cts.tcl); with the kit's default, clock arrival at the fast corner
# read 80 ps later than at global route in run F2, and hold was repaired
# against the wrong skew
set_wire_rc -clock -layer M5
set mode $::env(MODE)

# Timing from here counts the built tree, so the port budgets move to the
# registers' mean arrival. Each mode is repaired in a session of its own,
# because an input delay that refers to a register pin can't be replaced.
set ::clock_tree_built 1
source flow/modes.tcl
source flow/hold.tcl
read_constraints $mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design

# Setup is repaired to what global route costs: 20.8 ps on average over the
# fourth clean run's 200 worst endpoints (runs/stage_table.rst).
set setup_margin 20.0
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
repair_hold 5 40
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(REPAIR_OUT)
