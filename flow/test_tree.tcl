# Buffer trees by location for scan_en and test_mode, ahead of the clock tree.
#
# scan_en reaches every flip-flop's SE pin, and scan_en or test_mode (one OR
# gate, test_enable in the RTL) every clock gate's. Left to repair_design,
# these nets were buffered by estimate in each stage and again by the ECO
# round, whose last buffer drove 49 gates at 0.326 ns after routing (limit
# 0.32 ns). Here the loads are split by place into small groups with a buffer
# each, and the groups' buffers into groups again, up to one buffer. The trees
# are marked dont_touch, so that no later repair rebuilds them by its own
# estimate.

# halves of the longer side at the median, until each group has at most
# max_count points and spans at most max_span dbu in x plus y
proc split_by_place {points members max_count max_span} {
  set xs [lmap m $members {lindex $points $m 0}]
  set ys [lmap m $members {lindex $points $m 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $max_count && $width + $height <= $max_span} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set order [lsort -integer -index 1 [lmap m $members {list $m [lindex $points $m $axis]}]]
  set half [expr {[llength $order] / 2}]
  set low [lmap entry [lrange $order 0 [expr {$half - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $order $half end] {lindex $entry 0}]
  concat [split_by_place $points $low $max_count $max_span] \
    [split_by_place $points $high $max_count $max_span]
}

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rebuilds the fan-out of root_net below its driver. levels: a list of
# {master max_count max_span_um}, from the loads up. Returns the loads.
proc build_test_tree {name root_net levels} {
  set block [ord::get_db_block]

  # loads below the repair buffers that earlier stages put in
  set loads {}
  set old_buffers {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend old_buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        error "$name reaches an inverter, [$inst getName]"
      } else {
        lappend loads $iterm
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      error "$name reaches a port through [$net getName]"
    }
  }
  foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach iterm $loads {
    $iterm disconnect
  }

  # one level at a time, from the loads up
  set level 0
  set tree_nets {}
  set tree_buffers {}
  set children $loads
  foreach entry $levels {
    lassign $entry master_name max_count max_span
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    set points [lmap iterm $children {pin_place $iterm}]
    set members {}
    for {set i 0} {$i < [llength $children]} {incr i} {
      lappend members $i
    }
    set groups [split_by_place $points $members $max_count [ord::microns_to_dbu $max_span]]
    set inputs {}
    set index 0
    foreach group $groups {
      set buffer [odb::dbInst_create $block $master ${name}_tree_${level}_$index]
      set net [odb::dbNet_create $block ${name}_tree_${level}_${index}_net]
      [$buffer findITerm Y] connect $net
      set sx 0
      set sy 0
      foreach m $group {
        [lindex $children $m] connect $net
        incr sx [lindex $points $m 0]
        incr sy [lindex $points $m 1]
      }
      set x [expr {$sx / [llength $group] - [$master getWidth] / 2}]
      set y [expr {$sy / [llength $group] - [$master getHeight] / 2}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      lappend tree_nets $net
      lappend tree_buffers $buffer
      incr index
    }
    puts [format "%s tree level %d: %d %s for %d loads" $name $level [llength $groups] $master_name [llength $children]]
    set children $inputs
    incr level
    if {[llength $children] == 1} {
      break
    }
  }
  if {[llength $children] != 1} {
    error "$name tree ends with [llength $children] buffers at its top"
  }
  [lindex $children 0] connect $root_net
  lappend tree_nets $root_net

  # supplies first, since global_connect skips dont_touch cells
  global_connect
  foreach net $tree_nets {
    $net setDoNotTouch 1
  }
  foreach inst $tree_buffers {
    $inst setDoNotTouch 1
  }
  puts [format "%s: %d loads, %d old buffers removed, %d tree buffers" \
    $name [llength $loads] [llength $old_buffers] [llength $tree_buffers]]
  return $loads
}
