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

# Hold is repaired in the func mode with scan_en, test_mode and the bist
# select free, so that the shift and march test paths get the same margin as
# the functional ones. With them held, run F7 reached sign-off with hold at
# the fast corner 0.4 ps in shift and 0.8 ps in bist, and 1.2 ps in func.
# The func mode's cases are set again afterwards.
proc repair_hold_every_mode {margin buffer_percent} {
  set test_inputs [get_ports {scan_en test_mode}]
  lassign [bist_select] select_pin select_bist_value
  unset_case_analysis $test_inputs
  repair_hold $margin $buffer_percent
  set_case_analysis 0 $test_inputs
  set_case_analysis [expr {!$select_bist_value}] $select_pin
}
