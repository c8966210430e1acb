set handoff $::env(HANDOFF)
set corners {SS TT FF}
suppress_msg 1212

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $handoff/hagetmau_ecu.lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $handoff/hagetmau_ecu_$corner.lib
}
read_verilog $handoff/work/wrapper.v
link_design hagetmau_ecu_wrapper

set in [open $handoff/work/ports.txt]
set ports [lsort [split [string trim [read $in]] \n]]
close $in
proc compare {view found} {
  if {[lsort $found] ne $::ports} {
    error "handoff: the $view has [llength $found] signal pins, where the netlist has [llength $::ports] ports that differ"
  }
}

# abstract pins by edge and layer, and the supplies
set master [[ord::get_db] findMaster hagetmau_ecu]
set width [$master getWidth]
set height [$master getHeight]
set found {}
set edges {}
set abstract_supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    lappend abstract_supplies [$mterm getName]
    puts "[$mterm getName]: [llength [$mterm getMPins]] ports, [llength $boxes] shapes on $layers"
    continue
  }
  lappend found [list [$mterm getName] [string tolower [$mterm getIoType]]]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set edge inside
      if {[$box xMin] == 0} {
        set edge west
      } elseif {[$box xMax] == $width} {
        set edge east
      } elseif {[$box yMin] == 0} {
        set edge south
      } elseif {[$box yMax] == $height} {
        set edge north
      }
      dict incr edges "$edge [[$box getTechLayer] getName]"
    }
  }
}
dict for {place count} [lsort -stride 2 $edges] {
  puts "pins on $place: $count"
}
if {[dict exists $edges inside]} {
  error "handoff: abstract pins off the block's edges"
}
compare abstract $found
puts "abstract: [llength $found] signal pins, as the netlist's ports"
set covered {}
foreach box [$master getObstructions] {
  dict incr covered [[$box getTechLayer] getName] [expr {[$box getDX] * [$box getDY]}]
}
dict for {layer area} $covered {
  puts [format "obstruction on %s: %.0f um2 open" $layer \
    [expr {([$master getWidth] * [$master getHeight] - $area) / double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]]
}

# the timing model at each corner
foreach corner $corners {
  set cell [get_lib_cells hagetmau_ecu_$corner/hagetmau_ecu]
  set found {}
  foreach pin [get_lib_pins hagetmau_ecu_$corner/hagetmau_ecu/*] {
    if {![$pin is_bus]} {
      lappend found [list [get_name $pin] [get_property $pin direction]]
    }
  }
  compare "$corner model" $found
  set supplies {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      lappend supplies [$port name]
    }
  }
  $iterator finish
  if {[lsort $supplies] ne [lsort $abstract_supplies]} {
    error "handoff: the $corner model's supply pins ($supplies) differ from the abstract's ($abstract_supplies)"
  }
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  puts "model $corner: [llength $found] pins, supplies $supplies, arcs [join [lmap {role count} $roles {format "%s %d" $role $count}] {, }]"
}

# clock-to-output at each corner: outputs on their clocks with no budget, so
# that the least hold slack is the earliest output
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock ring_clk [get_ports ring_out_*]
set_output_delay 0 -clock core_clk [get_ports -filter {direction == output && name !~ ring_out_*} *]
set_load 5 [all_outputs]
foreach corner $corners {
  puts [format "model %s: earliest output %.1f ps after the clock, worst setup slack at the outputs %.1f ps" \
    $corner [sta::worst_slack -min -scene $corner] [sta::worst_slack -max -scene $corner]]
}
puts "linked: [llength [get_pins u_block/*]] pins of u_block connected"
