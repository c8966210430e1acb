set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set handoff $::env(HANDOFF)
set corner $::env(CORNER)

# the kit's timing groups on output pins (STA-1212), as the platform hides them
suppress_msg 1212

# cells of one corner (SS, TT or FF), read first so that the session and the
# timing model take their units (ps, fF). The macros have a typical view only,
# which stands for every corner.
set nldm $platform/lib/NLDM
foreach vt $::env(VT_LIST) {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram7_128x64} {
  read_liberty $build/lib/$macro.lib
}
