source flow/setup.tcl
load_design $build/5_1_grt.odb
set mode $::env(MODE)

set ::clock_tree_built 1
source flow/modes.tcl
read_constraints $mode
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Register paths and port paths are held to margins of their own. The
# global route's estimate puts the clock arrivals 21 to 36 ps later than the
# routed extraction (runs/rc_fit.rst), and a port path's budget counts from
# the registers' mean arrival, so a port path can read better or worse routed
# than here: the pad_key_id port path read 15.0 ps better routed in the fourth
# clean run, 6.7 ps worse in the sixth and 18.4 ps better in the seventh
# (runs/sixth_clean_run.rst, runs/seventh_clean_run.rst). The Makefile holds
# both to 20 ps.
set register_margin $::env(ROUTE_REGISTER_MARGIN)
set port_margin $::env(ROUTE_PORT_MARGIN)
if {![string is double -strict $register_margin] || ![string is double -strict $port_margin]} {
  error "route gate: margins '$register_margin' and '$port_margin' are not numbers"
}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] 1
}
set worst_register ""
set worst_port ""
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set from_port [dict exists $ports [get_full_name [get_property $path startpoint]]]
  set to_port [dict exists $ports [get_full_name [get_property $path endpoint]]]
  if {$from_port || $to_port} {
    if {$worst_port eq ""} {
      set worst_port $slack
      set port_path $path
    }
  } elseif {$worst_register eq ""} {
    set worst_register $slack
    set register_path $path
  }
  if {$worst_register ne "" && $worst_port ne ""} {
    break
  }
}
if {$worst_register eq "" || $worst_port eq ""} {
  error "route gate: no register path or no port path among the 2000 worst endpoints in $mode"
}

set report [open $reports/route_gate_$mode.txt w]
foreach {kind slack margin path} [list register $worst_register $register_margin $register_path \
                                       port $worst_port $port_margin $port_path] {
  set verdict [expr {$slack >= $margin ? "met" : "MISSED"}]
  set line [format "%s %s paths: worst setup %.2f ps at global route, margin %.1f ps, %s, %s to %s" \
    $mode $kind $slack $margin $verdict \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $line
  puts $report $line
}
close $report
report_tns

if {$worst_register < $register_margin || $worst_port < $port_margin} {
  file rename -force $reports/route_gate_$mode.txt $reports/route_gate_$mode.missed.txt
  error "route gate: global route is under its setup margin in $mode, so detailed routing does not start"
}
