source flow/setup.tcl
load_design $build/4_place.odb
set block [ord::get_db_block]
set primary_vt [lindex $::env(VT_LIST) 0]

read_sdc $::env(SDC_DIR)/$::env(PLACE_MODE).sdc

# The kit's clock wire estimate is for the lower layers. The tree is routed
# on M4 to M7, and M5 is the layer that it mostly takes.
set_wire_rc -clock -layer M5

# The macros' clock pins leave the tree while it is built, because the
# builder would give them a tree of their own, clocked well ahead of the
# registers. Each is hung on a nearby register leaf afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && ![regexp {clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $iterm [clock_port $iterm]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# The syndrome store's clock gates are split by location (flow/icg_clone.tcl),
# each clone driving at most 8 flip-flops within 45 um (x plus y), and their
# clock nets get no tree. Sign-off holds clock pins to 60 ps at the typical
# corner, and the wire of a group takes most of the slew: at global route,
# read with the typical Liberty, 16 flip-flops a gate (ICGx8DC, run F5) left
# 275 clock pins above 60 ps, up to 104.9 ps, 10 a gate (ICGx5) 51 up to
# 72.0 ps, and 8 a gate (ICGx5) 8 up to 65.8 ps, all on groups over 60 um.
source flow/icg_clone.tcl
clone_clock_gates 8 45.0 ICGx5_ASAP7_75t_$primary_vt 4.0

# Leaf groups of 16 loads within 24 um keep each leaf net short enough that
# routing can't take its slew near the limit, and the trees are in place
# before the clock tree, so that the clock buffers are legalized around them.
source flow/test_tree.tcl
set test_levels [list \
  [list BUFx4_ASAP7_75t_$primary_vt 16 24] \
  [list BUFx8_ASAP7_75t_$primary_vt 8 70] \
  [list BUFx12f_ASAP7_75t_$primary_vt 8 400] \
  [list BUFx12f_ASAP7_75t_$primary_vt 8 400] \
  [list BUFx12f_ASAP7_75t_$primary_vt 8 400] \
  [list BUFx12f_ASAP7_75t_$primary_vt 8 400]]
foreach port {scan_en test_mode} {
  set port_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  $port_buffer swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]
  set loads [build_test_tree $port [[$port_buffer findITerm Y] getNet] $test_levels]
}
if {[llength $loads] != 1} {
  error "test_mode drives [llength $loads] pins, not the test enable gate alone"
}
set enable_gate [[lindex $loads 0] getInst]
foreach iterm [$enable_gate getITerms] {
  if {[$iterm isOutputSignal]} {
    build_test_tree test_enable [$iterm getNet] $test_levels
  }
}
detailed_placement
set_cts_config -skip_nets {*gated_clk*}

# The builder moves each clock gate to the centre of its output net, which
# gathered the split gates again: 47 ICGx8DC in one 10 um bin at 89% of its
# area (run F5's first tree). Their places from the split are put back after
# the build, before the gate balance measures the tree.
set gate_places {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gate_places $inst [$inst getLocation]
  }
}

set tree_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12f_ASAP7_75t_$primary_vt]
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_$primary_vt \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -balance_levels

set restored 0
dict for {inst place} $gate_places {
  if {[$inst getLocation] ne $place} {
    $inst setLocation {*}$place
    incr restored
  }
}
puts "clock gates put back where the split placed them: $restored of [dict size $gate_places]"

# register leaves: tree buffers whose loads are flip-flop clock pins only,
# reached from the clock port through buffers alone
proc ungated_leaf {inst} {
  if {![string match clkbuf* [$inst getName]]} {
    return ""
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return ""
    }
  }
  set upstream [[$inst findITerm A] getNet]
  while {[llength [$upstream getBTerms]] == 0} {
    set driver ""
    foreach iterm [$upstream getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set upstream [[$driver findITerm A] getNet]
  }
  return [list $net [[lindex [$upstream getBTerms] 0] getName]]
}

set leaves {}
foreach inst [$block getInsts] {
  set leaf [ungated_leaf $inst]
  if {$leaf ne ""} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $inst [lindex $leaf 1]]
  }
}

# Each macro gets a buffer of its own beside its clock pins, driven from the
# net that feeds the nearest register leaf, so that it sits at the leaves'
# level. Hung on a leaf itself, a macro came out up to 110 ps after the
# registers, which hold repair answered with several buffers on every
# macro input.
set macro_pins {}
foreach entry $macro_clocks {
  lassign $entry iterm port
  dict lappend macro_pins [[$iterm getInst] getName] $entry
}
set macro_buffers {}
dict for {macro entries} $macro_pins {
  lassign [lindex $entries 0] iterm port
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance ""
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y leaf_inst leaf_port
    if {$leaf_port ne $port} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no $port leaf for $macro"
  }
  set base [regsub -all {[^A-Za-z0-9]+} [regsub {\.u_ram$} [string map {\\ {}} $macro] {}] _]
  set buffer [odb::dbInst_create $block [$best getMaster] ${base}_clock_buffer]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block ${base}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  dict set macro_buffers $macro $buffer
  puts [format "%s clocked by %s beside %s, %.1f um away" $macro [$buffer getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# The builder takes the clock gates' clock pins as sinks of a tree of their
# own, which it balances against the register tree only coarsely, and the
# macro buffers above come out a little apart from the leaves. Buffers ahead
# of the gates, and of each macro buffer, bring their registers to the free
# registers' mean arrival at the slow corner, one buffer a round.
proc driving_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set_propagated_clock [all_clocks]
set gate_of {}
set delay_pin {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set gate [driving_gate [$inst findITerm CLK]]
    if {$gate ne ""} {
      dict set gate_of "[string map {\\ {}} [$inst getName]]/CLK" [$gate getName]
      dict set delay_pin [$gate getName] "[$gate getName]/CLK"
    }
  }
}
dict for {macro buffer} $macro_buffers {
  foreach iterm [[$block findInst $macro] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [[[$buffer findITerm Y] getNet] getName]} {
      dict set gate_of "[string map {\\ {}} $macro]/[[$iterm getMTerm] getName]" [$buffer getName]
    }
  }
  dict set delay_pin [$buffer getName] "[$buffer getName]/A"
}
set delay_buffer BUFx4_ASAP7_75t_$primary_vt
set step 10.0
set inserted 0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set free {}
  set gated {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set latency [expr {[dict get $corners slow] * 1e12}]
    set name [get_full_name $pin]
    if {[dict exists $gate_of $name]} {
      dict lappend gated [dict get $gate_of $name] $latency
    } else {
      lappend free $latency
    }
  }
  set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set added 0
  set worst 0.0
  set deficits {}
  dict for {gate latencies} $gated {
    set deficit [expr {$target - [tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set worst [expr {max($worst, $deficit)}]
    dict set deficits $gate $deficit
  }
  # Gates that share a tree buffer and are all early by a step or more get
  # one buffer ahead of that tree buffer, not one each: with the gates split
  # by flow/icg_clone.tcl, one buffer a gate came to 569 buffers.
  set done {}
  dict for {gate deficit} $deficits {
    set inst [$block findInst $gate]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {$driver eq "" || [dict exists $done $gate] || [llength $loads] < 2
        || ![regexp {^(clkbuf|gate_delay_buffer)} [$driver getName]]} {
      continue
    }
    set least ""
    foreach load $loads {
      if {![dict exists $deficits $load]} {
        set least ""
        break
      }
      set d [dict get $deficits $load]
      if {$least eq "" || $d < $least} {
        set least $d
      }
    }
    if {$least eq "" || $least < $step} {
      continue
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $delay_buffer -load_pins [list "[$driver getName]/A"] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name gate_delay_buffer -net_name gate_delay_clock
    foreach load $loads {
      dict set done $load 1
    }
    incr added
  }
  dict for {gate deficit} $deficits {
    if {$deficit < $step || [dict exists $done $gate]} {
      continue
    }
    set inst [$block findInst $gate]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $delay_buffer -load_pins [list [dict get $delay_pin $gate]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name gate_delay_buffer -net_name gate_delay_clock
    incr added
  }
  set late [lsort -real -decreasing [lmap {gate latencies} $gated {expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $target}}]]
  puts [format "gate balance round %d: free registers at %.1f ps, largest deficit %.1f ps, latest %.1f ps, %d buffers added" \
    $round $target $worst [lindex $late 0] $added]
  incr inserted $added
  if {$added == 0} {
    break
  }
}
puts "gate balance: $inserted buffers ahead of the clock gates"

# Useful skew for the one port path that the placed design could not close:
# pad_key_id selects a bit of the 64-bit loaded-key vector into
# u_ingress.open_loaded, whose budget counts from the registers' mean arrival.
# After run F1's tree the register was clocked 22.5 ps before the mean (slow
# corner, func), and the path failed by 4.9 ps after the tree and by 22.4 ps at
# global route. Its own paths onward had 158 ps of slack, so one buffer ahead
# of its clock pin moves it to the mean.
foreach name {u_ingress.open_loaded$_DFFE_PP_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name for useful skew"
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $delay_buffer -load_pins [list "$name/CLK"] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name skew_buffer -net_name skew_clock
}

source flow/scan_tree.tcl

# Before the gates were split, the 128 syndrome-store clock gates sat
# together with the root buffers of their subtrees: one 10 um bin east of the
# keep-out held 44 gates and 115 buffers at 88% of its area (run F1). A site
# of room on each side of every clock gate and tree buffer gives their pins
# access from M2.
set padded 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]
      || [regexp {^(clkbuf|gate_delay_buffer|skew_buffer)|_clock_buffer$} [$inst getName]]} {
    dpl::set_padding_inst $inst 1 1
    incr padded
  }
}
puts "clock cells padded: $padded"

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew -digits 1
write_db $build/5_cts_tree.odb
