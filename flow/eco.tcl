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
# The margins stand for the difference between this session's extraction and
# sign-off's. Setup is repaired by sizing, threshold voltage and pin swaps
# only: with buffering as well, run F7 stopped with RSZ-0074 (no tree from
# the global routes of a routed net).
repair_timing -setup -setup_margin 10 -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_hold 5 5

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
# The router finds no access point on some pins of cells beside the changed
# ones and stops (DRT-1231): in run F7, on four store and log flip-flops, one
# at a time, 17 minutes a try. The nets of every cell within 1 um of a changed
# cell lose their wires as well.
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] \
    [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
}
puts "eco: $neighbours cells within 1 um of a changed cell"
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets rerouted"
global_route -end_incremental

# flow/eco_route.tcl routes what this session left unrouted, in a session of
# its own
write_db $build/5_3_eco_repaired.odb
