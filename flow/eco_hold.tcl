source flow/setup.tcl
load_design $::env(HOLD_IN)
set block [ord::get_db_block]

# Hold at the fast corner alone, one mode a session, as sign-off reads it.
# The ECO round times the slow and fast corners together and reroutes the
# nets that it changed afterwards: in the eighth clean run it left
# key_data[200] to u_keys.hold_data[200] above its margin, and sign-off read
# -0.13 ps there at FF after the rerouting. A cell on the hold path is
# swapped to a higher threshold voltage, which keeps its footprint, pins
# and wires, so nothing is routed again.
set ::clock_tree_built 1
source flow/modes.tcl
read_spef $::env(HOLD_SPEF)
read_constraints $::env(MODE)
set_propagated_clock [all_clocks]
source flow/eco_repair.tcl

# port budgets count from a register that sits later than the mean here
# (flow/eco_repair.tcl), so port paths are held to the margin plus that offset
set offsets [port_launch_offsets]
puts "eco_hold: port launch later than the mean by $offsets ps"
set margin $::env(HOLD_MARGIN)
set slower {_SL _L _L _R}

proc needed_slack {path} {
  set clock [get_property $path startpoint_clock]
  set offset 0.0
  if {[get_property [get_property $path startpoint] is_port] && $clock ne ""
      && [dict exists $::offsets [get_name $clock]]} {
    set offset [expr {max(0.0, [lindex [dict values [dict get $::offsets [get_name $clock]]] 0])}]
  }
  return [expr {$::margin + $offset}]
}

set swapped 0
set left {}
for {set round 0} {$round < 6} {incr round} {
  set misses 0
  set touched {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr {$margin + 20.0}] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set needed [needed_slack $path]
    if {$slack >= $needed || $endpoint in $left} {
      continue
    }
    incr misses

    # the data-path cell nearest the endpoint that a slower implant can take
    set chosen ""
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [$pin instance]]]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
        continue
      }
      foreach {from to} $slower {
        if {[string match *ASAP7_75t$from $master]} {
          set chosen [list $inst [regsub "${from}\$" $master $to]]
          break
        }
      }
      if {$chosen ne ""} {
        break
      }
    }
    if {$chosen eq ""} {
      lappend left $endpoint
      puts "eco_hold: $endpoint at [format %.2f $slack] ps, needs $needed ps: no cell to swap"
      continue
    }
    lassign $chosen inst master
    if {[$inst getName] in $touched} {
      continue
    }
    lappend touched [$inst getName]
    puts "eco_hold: $endpoint at [format %.2f $slack] ps, needs [format %.2f $needed] ps:\
      [$inst getName] [[$inst getMaster] getName] to $master"
    replace_cell [get_cells [$inst getName]] [get_lib_cells $master]
    incr swapped
  }
  if {$misses == 0 || [llength $touched] == 0} {
    break
  }
}
puts "eco_hold: $::env(MODE), $swapped cells swapped, [llength $left] endpoints left"
report_worst_slack -min
write_db $::env(HOLD_OUT)
