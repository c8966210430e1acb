source flow/setup.tcl
load_design $build/4_place.odb
set block [ord::get_db_block]
set mode $::env(MODE)
set problems 0

# constraints that match nothing
source flow/modes.tcl
utl::teeFileBegin $reports/sdc_$mode.log
read_constraints $mode
utl::teeFileEnd

# with the test inputs left free in shift, they need a start for check_setup;
# their hold is not judged here
if {$mode eq "shift"} {
  set test_inputs [get_ports {scan_en test_mode}]
  set_input_delay 0 -clock core_clk $test_inputs
  set_false_path -hold -from $test_inputs
}
set in [open $reports/sdc_$mode.log]
set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no valid objects|no objects).*$} [read $in]]
close $in

# 5% on cells and nets, 10% on the macros, whose Liberty is typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells
estimate_parasitics -placement

utl::teeFileBegin $reports/check_setup_$mode.txt
check_setup -verbose
utl::teeFileEnd
set in [open $reports/check_setup_$mode.txt]
set setup_lines [regexp -all -inline -line {^\S.*$} [read $in]]
close $in

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/paths_$mode.txt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set worst [lrange [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] 0 19]

# threshold voltage share, taps and endcaps left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}

set out [open $reports/timing_$mode.txt w]
puts $out [format "%-6s WNS %8.1f ps  TNS %10.1f ps  SLVT %5.1f%% of %d cells  utilization %.1f%%" \
  $mode $wns $tns [expr {100.0 * $slvt / $cells}] $cells [utilization]]
foreach path $worst {
  puts $out [format "  %8.1f ps  %s" [get_property $path slack] [get_full_name [$path pin]]]
}
if {$slvt > 0.25 * $cells} {
  puts $out "SLVT share above 25% of cells"
  incr problems
}
foreach line $unmatched {
  puts $out "unmatched constraint: [string trim $line]"
  incr problems
}
foreach line $setup_lines {
  puts $out "check_setup: $line"
  incr problems
}
close $out

if {$problems > 0} {
  puts "$mode: $problems problems, see $reports/timing_$mode.txt"
  exit 1
}
