set block [ord::get_db_block]
set core_chains 15
set row_band [um 4.32]

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Each scan input gets a buffer at its pin, as every other input got one
# ahead of placement.
proc port_buffer {name} {
  set bterm [$::block findBTerm $name]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $::block $name]
    $bterm connect $port_net
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::primary_vt]
  set base [string map {\[ _ \] {}} $name]
  set buffer [odb::dbInst_create $::block $master "${base}_buffer"]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $::block "${base}_buffered"]
  [$buffer findITerm Y] connect $net
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  return $net
}

# scan flip-flops by clock domain
set domains {core_clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from $port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $x $y $inst]
}

# Core flip-flops are split into columns of equal count, one for each chain,
# and each column is walked in bands of two rows, east and west in turn.
# The ring domain is one chain of its own.
proc band_order {flops} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set band [expr {$y / $::row_band}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set core_flops [lsort -integer -index 0 [dict get $domains core_clk]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [list core_clk [band_order [lrange $core_flops $first $last]]]
}
lappend chains [list ring_clk [band_order [dict get $domains ring_clk]]]

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to the
# buffer that drives scan_out
set out [open $build/reports/scan_chains.txt w]
puts $out "# written by flow/scan_chains.tcl: chain clock position instance"
set chain 0
foreach entry $chains {
  lassign $entry clock flops
  set previous [port_buffer "scan_in\[$chain\]"]
  set position 0
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [net_of [$inst findITerm QN] "scan_link_${chain}_$position"]
    puts $out "$chain $clock $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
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

# the buffers and tie cells that held scan_out low have no load left
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|TIELO)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm [expr {[string match TIELO* [[$inst getMaster] getName]] ? "L" : "Y"}]]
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
}
