source flow/setup.tcl
load_design $build/$::env(FINAL_FROM).odb
set block [ord::get_db_block]

# decap first where it fits, then plain fill, in every threshold voltage so
# that each gap can take the implant of its neighbours
set fill {}
foreach vt $::env(VT_LIST) {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect

# global_connect leaves dont_touch cells alone, among them the buffers of the
# test-enable trees (flow/test_tree.tcl): run F8's first final database had
# 1,427 of them on no supply net
set tied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" || [$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set supply [dict get {POWER VDD GROUND VSS} [$iterm getSigType]]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [$block findNet $supply]
    $inst setDoNotTouch $kept
    incr tied
  }
}
puts "supply pins tied after global_connect: $tied"

# A net named like a cell can't be read back from the netlist (Yosys: cannot
# add cell, a signal with the same name exists). The test-enable trees gave
# their buffers and nets the same names in run F8.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from cells: $renamed"
check_placement

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $build/6_final.v
