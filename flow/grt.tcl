source flow/setup.tcl
load_design $build/5_cts.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source flow/modes.tcl
source flow/hold.tcl
read_constraints $::env(PLACE_MODE)
set_propagated_clock [all_clocks]

# M2 and M3 carry most pin access, so they keep more room in reserve. More
# reserve than this did not move demand off M2: run F2 at 0.5, 0.4 and 0.25
# routed with the same M2 demand as F1 (241,846 against 240,806) after 21
# extra rounds, and its second tree at the same settings was still removing
# overflow after 53; at 0.6, 0.45 and 0.3 it overflowed.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# Repair against global-route parasitics in the placement mode. The other
# modes share its paths but for the scan and bist ports, which the tree
# stage repaired with margin.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -repair_tns 100
}
repair_hold 5 40
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# The incremental pass routes the repaired nets around the routes already
# there. In run F3 it gave one data net 375 ps of wire (53.7 fF, -222 ps of
# setup) and a gated clock net 90 ps, after repair had met setup and hold.
# Every net is therefore routed again from scratch.
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_final.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/5_1_grt.odb
