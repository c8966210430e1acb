source flow/setup.tcl
load_design $build/5_cts.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source flow/modes.tcl
source flow/hold.tcl
read_constraints $::env(PLACE_MODE)
set_propagated_clock [all_clocks]

# M2 and M3 carry most pin access, so they keep more room in reserve. In
# run F1 (0.45, 0.35, 0.2) the first detailed-routing pass left 21,000 of its
# 27,089 markers on M2 to M4, 13,000 of them on M2 (end-of-line keep-out,
# rechecks, shorts) at 49% use of the M2 that global routing was given, so
# more of the short connections are sent up. On run F2's repaired tree,
# 0.6, 0.45 and 0.3 overflowed and was still removing it after 21 extra
# rounds; 0.5, 0.4 and 0.25 routed without overflow.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.2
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

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/5_1_grt.odb
