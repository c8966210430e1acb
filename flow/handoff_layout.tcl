set build $::env(BUILD)
set handoff $::env(HANDOFF)
read_db $build/6_final.odb
set block [ord::get_db_block]

# abstract
set lef $handoff/hagetmau_ecu.lef
write_abstract_lef -bloat_occupied_layers $lef

# write_abstract_lef covers each occupied layer over the whole block. The
# block's own routing obstructions (M1 to M5 over the sensor keep-out, every
# metal under the sensor's bump) mark space that it leaves to the sensor, so
# the OBS section is written again with those openings, on the metal layers
# only.
set in [open $lef]
set text [read $in]
close $in
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text section layers]} {
  error "handoff: $lef has no OBS section"
}
set die [$block getDieArea]
set obs "\n  OBS\n"
foreach {- name} [regexp -all -inline {LAYER (\S+) ;} $layers] {
  if {[[[ord::get_db_tech] findLayer $name] getType] ne "ROUTING"} {
    continue
  }
  set holes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $name} {
      lappend holes [list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
        [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
    }
  }
  if {[llength $holes] > 1} {
    error "handoff: [llength $holes] obstructions on $name, where the abstract takes one"
  }
  set rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  if {[llength $holes]} {
    lassign [lindex $holes 0] x0 y0 x1 y1
    set rects [list \
      [list [$die xMin] [$die yMin] [$die xMax] $y0] \
      [list [$die xMin] $y1 [$die xMax] [$die yMax]] \
      [list [$die xMin] $y0 $x0 $y1] \
      [list $x1 $y0 [$die xMax] $y1]]
  }
  append obs "    LAYER $name ;\n"
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
      append obs "      RECT [join [lmap value $rect {ord::dbu_to_microns $value}]] ;\n"
    }
  }
}
append obs "  END\n"
set out [open $lef w]
puts -nonewline $out [string map [list $section $obs] $text]
close $out

# netlists: the cells that have timing views, and every cell with its supplies
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $handoff/hagetmau_ecu.v
write_verilog -include_pwr_gnd $handoff/hagetmau_ecu_power.v

# instances and fill, for the GDS readback
set counts {instances 0 fill 0 macros 0 cell_area 0 row_area 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts instances
  if {[$master isBlock]} {
    dict incr counts macros
  } else {
    dict incr counts cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    dict incr counts fill
  }
}
foreach row [$block getRows] {
  dict incr counts row_area [expr {[[$row getBBox] dx] * [[$row getBBox] dy]}]
}
set out [open $handoff/work/instances.txt w]
dict for {key value} $counts {
  puts $out "$key $value"
}
close $out
puts [format "cells cover %.3f%% of the row area, %d of them fill and decap" \
  [expr {100.0 * [dict get $counts cell_area] / [dict get $counts row_area]}] [dict get $counts fill]]

# signal ports, and a wrapper that instances the block by them, for the readbacks
set ports {}
set directions {}
set indices {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  lappend ports [list $name $direction]
  if {[regexp {^(.*)\[(\d+)\]$} $name - base index]} {
    dict lappend indices $base $index
  } else {
    set base $name
    dict lappend indices $base
  }
  dict set directions $base $direction
}
set out [open $handoff/work/ports.txt w]
puts $out [join [lsort $ports] \n]
close $out

set out [open $handoff/work/wrapper.v w]
puts $out "module hagetmau_ecu_wrapper ([join [dict keys $directions] {, }]);"
dict for {name bits} $indices {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $out "  [dict get $directions $name] $range$name;"
}
puts $out "  hagetmau_ecu u_block ("
puts $out [join [lmap name [dict keys $directions] {format "    .%s(%s)" $name $name}] ",\n"]
puts $out "  );"
puts $out "endmodule"
close $out
