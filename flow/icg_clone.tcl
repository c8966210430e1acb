# Clock gate cloning by location, ahead of the clock tree.
#
# The syndrome store's 64 rows each have two clock gates, and placement puts
# a row's flip-flops by bit, across the whole store: in run F3 the sinks of
# one gate spanned 49 x 52 um. The tree builder then gave each of the 128
# gates a tree of its own over that area, about 1,150 buffers, and gathered
# the gates and their root buffers in two 10 um bins at 75% and 86% of their
# area, where detailed routing left most of its markers. Here each gate's
# sinks are split into groups of nearby flip-flops, and each group gets a
# gate of its own at its centre, with the same clock, enable and test inputs.
# A clone drives its group without a tree below it: the tree reaches the
# gates' clock pins as sinks.

# k-means on the sinks' places, started from groups of equal count along x,
# so that it gives the same groups in every run
proc sink_groups {points count min_size} {
  set order [lsort -integer -index 0 $points]
  set centres {}
  set n [llength $order]
  for {set g 0} {$g < $count} {incr g} {
    set from [expr {$g * $n / $count}]
    set to [expr {($g + 1) * $n / $count - 1}]
    set sx 0
    set sy 0
    foreach point [lrange $order $from $to] {
      incr sx [lindex $point 0]
      incr sy [lindex $point 1]
    }
    set size [expr {$to - $from + 1}]
    lappend centres [list [expr {$sx / $size}] [expr {$sy / $size}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    set index 0
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance ""
      set g 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $g
          set best_distance $distance
        }
        incr g
      }
      lset groups $best [concat [lindex $groups $best] $index]
      incr index
    }
    set moved 0
    set next {}
    for {set g 0} {$g < $count} {incr g} {
      set members [lindex $groups $g]
      if {[llength $members] == 0} {
        lappend next [lindex $centres $g]
        continue
      }
      set sx 0
      set sy 0
      foreach m $members {
        incr sx [lindex $points $m 0]
        incr sy [lindex $points $m 1]
      }
      set centre [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
      if {$centre ne [lindex $centres $g]} {
        set moved 1
      }
      lappend next $centre
    }
    set centres $next
    if {!$moved} {
      break
    }
  }
  # A group of fewer than min_size flip-flops joins the group with the
  # nearest centre: the store's rows all have a few flip-flops in the part
  # west of the keep-out, and a gate for each such group put 48 gates with
  # 128 flip-flops in one 10 um bin.
  set result {}
  set small {}
  for {set g 0} {$g < $count} {incr g} {
    set members [lindex $groups $g]
    if {[llength $members] >= $min_size} {
      lappend result [list [lindex $centres $g] $members]
    } elseif {[llength $members] > 0} {
      lappend small [list [lindex $centres $g] $members]
    }
  }
  if {[llength $result] == 0} {
    return [list [list [lindex $small 0 0] [concat {*}[lmap group $small {lindex $group 1}]]]]
  }
  foreach group $small {
    lassign $group centre members
    set best 0
    set best_distance ""
    set g 0
    foreach other $result {
      set distance [expr {abs([lindex $centre 0] - [lindex $other 0 0]) + abs([lindex $centre 1] - [lindex $other 0 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $g
        set best_distance $distance
      }
      incr g
    }
    lset result $best 1 [concat [lindex $result $best 1] $members]
  }
  return $result
}

# x plus y extent of a group of sink places, in um
proc group_span {points members} {
  set xs {}
  set ys {}
  foreach m $members {
    lappend xs [lindex $points $m 0]
    lappend ys [lindex $points $m 1]
  }
  ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Splits every ICG whose output drives more than max_sinks flip-flop clock
# pins into groups of at most max_sinks, and into more groups while one of
# them spans more than max_span um in x plus y; gives every gate the master
# clone_master, at most one gate a square of spacing um where its group
# allows. The gated nets keep
# their names, with _cloneN after them, so that the tree builder can be told
# to leave them alone by name.
proc clone_clock_gates {max_sinks max_span clone_master spacing} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clone_master]
  if {$master eq "NULL"} {
    error "no master $clone_master for the clock gate clones"
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  set largest_span 0.0
  set taken {}
  foreach gate $gates {
    set name [$gate getName]
    set out [[$gate findITerm GCLK] getNet]
    set sinks {}
    set points {}
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match SDF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        error "clock gate $name drives [[$iterm getMTerm] getName] of [$inst getName], not a flip-flop clock"
      }
      set box [$inst getBBox]
      lappend sinks $iterm
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength [$out getBTerms]] > 0} {
      error "clock gate $name drives a port"
    }
    $gate swapMaster $master
    set count [expr {([llength $sinks] + $max_sinks - 1) / $max_sinks}]
    set inputs {}
    foreach pin {CLK ENA SE} {
      dict set inputs $pin [[$gate findITerm $pin] getNet]
    }
    while 1 {
      set groups [sink_groups $points $count [expr {($max_sinks + 3) / 4}]]
      set widest [tcl::mathfunc::max {*}[lmap group $groups {group_span $points [lindex $group 1]}]]
      if {$widest <= $max_span || $count >= [llength $sinks]} {
        break
      }
      incr count
    }
    set largest_span [expr {max($largest_span, $widest)}]
    set g 0
    foreach group $groups {
      lassign $group centre members
      if {$g == 0} {
        set inst $gate
        set net $out
      } else {
        set inst [odb::dbInst_create $block $master "${name}_clone$g"]
        dict for {pin input} $inputs {
          [$inst findITerm $pin] connect $input
        }
        set net [odb::dbNet_create $block "[$out getName]_clone$g"]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach m $members {
          set iterm [lindex $sinks $m]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      # The gate sits at the flip-flop of its group nearest the group's centre
      # whose square of the given spacing holds no other gate yet. The rows of
      # the store are spread alike, so their groups' centres fall together:
      # placed at the centres, 48 gates shared one 10 um bin; with squares of
      # 2 um, 21 ICGx8DC did, at 73% of its area before the tree; with 4 um,
      # at most 14, and no bin above 68%.
      lassign $centre cx cy
      set ranked {}
      foreach m $members {
        lassign [lindex $points $m] px py
        lappend ranked [list [expr {abs($px - $cx) + abs($py - $cy)}] $px $py]
      }
      set place [lrange [lindex [lsort -integer -index 0 $ranked] 0] 1 2]
      foreach candidate [lsort -integer -index 0 $ranked] {
        lassign $candidate distance px py
        set key "[expr {$px / [um $spacing]}],[expr {$py / [um $spacing]}]"
        if {![dict exists $taken $key]} {
          dict set taken $key 1
          set place [list $px $py]
          break
        }
      }
      $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr g
    }
  }
  puts [format "clock gates: %d split into %d, at most %d sinks and %.0f um each, largest group %.1f um across (x + y)" \
    [llength $gates] [expr {[llength $gates] + $clones}] $max_sinks $max_span $largest_span]
}
