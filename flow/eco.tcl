source flow/setup.tcl
load_design $build/5_2_route.odb
set block [ord::get_db_block]
set_thread_count $::env(ROUTE_THREADS)

set ::clock_tree_built 1
source flow/modes.tcl
source flow/hold.tcl
read_constraints $::env(PLACE_MODE)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/5_2_route.spef
}
report_worst_slack -max
report_worst_slack -min

# cells as routed, to tell new and resized ones after repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_hold 2 5

# Only new and resized cells move in legalization, and only their nets lose
# their wires, so that the rest of the routing stands.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# new cells join the supplies before routing
global_connect
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets rerouted"
global_route -end_incremental

detailed_route \
  -output_drc $reports/5_3_eco_drc.rpt \
  -verbose 1

write_db $build/5_3_eco.odb
