source flow/handoff_libraries.tcl
set_thread_count $::env(THREADS)

read_db $build/6_final.odb
read_spef $handoff/hagetmau_ecu.spef
read_sdc $handoff/work/func_model.sdc

# slack as the model sees it, without the driving cells
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name hagetmau_ecu_$corner -cell_name hagetmau_ecu \
  $handoff/hagetmau_ecu_$corner.lib

# The block's supplies come out as signal inputs of the model. They are
# written again as its supply pins, as the abstract has them.
set lib $handoff/hagetmau_ecu_$corner.lib
set in [open $lib]
set text [read $in]
close $in
if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+);} $text - indent voltage]} {
  error "handoff: $lib has no nominal voltage"
}
set supplies "\n${indent}voltage_map (VDD, $voltage);\n${indent}voltage_map (VSS, 0.0);"
regsub {\n\s*nom_voltage\s*:[^\n]*} $text "&$supplies" text
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pin [format {(\n\s*)pin\("%s"\) \{[^\}]*\}} $net]
  set supply [format {\1pg_pin("%s") {\1  voltage_name : %s;\1  pg_type : %s;\1}} $net $net $type]
  if {![regsub $pin $text $supply text]} {
    error "handoff: $lib has no pin $net"
  }
}
set out [open $lib w]
puts -nonewline $out $text
close $out
