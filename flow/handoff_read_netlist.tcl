source flow/handoff_libraries.tcl
set mode $::env(MODE)

read_verilog $handoff/hagetmau_ecu.v
link_design hagetmau_ecu
read_spef $handoff/hagetmau_ecu.spef

# Clock-tree dummy loads (clkload*) drive no net, and are listed as
# unannotated drivers all the same, so only drivers with a net count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "handoff: no annotation summary to read"
}
set floating 0
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line - name]} {
    if {[[get_pins $name] net] ne "NULL"} {
      lappend unannotated $name
    } else {
      incr floating
    }
  }
}
puts "[llength [get_nets *]] nets, $floating drivers without a net"
if {[llength $unannotated]} {
  error "handoff: the SPEF leaves [llength $unannotated] driven nets unannotated ([lrange $unannotated 0 4])"
}
puts "every driven net is annotated"

read_sdc $handoff/hagetmau_ecu_$mode.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# the netlist's ports against the database's
set ports [lmap port [get_ports *] {list [get_full_name $port] [get_property $port direction]}]
set in [open $handoff/work/ports.txt]
set expected [split [string trim [read $in]] \n]
close $in
if {[lsort $ports] ne [lsort $expected]} {
  error "handoff: the netlist's [llength $ports] ports differ from the database's [llength $expected]"
}
puts "[llength $ports] ports, as in the database"
