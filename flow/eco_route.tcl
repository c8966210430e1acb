source flow/setup.tcl
load_design $build/5_3_eco_repaired.odb
set block [ord::get_db_block]
set_thread_count $::env(ROUTE_THREADS)
source flow/eco_repair.tcl
source flow/keepout.tcl

# The router can stop with DRT-1231, a pin without an access point, on a net
# that the repair did not touch (run F7: store and log flip-flops, one or two
# at a time, 10 to 17 minutes into each try). Such a pin's net then loses its
# wires too, the database is written again, and the session ends with code 3
# for make to start the router afresh. Run F7 ran the router again in the same
# session instead, and it carried the failed tries' markers along: 1,360 that
# no later pass could remove.
# tee runs its command without substituting variables in it, so the
# command is built as a list (run F7 lost a finished routing when the router
# was given the literal path "$reports/5_3_eco_drc.rpt")
# ECO_END_ITER ends the router after that pass: run F7's ECO router reached
# its last marker in its fifth pass and then ran 26 more without a change.
# with nothing left unrouted the router has no work, and a pass over the
# whole die would cost twenty minutes
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route"
if {$unrouted == 0} {
  remove_keepout_strips
  write_db $build/5_3_eco.odb
  exit 0
}

set route_cmd [list detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_END_ITER)]
set failed [catch {tee -variable drt_log $route_cmd} err]
if {!$failed} {
  remove_keepout_strips
  write_db $build/5_3_eco.odb
  exit 0
}
set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $drt_log]
if {$pins eq {}} {
  error "eco: detailed routing failed: $err"
}
foreach {line pin} $pins {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name for the pin of DRT-1231"
  }
  set net [[$inst findITerm $term_name] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: $pin has no access point; its net [$net getName] is routed again"
}
write_db $build/5_3_eco_repaired.odb
exit 3
