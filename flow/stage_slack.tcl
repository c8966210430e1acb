source flow/setup.tcl
load_design $::env(STAGE_DB)
set parasitics $::env(STAGE_PARASITICS)
set clocks $::env(STAGE_CLOCKS)
set spef [expr {$parasitics ni {placement global_routing}}]

# A SPEF is read before the constraints, as sign-off reads it, so that the
# port budgets count from the register nearest the mean arrival of the
# extracted tree. It is read again after them, because the arrival search
# leaves each net's reduced model behind.
if {$spef} {
  read_spef $parasitics
}

# With the tree built, the port budgets move to the registers' mean arrival
# (flow/repair.tcl and later stages).
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
source flow/modes.tcl
read_constraints func
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# the clock wires at the estimate that the repair after the tree used
if {$parasitics eq "placement"} {
  if {$clocks eq "propagated"} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}
report_worst_slack -max
report_tns

# every setup endpoint with its worst slack and startpoint, once for each
# clock that captures it
set ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set out [open $::env(STAGE_OUT) w]
puts $out "endpoint\tslack_ps\tstartpoint\tcheck"
foreach end $ends {
  puts $out [format "%s\t%.3f\t%s\t%s" [get_full_name [$end pin]] [expr {[$end slack] * 1e12}] \
    [get_full_name [get_property $end startpoint]] [$end check_role]]
}
close $out
puts "stage slack: [llength $ends] endpoints written to $::env(STAGE_OUT)"
