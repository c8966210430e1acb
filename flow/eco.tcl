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
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets rerouted"
global_route -end_incremental

# The router can stop early with DRT-1231, a pin without an access point, on
# a net that the repair did not touch (run F7: the D pin of a store
# flip-flop). Such nets lose their wires too, and the router runs again.
for {set attempt 0} {1} {incr attempt} {
  set failed [catch {
    tee -variable drt_log {
      detailed_route \
        -output_drc $reports/5_3_eco_drc.rpt \
        -verbose 1
    }
  } err]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $drt_log]
  if {$pins eq {} || $attempt >= 3} {
    error "eco: detailed routing failed: $err"
  }
  foreach {line pin} $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name for the pin of DRT-1231"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $pin has no access point; its net [$net getName] is routed again"
  }
}

write_db $build/5_3_eco.odb
