set build $::env(BUILD)
set reports $build/reports
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports

set_thread_count $::env(THREADS)

source $platform/liberty_suppressions.tcl

# Liberty by corner, macros from the run-time copies (typical only). A stage
# that repairs hold loads the fast corner beside the slow one.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set corner_suffix {slow SS fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set macros {fakeram7_64x256 fakeregfile_64x64 fakeram7_128x64}
foreach corner $corners {
  set pvt [dict get $corner_suffix $corner]
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $::env(VT_LIST) {
    read_liberty {*}$corner_args $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${pvt}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${pvt}_nldm_220122.lib.gz
    read_liberty {*}$corner_args $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${pvt}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${pvt}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${pvt}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty {*}$corner_args $build/lib/$macro.lib
  }
}

# signals on M2 to M7, M8 and M9 for the supply only
set signal_layers M2-M7
set clock_layers M4-M7

proc load_design {odb} {
  read_db $odb
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  source $::platform/setRC.tcl
  # The placement estimate takes the signal wire values fitted to this
  # design's routed extraction, against which the kit's were 20% to 35% low
  # in resistance on nets of more than one load. The layer values stay the
  # kit's, since the fitted ones timed the worst paths further from the
  # extraction (runs/rc_fit.rst).
  source flow/rc_placement.tcl
  # the kit gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021)
  set_layer_rc -layer M8 -resistance 0.01
  set_layer_rc -layer M9 -resistance 0.01
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
}

# clock port of a register, traced back through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found for [[$iterm getInst] getName]"
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# bump sites: a 50 um grid centered on the die, as many sites as fit a 16 um pad
proc bump_sites {} {
  set die [ord::get_die_area]
  set width [expr {[lindex $die 2] - [lindex $die 0]}]
  set height [expr {[lindex $die 3] - [lindex $die 1]}]
  set columns [expr {int(floor(($width - 16.0) / 50.0)) + 1}]
  set rows [expr {int(floor(($height - 16.0) / 50.0)) + 1}]
  set sites {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {$width / 2.0 + ($i - ($columns - 1) / 2.0) * 50.0}]
      set y [expr {$height / 2.0 + ($j - ($rows - 1) / 2.0) * 50.0}]
      set net [expr {($i + $j) % 2 == 0 ? "VSS" : "VDD"}]
      if {$i == 2 && $j == 0} {
        set net SENSOR
      }
      lappend sites [list $i $j $x $y $net]
    }
  }
  return $sites
}

# the sensor owns the third site from the west in the lowest row
proc sensor_site {} {
  foreach site [bump_sites] {
    if {[lindex $site 4] eq "SENSOR"} {
      return [lrange $site 2 3]
    }
  }
  error "the outline has fewer than three bump columns"
}

proc sensor_keepout {} {
  lassign [sensor_site] x y
  return [list [expr {$x - 10.0}] [expr {$y - 15.0}] [expr {$x + 10.0}] [expr {$y + 15.0}]]
}

proc sensor_pad {} {
  lassign [sensor_site] x y
  return [list [expr {$x - 8.0}] [expr {$y - 8.0}] [expr {$x + 8.0}] [expr {$y + 8.0}]]
}

# cell and macro area over the core less the part of the keep-out inside it
proc utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  lassign [sensor_keepout] x0 y0 x1 y1
  set x0 [expr {max($x0, [ord::dbu_to_microns [$core xMin]])}]
  set y0 [expr {max($y0, [ord::dbu_to_microns [$core yMin]])}]
  set x1 [expr {min($x1, [ord::dbu_to_microns [$core xMax]])}]
  set y1 [expr {min($y1, [ord::dbu_to_microns [$core yMax]])}]
  set free [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] - ($x1 - $x0) * ($y1 - $y0)}]
  return [expr {100.0 * $area / $free}]
}
