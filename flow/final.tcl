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
check_placement

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $build/6_final.v
