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
# stage repaired with margin. The nets that a repair adds or changes are
# routed incrementally around the others, which may detour them: in run F3
# one repaired data net got 375 ps of wire. Routing every net again from
# scratch instead, as F3 did, added 25 mm of wire and turned met timing into
# -90.2 ps setup and -99.4 ps hold. So repair runs again on what the
# incremental routing made of it, up to three rounds.
# Setup is repaired to what detailed routing costs, and more: over the fourth
# clean run's 200 worst endpoints the routed extraction read 19.5 ps worse
# than this stage on average, 23.4 ps at the median and up to 54.5 ps
# (runs/stage_table.rst). The ECO round after routing has to reroute every
# net that it touches, so it should find little to repair.
set setup_margin 30.0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -global_routing
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "global route repair round %d: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $round $setup $hold]
  if {$round > 0 && $setup >= $setup_margin && $hold >= 0} {
    break
  }
  global_route -start_incremental
  if {$round == 0} {
    # Case analysis holds scan_en and test_mode in this mode, so the nets
    # that they drive, the clock gates' test enables among them, would get
    # no electrical repair here: they switch for it. In run F5 one buffer
    # drove the SE pins of 44 gates at 0.51 ns of slew at sign-off, and at
    # global route in run F6 136 of 1,112 SE pins were above 320 ps in shift.
    set held [expr {$::env(PLACE_MODE) ne "shift"}]
    if {$held} {
      unset_case_analysis [get_ports {scan_en test_mode}]
    }
    repair_design -slew_margin 10 -cap_margin 10
    if {$held} {
      set_case_analysis 0 [get_ports {scan_en test_mode}]
    }
  }
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  }
  repair_hold_every_mode 5 40
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_$round.rpt
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/5_1_grt.odb
