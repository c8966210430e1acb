# Repairs of the ECO round that OpenROAD's own commands leave open on a
# routed database. Sourced by flow/eco.tcl after the SDC and the parasitics.

# Port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival in the SDC). Sign-off times one corner a session, where
# that register sits at the corner's mean; this session loads two, and the
# register that is nearest at both can sit later than each corner's mean, so
# that a port's data leaves later here than at sign-off and hold reads better
# by that much (run F7: 11.6 ps at the fast corner and 11.8 ps at the slow one
# for core_clk, -4.7 ps here on rd_ecc[31] against -14.5 ps at sign-off).
# Returns {clock {corner ps}}: how much later the reference register is than
# the mean, or nothing for a clock that no port delay refers to.
proc port_launch_offsets {} {
  set offsets {}
  foreach key [array names ::clock_arrival::chosen] {
    set pin $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    lassign [::clock_arrival::measure $clock] name pins means
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {corner seconds} [dict get $arrival $clock] {
      dict set offsets $clock $corner [expr {($seconds - [dict get $means $corner]) * 1e12}]
    }
  }
  return $offsets
}

# Setup slack through a pin as sign-off will read it: the later launch
# above takes the same amount from the setup of port paths here, so it is
# given back to them (run F8: the u_keys.hold_data pins, fed from key_data,
# read 17 to 35 ps here and kept 2 to 9 ps of their hold miss, since each
# delay cell would take 36 ps). The twenty worst paths are read, and a
# later path counts at its own slack.
proc port_setup_slack {pin offsets} {
  set paths [find_timing_paths -path_delay max -through [get_pins $pin] \
    -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    return 1e9
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set clock [get_property $path startpoint_clock]
    if {[get_property $start is_port] && $clock ne "" && [dict exists $offsets [get_name $clock] slow]} {
      set slack [expr {$slack + max(0.0, [dict get $offsets [get_name $clock] slow])}]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {[llength $paths] == 20} {
    set worst [expr {min($worst, [get_property [lindex $paths end] slack])}]
  }
  return $worst
}

# The worst setup paths as sign-off will read them, port paths given the
# later launch back as above: a path of each of the ten worst endpoints out
# of two hundred read, and the least slack among them.
proc report_signoff_setup {} {
  set offsets [port_launch_offsets]
  set rows {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set clock [get_property $path startpoint_clock]
    if {[get_property $start is_port] && $clock ne "" && [dict exists $offsets [get_name $clock] slow]} {
      set slack [expr {$slack + max(0.0, [dict get $offsets [get_name $clock] slow])}]
    }
    lappend rows [list $slack [get_full_name $start] [get_full_name [get_property $path endpoint]]]
  }
  set rows [lsort -real -index 0 $rows]
  foreach row [lrange $rows 0 9] {
    lassign $row slack start end
    puts "eco: setup [format %.2f $slack] ps as sign-off reads it, $start to $end"
  }
}

# The cell inputs on the worst hold path to an endpoint at a corner, from
# the endpoint back towards the port, each with its setup slack as above.
# A delay cell at any of them delays that hold path; one off the endpoint
# delays only the branch that the hold path takes, which can leave the
# endpoint's slow path alone (run F8: key_valid's path to
# u_keys.hold_data[214] kept 8.4 ps of setup at sign-off behind two delay
# cells at the D pin, put there for the hold path from key_data).
proc hold_path_inputs {endpoint corner offsets} {
  set path [lindex [find_timing_paths -path_delay min -corner $corner \
    -to [get_pins $endpoint] -group_path_count 1 -endpoint_path_count 1] 0]
  set inputs {}
  if {$path eq ""} {
    return $inputs
  }
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [$pin net]
    if {$net eq "NULL" || [[sta::sta_to_db_net $net] isDoNotTouch]} {
      continue
    }
    set name [get_full_name $pin]
    if {[lsearch -exact -index 0 $inputs $name] < 0} {
      lappend inputs [list $name [port_setup_slack $name $offsets]]
    }
  }
  return $inputs
}

# Hold on paths from input ports, to the margin plus the later launch above,
# by a delay cell on the hold path: at the cell input on it with the most
# setup slack, the one nearest the endpoint among equals, keeping setup_keep
# ps of setup after the cell. An endpoint whose setup would not take a cell
# anywhere on its hold path is left and reported.
proc repair_port_hold {margin setup_keep rounds} {
  set offsets [port_launch_offsets]
  puts "eco: port launch later than the mean by $offsets ps"
  set inputs [all_inputs -no_clocks]
  # delay cells, least first, with their delay in ps at the fast corner
  # and what they take from setup at the slow one: the Liberty's delay at a
  # light load, and a fifth more for wire and derate
  set cells {
    HB1xp67_ASAP7_75t_R 13 36
    HB2xp67_ASAP7_75t_R 20 55
    HB3xp67_ASAP7_75t_R 27 75
    HB4xp67_ASAP7_75t_R 35 95
  }
  set inserted 0
  set upstream 0
  set skipped {}
  for {set round 0} {$round < $rounds} {incr round} {
    set deficits {}
    dict for {clock corners} $offsets {
      dict for {corner offset} $corners {
        set needed [expr {$margin + max(0.0, $offset)}]
        foreach path [find_timing_paths -path_delay min -corner $corner -from $inputs \
                        -slack_max $needed -group_path_count 100000 -endpoint_path_count 1] {
          set start_clock [get_property $path startpoint_clock]
          if {$start_clock eq "" || [get_name $start_clock] ne $clock} {
            continue
          }
          set pin [get_full_name [get_property $path endpoint]]
          set deficit [expr {$needed - [get_property $path slack]}]
          if {![dict exists $deficits $pin] || [lindex [dict get $deficits $pin] 0] < $deficit} {
            dict set deficits $pin [list $deficit $corner]
          }
        }
      }
    }
    if {[dict size $deficits] == 0} {
      break
    }
    set fixed 0
    set deferred 0
    set touched {}
    dict for {pin miss} $deficits {
      lassign $miss deficit corner
      if {$pin in $skipped} {
        continue
      }
      # the input with the most setup slack; a pin that an earlier cell of
      # this round already delays is read again next round
      set best ""
      set best_setup ""
      foreach candidate [hold_path_inputs $pin $corner $offsets] {
        lassign $candidate name setup
        if {$name in $touched} {
          set best ""
          break
        }
        if {$best eq "" || $setup > $best_setup} {
          set best $name
          set best_setup $setup
        }
      }
      if {$best eq ""} {
        incr deferred
        continue
      }
      # one cell per round: the least that covers the miss, or the largest
      # that setup allows with setup_keep left
      set cell ""
      foreach {name hold_ps setup_ps} $cells {
        if {$setup_ps + $setup_keep > $best_setup} {
          break
        }
        set cell $name
        if {$hold_ps >= $deficit} {
          break
        }
      }
      if {$cell eq ""} {
        lappend skipped $pin
        puts "eco: hold on $pin misses by [format %.1f $deficit] ps, setup slack [format %.1f $best_setup] ps at $best: left"
        continue
      }
      incr inserted
      if {$best ne $pin} {
        incr upstream
      }
      insert_buffer -buffer_cell $cell -load_pins [get_pins $best] \
        -buffer_name eco_port_hold_$inserted -net_name eco_port_hold_net_$inserted
      lappend touched $best
      incr fixed
    }
    puts "eco: port hold round $round: [dict size $deficits] endpoints below the margin, $fixed delay cells, $deferred to read again"
    if {$fixed == 0 && $deferred == 0} {
      break
    }
  }
  puts "eco: $inserted delay cells on port paths ($upstream ahead of the endpoint), [llength $skipped] endpoints left"
}

# Slew from the routed wires: repair_design buffers by its own estimate,
# and a net whose far loads are slow only through the wire (run F7: SE pins of
# the store's clock gates, 341 ps at the fast corner behind a BUFx24 with 89
# loads) it leaves as it is. On each net with a load over the limit, the
# loads over the limit less the margin go behind a new buffer at their
# centroid, so that the split leaves room under the limit. The limit is the
# cells' Liberty limit (the SDC sets none); it is lowered by the margin for
# the report and set back after it. Returns the number of buffers.
proc split_slow_loads {limit margin_percent report} {
  set block [ord::get_db_block]
  set slow {}
  set lowered [expr {$limit * (1.0 - $margin_percent / 100.0)}]
  set_max_transition $lowered [current_design]
  foreach corner {slow fast} {
    report_check_types -max_slew -violators -corner $corner > $report
    set stream [open $report]
    set lines [split [read $stream] \n]
    close $stream
    foreach line $lines {
      if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((VIOLATED|MET)\)$} $line -> pin shown slew slack]} {
        set_max_transition $limit [current_design]
        error "eco: unparsed line in the slew report: $line"
      }
      if {$slew > $lowered && (![dict exists $slow $pin] || $slew > [dict get $slow $pin])} {
        dict set slow $pin $slew
      }
    }
  }
  set_max_transition $limit [current_design]
  set by_net {}
  set over {}
  dict for {pin slew} $slow {
    # a port or a driver's own slew is left to repair_design
    if {[string first / $pin] < 0} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm eq "NULL"} {
      error "eco: no pin $pin in the database"
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set net_name [$net getName]
    # the test enables' trees (flow/test_tree.tcl) keep their buffers
    if {[$net isDoNotTouch]} {
      puts [format "eco: %s on dont_touch net %s at %.1f ps, left" $pin $net_name $slew]
      continue
    }
    dict lappend by_net $net_name [list $iterm [get_pins $pin]]
    if {$slew > $limit} {
      dict set over $net_name 1
    }
  }
  # nets whose loads are all under the limit are left as they are
  foreach net_name [dict keys $by_net] {
    if {![dict exists $over $net_name]} {
      dict unset by_net $net_name
    }
  }
  set count 0
  dict for {net_name iterms} $by_net {
    set x 0.0
    set y 0.0
    set pins {}
    foreach load $iterms {
      lassign $load iterm pin
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      lappend pins $pin
    }
    set n [llength $iterms]
    set location [list [ord::dbu_to_microns [expr {round($x / $n)}]] [ord::dbu_to_microns [expr {round($y / $n)}]]]
    incr count
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location $location \
      -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    puts "eco: $n loads of $net_name behind eco_slew_$count at $location"
  }
  return $count
}
