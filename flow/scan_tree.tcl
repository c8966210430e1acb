# Chains restitched in the order of the built clock tree. Stitched by place
# alone, neighbours in a chain often hang on different branches of the tree,
# and each QN-to-SI link then pays the derated clock path below their branch
# point at the fast corner: 5,336 of the 6,377 endpoints below zero hold
# slack after the tree of run F1 were such links. Here the tree is walked from
# each clock port, always to the nearest branch not yet taken, so that the
# flip-flops of one leaf follow each other and each leaf follows a near one.
# The core list is then cut into 15 chains of equal count.

set block [ord::get_db_block]
set core_chains 15
source flow/scan_stitch.tcl

proc output_net {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [[$inst findITerm GCLK] getNet]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [[$inst findITerm Y] getNet]
  }
  return "NULL"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# walk from net, appending scan flip-flops to ::walk, with ::here the place
# of the last one
proc walk_net {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend children [list flop $inst]
      }
    } elseif {[output_net $inst] ne "NULL"} {
      lappend children [list node $inst]
    }
  }
  while {[llength $children] > 0} {
    lassign $::here hx hy
    set best 0
    set best_distance ""
    set index 0
    foreach child $children {
      lassign [centre [lindex $child 1]] x y
      set distance [expr {abs($x - $hx) + abs($y - $hy)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $children $best] kind inst
    set children [lreplace $children $best $best]
    if {$kind eq "flop"} {
      if {![dict exists $::seen $inst]} {
        dict set ::seen $inst 1
        lappend ::walk $inst
        set ::here [centre $inst]
      }
    } else {
      walk_net [output_net $inst]
    }
  }
}

proc tree_order {port} {
  set bterm [$::block findBTerm $port]
  set ::walk {}
  set ::here [centre_of_bterm $bterm]
  walk_net [$bterm getNet]
  return $::walk
}

proc centre_of_bterm {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set ::seen {}
set core_flops [tree_order core_clk]
set ring_flops [tree_order ring_clk]

# every scan flip-flop must have been reached
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
if {[llength $core_flops] + [llength $ring_flops] != $scan_count} {
  error "the tree walk reached [llength $core_flops] + [llength $ring_flops] of $scan_count scan flip-flops"
}

set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [list core_clk [lrange $core_flops $first $last]]
}
lappend chains [list ring_clk $ring_flops]

stitch_chains $chains $build/reports/scan_chains_tree.txt flow/scan_tree.tcl

# chain wire length by Manhattan distance between neighbours, for the log
set length 0
foreach entry $chains {
  set previous ""
  foreach inst [lindex $entry 1] {
    set here [centre $inst]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
}
puts [format "scan chains in tree order: %.0f um between neighbours" [ord::dbu_to_microns $length]]
