source flow/setup.tcl
load_design $build/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set primary_vt [lindex $::env(VT_LIST) 0]

# Each DFFHQN becomes the SDFH of the same drive and threshold voltage, except
# the first stage of a synchronizer. The scan inputs stay open until the
# chains are stitched by location after global placement.
set first_stages {}
set in [open $build/sync_first_stage.txt]
while {[gets $in name] >= 0} {
  if {$name ne ""} {
    dict set first_stages $name 1
  }
}
close $in

set scan_enable [$block findNet scan_en]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $first_stages [string map {\\ {}} $name]]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
if {$kept != [dict size $first_stages]} {
  error "found $kept of [dict size $first_stages] synchronizer first stages"
}
puts "scan: $swapped flip-flops swapped, $kept synchronizer first stages kept"
global_connect

# Case analysis holds different nets constant in each mode, and a constant net
# is not repaired, so electrical repair runs in every mode. Timing repair runs
# in the placement mode last.
source flow/modes.tcl
proc read_mode {mode} {
  sta::clear_sta
  read_constraints $mode
  estimate_parasitics -placement
}
set place_mode $::env(PLACE_MODE)
set other_modes [lsearch -all -inline -not -exact $::env(MODES) $place_mode]

read_constraints $place_mode
buffer_ports

# buffer_ports leaves out the inputs that case analysis holds
foreach name {scan_en test_mode} {
  set pin [[$block findBTerm $name] getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_$primary_vt -net $name \
    -location [list [ord::dbu_to_microns [$pin xMin]] [ord::dbu_to_microns [$pin yMin]]] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
}
# The registers that take pad_key_id, and the key-loaded flags that it
# selects, are held by the AES ports in the south-west corner, under the low
# key SRAM, while global placement places the rest around them. Placed by
# their other loads, they sat 140 to 180 um east of the ports, and the port
# path to u_ingress.open_loaded, with 400 ps left after its budget, spent
# 210 ps in a buffer chain across the die (787d812's clean run, after the
# tree). An inclusive region for them stopped global placement (GPL-0301).
set pad_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern {u_ingress.open_loaded* u_ingress.open_pending* u_ingress.open_key* u_keys.loaded*} {
    if {[string match $pattern $name]} {
      lappend pad_registers $inst
    }
  }
}
if {[llength $pad_registers] != 72} {
  error "pad registers: found [llength $pad_registers] of 72"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach inst $pad_registers {
  set column [expr {$index % 12}]
  set row [expr {$index / 12}]
  $inst setLocation [expr {[um 3] + $column * [um 3]}] [expr {[um 1.08] + (2 * $row + 1) * $row_height}]
  $inst setPlacementStatus LOCKED
  incr index
}

global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
foreach inst $pad_registers {
  $inst setPlacementStatus PLACED
}

source flow/scan_chains.tcl
repair_tie_fanout -separation 2 [get_lib_pins TIELOx1_ASAP7_75t_$primary_vt/L]
repair_tie_fanout -separation 2 [get_lib_pins TIEHIx1_ASAP7_75t_$primary_vt/H]
estimate_parasitics -placement
repair_design
foreach mode $other_modes {
  read_mode $mode
  repair_design
}
detailed_placement

# Setup is repaired to what the tree costs: 19.3 ps on average over the
# fourth clean run's 200 worst endpoints (runs/stage_table.rst).
set setup_margin 20.0
foreach mode [list {*}$other_modes $place_mode] {
  read_mode $mode
  if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    detailed_placement
  }
}
optimize_mirroring
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build/4_place.odb
write_verilog -remove_cells {TAPCELL*} $build/4_place.v
