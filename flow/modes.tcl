# OpenSTA passes no clock edge through an ICG whose test input is held at 1,
# so in shift the registers behind the syndrome store's clock gates would go
# untimed and their scan paths unrepaired. The flow lets scan_en and
# test_mode switch in that mode instead, which times the shift paths and the
# capture paths together. Sign-off reads the mode's SDC as written.
proc read_constraints {mode} {
  read_sdc $::env(SDC_DIR)/$mode.sdc
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
  }
  # The flow's own fanout limit, which repair_design meets by buffering.
  # Both estimates time the wire to a single load of a large net short: on
  # the fourth clean run's worst paths, the global route read the wires of
  # 22- to 103-load nets 19 to 39 ps faster than the routed extraction, with
  # their totals within 15% (runs/rc_fit.rst).
  set_max_fanout 16 [current_design]
}
