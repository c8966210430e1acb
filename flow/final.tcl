source flow/setup.tcl
load_design $build/5_2_route.odb
set block [ord::get_db_block]
set primary_vt [lindex $::env(VT_LIST) 0]

# decap first where it fits, then plain fill
set fill {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fill ${cell}_ASAP7_75t_$primary_vt
}
filler_placement $fill
global_connect
check_placement

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $build/6_final.v
