source flow/setup.tcl

# The routed database keeps the detailed router's updated guides
# (-save_guide_updates), not the global route, and an estimate made from them
# misses routes to some pins. So the global route's lengths and estimates come
# from 5_1_grt.odb, which has the same netlist and placement, in a second pass
# that joins the first pass's table by net name. The validation pass times
# that database too, with the routed extraction read onto it.
set stage $::env(RC_FIT_STAGE)
set release $::env(RC_FIT_RELEASE)
set routed_table $build/rc_routed.csv
set fit_table $build/rc_fit.csv

proc net_fanout {net} {
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr fanout
    }
  }
  return $fanout
}

# wire lengths in um on M1 to M7, then via counts on V1 to V7
proc layer_columns {lengths} {
  set columns {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set number [[[ord::get_db_tech] findLayer $layer] getNumber]
    lappend columns [format %.3f [ord::dbu_to_microns [lindex $lengths $number]]]
  }
  foreach via {V1 V2 V3 V4 V5 V6 V7} {
    set number [[[ord::get_db_tech] findLayer $via] getNumber]
    lappend columns [lindex $lengths $number]
  }
  return $columns
}

# total resistance in ohm and wire capacitance in fF, from a parasitic network
proc net_rc {name} {
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    error "rc_fit: $name is not in the timing graph"
  }
  set resistance [rsz::sum_parasitic_network_resist $net]
  set capacitance [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  return [list [format %.3f $resistance] [format %.4f $capacitance]]
}

proc record_rc {var_name} {
  upvar 1 $var_name rc
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type eq "SIGNAL" || $type eq "CLOCK"} {
      set rc([$net getName]) [net_rc [$net getName]]
    }
  }
}

set ::clock_tree_built 1
source flow/modes.tcl

if {$stage eq "routed"} {
  load_design $release/5_2_route.odb
  read_constraints func
  set_propagated_clock [all_clocks]

  read_spef $release/5_2_route.spef
  report_worst_slack -max
  record_rc extracted

  set stream [open $routed_table w]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![info exists extracted($name)]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts "rc_fit: $name has no routed wire"
      continue
    }
    puts $stream [join [list $name {*}$extracted($name) {*}[layer_columns [drt::route_layer_lengths $wire]]] ,]
  }
  close $stream
  exit
}

load_design $release/5_1_grt.odb
read_constraints func
set_propagated_clock [all_clocks]

if {$stage eq "validate"} {
  set endpoint_count 100
  set path_count 20

  # The extraction is read first to pick the endpoints, and each estimate
  # then replaces it. The stock estimate must give the worst slack of
  # 5_1_grt.odb again, -2.46 ps, or some nets kept their extraction.
  read_spef $release/5_2_route.spef
  report_worst_slack -max
  # one list per path group, sorted together
  set worst [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
  set worst [lrange $worst 0 [expr {$endpoint_count - 1}]]
  set endpoints {}
  foreach path_end $worst {
    lappend endpoints [get_property $path_end endpoint]
  }

  proc endpoint_slacks {endpoints} {
    set slacks {}
    foreach pin $endpoints {
      set path_end [lindex [find_timing_paths -path_delay max -to $pin -sort_by_slack] 0]
      if {$path_end eq "" || $path_end eq "NULL"} {
        puts "rc_fit: no path to [get_full_name $pin]"
        lappend slacks NA
      } else {
        lappend slacks [get_property $path_end slack]
      }
    }
    return $slacks
  }

  # points of one path as pin, net and arrival, and the same path in another view
  proc path_points {path_end} {
    set points {}
    if {$path_end eq "" || $path_end eq "NULL"} {
      return $points
    }
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {$pin eq "NULL"} {
        puts "rc_fit: a point without a pin on the path to [get_full_name [get_property $path_end endpoint]]"
        continue
      }
      # a port gives no net here, and its net carries the port's name
      set net [get_nets -quiet -of_objects $pin]
      set net [expr {$net eq "" || $net eq "NULL" ? [get_full_name $pin] : [get_full_name $net]}]
      lappend points [list $pin $net [get_property $point arrival]]
    }
    return $points
  }

  proc same_path {points} {
    set through {}
    foreach point [lrange $points 1 end-1] {
      lappend through -through [lindex $point 0]
    }
    set path_end [lindex [find_timing_paths -path_delay max -from [lindex $points 0 0] {*}$through -to [lindex $points end 0] -sort_by_slack] 0]
    return [path_points $path_end]
  }

  # the next search frees these path ends
  set paths {}
  foreach path_end [lrange $worst 0 [expr {$path_count - 1}]] {
    lappend paths [path_points $path_end]
  }
  set extracted [endpoint_slacks $endpoints]

  estimate_parasitics -global_routing
  report_worst_slack -max
  set stock [endpoint_slacks $endpoints]
  set stock_paths {}
  foreach points $paths {
    lappend stock_paths [same_path $points]
  }

  source flow/rc_fitted.tcl
  estimate_parasitics -global_routing
  report_worst_slack -max
  set fitted [endpoint_slacks $endpoints]
  set fitted_paths {}
  foreach points $paths {
    lappend fitted_paths [same_path $points]
  }

  set stream [open $build/rc_validate_endpoints.csv w]
  puts $stream "endpoint,extracted,stock,fitted"
  foreach pin $endpoints slack_extracted $extracted slack_stock $stock slack_fitted $fitted {
    puts $stream [join [list [get_full_name $pin] $slack_extracted $slack_stock $slack_fitted] ,]
  }
  close $stream

  set stream [open $build/rc_validate_paths.csv w]
  puts $stream "path,point,pin,net,extracted,stock,fitted"
  set index 0
  foreach points $paths stock_points $stock_paths fitted_points $fitted_paths {
    if {[llength $stock_points] != [llength $points] || [llength $fitted_points] != [llength $points]} {
      puts "rc_fit: path $index is not found again in every view"
      incr index
      continue
    }
    foreach point $points stock_point $stock_points fitted_point $fitted_points {
      if {[lindex $point 0] ne [lindex $stock_point 0] || [lindex $point 0] ne [lindex $fitted_point 0]} {
        error "rc_fit: path $index is not the same path in every view"
      }
      puts $stream [join [list $index [incr position($index)] [get_full_name [lindex $point 0]] [lindex $point 1] \
        [lindex $point 2] [lindex $stock_point 2] [lindex $fitted_point 2]] ,]
    }
    incr index
  }
  close $stream
  exit
}

# stock values, the clock at M5's as in the placement stages
set_wire_rc -clock -layer M5

# The estimator reduces and drops its networks, so each estimate is written
# to SPEF and read back to sum the resistors. The capacitance is taken before
# that, because the writer leaves out the capacitors on pin nodes.
estimate_parasitics -global_routing -spef_file $build/estimate_grt.spef
report_worst_slack -max
record_rc global_direct
set lengths {}
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type eq "SIGNAL" || $type eq "CLOCK"} {
    dict set lengths [$net getName] [layer_columns [grt::route_layer_lengths $net]]
  }
}

estimate_parasitics -placement -spef_file $build/estimate_placement.spef
record_rc placement_direct

read_spef $build/estimate_grt.spef
record_rc global_written
read_spef $build/estimate_placement.spef
record_rc placement_written

set routed [dict create]
set stream [open $routed_table r]
while {[gets $stream line] >= 0} {
  set fields [split $line ,]
  dict set routed [lindex $fields 0] [lrange $fields 1 end]
}
close $stream

set layers {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7}
set header {net type fanout grt_r grt_c place_r place_c rcx_r rcx_c}
foreach layer $layers {
  lappend header grt_$layer
}
foreach layer $layers {
  lappend header drt_$layer
}

set stream [open $fit_table w]
puts $stream [join $header ,]
set missing 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {![dict exists $lengths $name]} {
    continue
  }
  if {![dict exists $routed $name]} {
    incr missing
    continue
  }
  set extracted [dict get $routed $name]
  set type [string tolower [$net getSigType]]
  puts $stream [join [list $name $type [net_fanout $net] [lindex $global_written($name) 0] [lindex $global_direct($name) 1] \
    [lindex $placement_written($name) 0] [lindex $placement_direct($name) 1] \
    {*}[lrange $extracted 0 1] {*}[dict get $lengths $name] {*}[lrange $extracted 2 end]] ,]
}
close $stream
puts "rc_fit: $missing nets without a routed record"
