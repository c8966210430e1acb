source flow/setup.tcl
load_design $build/5_1_grt.odb
set_thread_count $::env(ROUTE_THREADS)

# markers are written after every pass, so that a run that does not converge
# still shows where they are
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -drc_report_iter_step 1 \
  -save_guide_updates \
  -verbose 1

write_db $build/5_2_route.odb
