source flow/setup.tcl
load_design $build/5_1_grt.odb
set_thread_count $::env(ROUTE_THREADS)

# the M3 strips beside the keep-out, as in the ECO round: run F7's main
# routing kept its one marker there through its last fourteen passes
source flow/keepout.tcl
add_keepout_strips

# markers are written after every pass, so that a run that does not converge
# still shows where they are
# ROUTE_END_ITER, when set, ends routing after that many passes, markers
# and all, for a pass that must reach the later stages in a given time
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne "" ? [list -droute_end_iter $::env(ROUTE_END_ITER)] : {}}]
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -drc_report_iter_step 1 \
  -save_guide_updates \
  -verbose 1 \
  {*}$end_iter

remove_keepout_strips
write_db $build/5_2_route.odb
