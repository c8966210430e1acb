source flow/setup.tcl
load_design $::env(EXTRACT_IN)

# The extracted view drops the router's patches from the database, so this
# session writes the parasitics only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_OUT)
