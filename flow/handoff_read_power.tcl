set handoff $::env(HANDOFF)
set lef $::env(FLOW_HOME)/platforms/asap7/lef

# cells without Liberty, which this session does not read (ORD-2011)
suppress_message ORD 2011

read_lef $lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram7_128x64} {
  read_lef $lef/$macro.lef
}
read_verilog $handoff/hagetmau_ecu_power.v
link_design hagetmau_ecu

# power pins of every instance on VDD, ground pins on VSS
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend open [$iterm getName]
      }
    }
  }
}

set in [open $handoff/work/instances.txt]
set counts [read $in]
close $in
set instances [llength [$block getInsts]]
puts "$instances instances ([dict get $counts instances] in the database), [llength $open] supply pins off VDD and VSS"
if {$instances != [dict get $counts instances] || [llength $open]} {
  error "handoff: the netlist with supplies does not match the database ([lrange $open 0 4])"
}
