source flow/handoff_libraries.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)

read_db $build/6_final.odb
read_spef $handoff/hagetmau_ecu.spef

# as sign-off reads the mode, so that the port budgets take their reference
# registers from the routed tree at this corner
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc

write_sdc -no_timestamp $handoff/hagetmau_ecu_$mode.sdc
