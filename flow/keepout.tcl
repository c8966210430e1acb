# The router puts a via on the M3 track next to the sensor keep-out, whose
# M2 enclosure then stands 13 nm from the keep-out's M2 obstruction, where
# the rule wants 18 (run F7: net8502 at x 116.993 um after routing and again
# after its ECO round, with the net routed afresh; no other net used that
# track). While routing, a strip of one M3 pitch along the
# keep-out's west and east edges holds the router off that track: the nets
# with M3 in a strip lose their wires, and the strips are taken out again
# once the router has finished. Returns the strips as {x0 y0 x1 y1} in dbu.
proc keepout_strips {} {
  set layer [[ord::get_db_tech] findLayer M3]
  set pitch [$layer getPitch]
  lassign [lmap value [sensor_keepout] {ord::microns_to_dbu $value}] x0 y0 x1 y1
  return [list [list [expr {$x0 - $pitch}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $pitch}] $y1]]
}

proc add_keepout_strips {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M3]
  set strips [keepout_strips]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
          continue
        }
        foreach strip $strips {
          lassign $strip sx0 sy0 sx1 sy1
          if {[$shape xMin] < $sx1 && [$shape xMax] > $sx0 && [$shape yMin] < $sy1 && [$shape yMax] > $sy0} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  foreach strip $strips {
    odb::dbObstruction_create $block $layer {*}$strip
  }
  puts "M3 strips beside the keep-out; [dict size $nets] nets with M3 in them routed again ([dict keys $nets])"
}

proc remove_keepout_strips {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M3]
  set removed 0
  foreach strip [keepout_strips] {
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $strip} {
        odb::dbObstruction_destroy $obstruction
        incr removed
        break
      }
    }
  }
  if {$removed != [llength [keepout_strips]]} {
    error "$removed of [llength [keepout_strips]] M3 strips beside the keep-out found"
  }
  puts "M3 strips beside the keep-out taken out"
}
