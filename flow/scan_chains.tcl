set block [ord::get_db_block]
set core_chains 15
set row_band [um 4.32]

source flow/scan_stitch.tcl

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

stitch_chains $chains $build/reports/scan_chains.txt flow/scan_chains.tcl
