# Stitching shared by the placement and clock-tree stages: connect chains in
# a given order, write their list, and remove what the old order left
# without a load.

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Each scan input gets a buffer at its pin, as every other input got one
# ahead of placement. A later restitch finds the buffer already there.
proc port_buffer {name} {
  set base [string map {\[ _ \] {}} $name]
  set existing [$::block findInst "${base}_buffer"]
  if {$existing ne "NULL"} {
    return [[$existing findITerm Y] getNet]
  }
  set bterm [$::block findBTerm $name]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $::block $name]
    $bterm connect $port_net
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::primary_vt]
  set buffer [odb::dbInst_create $::block $master "${base}_buffer"]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $::block "${base}_buffered"]
  [$buffer findITerm Y] connect $net
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  return $net
}

# chains: a list of {clock {instance ...}}, chain k from scan_in[k] to
# scan_out[k]. Every SI is taken off its net first, so that a restitch
# leaves no SI on an old link.
proc stitch_chains {chains list_file writer} {
  foreach entry $chains {
    foreach inst [lindex $entry 1] {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
    }
  }
  set out [open $list_file w]
  puts $out "# written by $writer: chain clock position instance"
  set chain 0
  foreach entry $chains {
    lassign $entry clock flops
    set previous [port_buffer "scan_in\[$chain\]"]
    set position 0
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] "scan_link_${chain}_$position"]
      puts $out "$chain $clock $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
    set out_net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan_out\[$chain\] has no output buffer"
    }
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
    puts "scan chain $chain on $clock: $position flip-flops"
    incr chain
  }
  close $out
  remove_unloaded
}

# buffers, inverters and tie cells whose output drives nothing: the ones that
# held scan_out low, and the repair buffers of links that a restitch dropped
proc remove_unloaded {} {
  set total 0
  set removed 1
  while {$removed > 0} {
    set removed 0
    foreach inst [$::block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB|TIELO)} $master]} {
        continue
      }
      set output [$inst findITerm [expr {[string match TIELO* $master] ? "L" : "Y"}]]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
    incr total $removed
  }
  puts "scan stitch: $total cells without a load removed"
  # nets that a removed cell left with neither driver nor load
  foreach net [$::block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
      odb::dbNet_destroy $net
    }
  }
}
