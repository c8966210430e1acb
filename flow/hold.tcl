# Hold repair may use the kit's delay cells, which the dont-use list of
# flow/setup.tcl bars with every fractional-drive cell. On run F1's tree,
# restitched in tree order, plain buffers took 6,217 cells to repair hold in
# the func mode and HB4xp67 took 2,055, for 240 um2 less area. They are barred
# again for every other step, so that no data path is built from them.
proc repair_hold {margin buffer_percent} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
}
