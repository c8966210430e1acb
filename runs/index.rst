Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Up to P3, timing is the worst setup slack at the SS corner with placement parasitics, before the clock tree, with the derates and uncertainty of the constraints.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - S1, eight engines
     - synthesis
     -
     -
     -
     -
     -
     - 61,214 cells flat
     - specification, section on the trial-engine count
   * - S2, four engines
     - synthesis
     -
     -
     -
     -
     -
     - 59,576 cells flat; 64,232 in the flow's synthesis, units kept
     - specification, section on the trial-engine count; :doc:`first_placement`
   * - P1, eight engines, 204 x 170 um
     - placement
     - func -11.4, shift 753.2, bist -238.7
     - func -11.4, bist -57,485
     - not run
     - not run
     - not run
     - 85,554 cells, 53.6%
     - :doc:`first_placement`
   * - P2, four engines, 197 x 165 um, repair in func only
     - placement
     - func -16.6, shift 765.7, bist -41.9
     - func -16.6, bist -2,309
     - not run
     - not run
     - not run
     - 69,709 cells, 53.7%
     - :doc:`first_placement`
   * - P3, four engines, 197 x 165 um, repair in every mode
     - placement
     - func -0.6, shift 753.7, bist -0.6
     - func -0.6, bist -0.6
     - not run
     - not run
     - not run
     - 69,674 cells, 53.8%
     - :doc:`first_placement`

   * - F1, four engines, 204 x 165 um, placement
     - placement, chains stitched
     - func 2.5, shift 606.5, bist 2.5
     - 0
     - not run
     - not run
     - not run
     - 69,779 cells, 52.2%
     - :doc:`first_full_pass`
   * - F1, clock tree and repair in every mode
     - clock tree
     - func -4.9
     - func -4.9
     - +5.0 (shift +4.7)
     - not run
     - not run
     - 18,494 um2, 88,651 cells
     - :doc:`first_full_pass`
   * - F1, global route and repair
     - global route
     - func -22.4
     - func -112.6
     - -11.8
     - 0
     - not run
     - 18,528 um2
     - :doc:`first_full_pass`
   * - F1, detailed route
     - first pass of detailed routing, stopped at 20% of the second
     - not extracted
     -
     -
     - 0
     - 27,089 router markers
     - 0
     - :doc:`first_full_pass`
   * - F2, chains in tree order, delay cells for hold, clock tree and repair
     - clock tree
     - func -5.9
     - func -5.9
     - +5.1
     - not run
     - not run
     - 17,427 um2
     - :doc:`second_full_pass`
   * - F2, global route and repair
     - global route; detailed routing stopped 40% into its first pass
     - func -25.7
     - func -119.0
     - -36.6
     - 0
     - 7,301 markers at 40% of the first pass
     - 17,437 um2
     - :doc:`second_full_pass`
   * - F3, repair at the tree's clock wire estimate
     - clock tree
     - func -1.8
     - func -1.8
     - +5.0
     - not run
     - not run
     - 17,354 um2, 77,714 instances with taps, 1,294 delay cells
     - :doc:`second_full_pass`
   * - F3, global route, repair, every net routed again
     - global route
     - func -90.2
     - func -1,437
     - -99.4
     - 0
     - not run
     - 17,359 um2
     - :doc:`second_full_pass`
   * - F3, detailed route, two passes (``ROUTE_END_ITER=1``), fill, final views, GDS
     - GDS
     - not extracted
     -
     -
     - 0
     - 29,648 router markers after the first pass, 5,327 after the second
     - 53.8% (layout check), 72,759 cells
     - :doc:`second_full_pass`
   * - F3, whole sign-off run (``signoff run --record``)
     - sign-off: FAIL (routing, drc, lvs, slack, clocks, electrical), sdc open, 21 checks passed
     - setup -68.7 (SS)
     - 1.301 ns over 58 endpoints
     - -76.6 (FF)
     - 0
     - routing 32 rule items, drc 413 markers in 72 windows, lvs 140 shorts
     - cell area 11,868 um2, 735,150 um of wire, 45.05 mW
     - :doc:`second_full_pass`
   * - F5, clock gates split by place (576 ICGx8DC), clock tree and repair in every mode
     - clock tree
     - func -14.6
     - func -14.6
     - +5.0
     - not run
     - not run
     - 17,477 um2, densest 10 um bin 69% (F3: 86%)
     - :doc:`third_full_pass`
   * - F5, global route with up to three repair rounds, no full re-route
     - global route
     - func +1.9
     - 0
     - +5.3
     - 0 (one extra round)
     - not run
     - 17,490 um2, 841,304 um, no detoured net
     - :doc:`third_full_pass`
   * - F5, detailed route, four passes (``ROUTE_END_ITER=3``, ten threads), fill, final views, GDS
     - GDS
     - not extracted
     -
     -
     - 0
     - 24,281 markers after the first pass, 3,822, 2,435, then 174 after the fourth; 85 minutes in all
     - 54.2% (layout check), 72,499 cells
     - :doc:`third_full_pass`
   * - F5, whole sign-off run (``make signoff``)
     - sign-off: FAIL (electrical, record), open on routing, drc, lvs, slack, clocks and sdc, 21 checks passed
     - setup -36.7 (SS)
     - 0.430 ns over 29 endpoints
     - -1.7 (FF)
     - 0
     - routing 14 rule items, drc 5 markers in 3 rules, lvs 7 shorts
     - cell area 11,999 um2, 704,430 um of wire, 47.61 mW
     - :doc:`third_full_pass`
   * - F6, clock gates in groups of 8 within 45 um (1,112 ICGx5), clock tree, repair, global route
     - global route; detailed routing killed at 60% of its first pass
     - func +0.1
     - 0
     - +5.0
     - 0
     - not run
     - 17,491 um2, 838,187 um, no clock pin above 60 ps at TT
     - :doc:`third_full_pass`
   * - F10 (scratch), F6's tree, electrical repair at global route with the test enables switching
     - global route
     - func +0.3
     - 0
     - +5.2
     - 0
     - not run
     - no SE pin above 320 ps in shift
     - :doc:`third_full_pass`
   * - F7, F6's tree, global route with repair to a 15 ps setup margin
     - global route
     - func +15.1
     - 0
     - +5.1
     - 0
     - not run
     - 17,502 um2, no clock pin above 60 ps at TT, no SE pin above 320 ps
     - :doc:`fourth_full_pass`
   * - F7, detailed route (``ROUTE_END_ITER=20``, ten threads), fill, final views, GDS
     - GDS
     - not extracted
     -
     -
     - 0
     - 23,987 markers after the first pass, 3,596, 2,763, 146, 8, then 1 from the sixth to the twenty-first; 90 minutes
     - 54.3% (layout check), 73,323 cells
     - :doc:`fourth_full_pass`
   * - F7, ECO round, three tries on the routed database
     - stopped (DRT-1231, RSZ-0074, then 1,360 markers carried by the router)
     - own extraction -26.95, +10.1 after sizing
     -
     - -4.74, +5.1 after 11 delay cells
     -
     - no database written
     -
     - :doc:`fourth_full_pass`
   * - F7, whole sign-off run on the routed database without the ECO round (``make signoff``)
     - sign-off: FAIL (routing, drc, lvs, clocks, record), open on slack, electrical and sdc, 21 checks passed
     - setup -27.0 (SS)
     - 0.259 ns over 25 endpoints
     - -14.5 (FF)
     - 0
     - routing 1 marker, drc 0, lvs 0 (drc, lvs and clocks fail only on pending rows that nothing fails under)
     - cell area 12,010 um2, 701,155 um of wire, 48.18 mW
     - :doc:`fourth_full_pass`
   * - F7, ECO round on the routed database: slew, setup by sizing, hold, port hold against sign-off's launch (commit e57962a)
     - ECO database, routed in three router sessions (two stopped on DRT-1231)
     - own extraction -26.95, +9.7 after the round
     -
     - -4.74, +5.1 after 11 delay cells and 50 on port paths
     - 0
     - 17,511 markers after the first pass of the third session, 1,478, 832, 51, 4, 4, then 1 from the seventh to the thirteenth; 2.4 hours in all
     - 135 cells new or resized, 5,104 nets routed again
     - :doc:`fourth_full_pass`
   * - F7 after its ECO round, whole sign-off run (``make signoff FINAL_FROM=5_3_eco ROUTE_END_ITER=20``)
     - sign-off: FAIL (slack and record), open on routing, electrical and sdc, 24 checks passed
     - setup +14.5 (SS)
     - 0
     - +0.9 (FF, shift)
     - 0
     - routing 1 marker, drc 0, lvs 0; slack failed only on its two pending rows, which nothing failed under
     - cell area 12,022 um2, 701,092 um of wire, 48.18 mW
     - :doc:`fourth_full_pass`
   * - F7, second ECO round: slow loads split on the routed wires before ``repair_design``, M3 strips beside the keep-out while routing (commit a686670)
     - ECO database, routed in four router sessions (three stopped on DRT-1231)
     - own extraction -26.95, +9.7 after the round
     -
     - -4.74, +5.1 after 11 delay cells and 50 on port paths
     - 0
     - 15,045 markers after the first pass of the fourth session, 1,250, 610, 8, 5, 5, then none after the seventh; 2.9 hours in all
     - 135 cells new or resized, 5,172 nets routed again
     - :doc:`fourth_full_pass`
   * - F7 after its second ECO round, whole sign-off run (``make signoff``)
     - sign-off: FAIL (routing, only on its pending row), open on electrical and sdc, 26 checks passed
     - setup +13.3 (SS)
     - 0
     - +0.4 (FF, shift)
     - 0
     - routing, drc and lvs clean; electrical 8 to 18 test-enable pins up to 0.3262 ns on one net
     - cell area 12,021 um2, 701,175 um of wire, 48.18 mW
     - :doc:`fourth_full_pass`
   * - F8, test-enable trees by place before the clock tree, hold in every mode, strips in the main routing (commit 9b89454)
     - routed database, no marker after the seventh pass
     - global route -2.5 (port paths, RSZ-0062)
     - -3.3
     - +5.2 at global route
     - 0
     - 22,832 markers after the first pass, then 3,485, 2,430, 84, 6, 6 and none; 5,667 s
     - 17,560 um2 at global route, 1,427 tree buffers
     - :doc:`fifth_full_pass`
   * - F8, ECO round on changed nets only, port hold weighed as sign-off reads it (commit 37a3435)
     - ECO database, routed in two router sessions (one stopped on DRT-1231)
     - own extraction -21.0, -11.2 after the round on port paths
     -
     - +0.84, +5.07 after 12 delay cells and 79 on port paths
     - 0
     - 1,907 markers after the first pass of the second session, 106, 49, 2, 2, then none after the sixth; 3,464 s
     - 190 cells new or resized, 381 nets routed again
     - :doc:`fifth_full_pass`
   * - F8, whole sign-off run (``make signoff``)
     - sign-off: FAIL only on the electrical pending row, which nothing failed under; 28 checks passed
     - setup +8.4 (SS)
     - 0
     - +5.1 (FF, every mode)
     - 0
     - routing, drc and lvs clean; no slew or capacitance miss
     - cell area 12,078 um2, 707,919 um of wire, 48.24 mW
     - :doc:`fifth_full_pass`
   * - F8, second whole sign-off run with the pending row removed and ``--record``
     - sign-off: PASS, 28 checks passed; ``runs/signoff.csv`` renewed
     - setup +8.4 (SS)
     - 0
     - +5.1 (FF, every mode)
     - 0
     - as the first run
     - as the first run
     - :doc:`fifth_full_pass`
   * - release 1.0, one ``make signoff`` from a clean checkout (commit 905c0dc): port hold cells where setup allows, ECO setup to 16 ps
     - routed database, no marker after the seventh pass
     - global route -2.5 (port paths, RSZ-0062)
     -
     - +5.2 at global route
     - 0
     - 23,026 markers after the first pass, then 3,513, 2,352, 114, 1, 1 and none; 6,073 s
     - same synthesis and placement as F1, byte for byte
     - :doc:`release_1_0`
   * - release 1.0, ECO round
     - ECO database, routed in two router sessions (one stopped on DRT-1231)
     - own extraction -21.1, after the round 14.6 as sign-off reads it (port path)
     -
     - -0.76, +5.24 after 9 delay cells and 70 on port paths (48 ahead of the endpoint)
     - 0
     - 2,411 markers after the first pass of the second session, 214, 99, 9, 1, then none after the sixth; 4,531 s
     - 197 cells new or resized, 410 nets routed again
     - :doc:`release_1_0`
   * - release 1.0, whole sign-off run (``make signoff``)
     - sign-off: FAIL on slack only (one endpoint); 28 checks passed, the record among them
     - setup -1.4 (SS, ``u_trial.select_residual[20]``)
     - 0
     - +5.0 (FF, every mode)
     - 0
     - routing, drc and lvs clean; no slew or capacitance miss
     - cell area 12,078 um2, 707,897 um of wire, 48.23 mW
     - :doc:`release_1_0`
   * - second clean run, one ``make signoff`` from a clean checkout (commit ca881b4): the ECO round's threshold-voltage swaps meant to keep their wires
     - routed database, no marker after the seventh pass
     - global route -2.5 (port paths, RSZ-0062)
     -
     - +5.2 at global route
     - 0
     - as the release run's, pass for pass; 5,539 s
     - same synthesis, placement and routing as the release run
     - :doc:`second_clean_run`
   * - second clean run, ECO round
     - ECO database, routed in two router sessions (one stopped on DRT-1231, on the release run's pin)
     - own extraction -21.1, after the round 14.6 as sign-off reads it (port path)
     -
     - -0.76, +5.24 after 9 delay cells and 70 on port paths
     - 0
     - 2,461 markers after the first pass of the second session, 214, 95, 1, 1, then none; 3,988 s
     - 132 cells new or resized; 255 nets by the round's count, 448 to route, as the swapped cells' wires went at the incremental global route's end
     - :doc:`second_clean_run`
   * - second clean run, whole sign-off run (``make signoff``)
     - sign-off: FAIL on slack only (two endpoints); 28 checks passed, the record among them
     - setup -5.5 (SS, clock gate of ``u_store.gen_row[55]``, behind two BUFx2 that the round chose for no wire)
     - -5.7
     - +5.0 (FF, every mode)
     - 0
     - routing, drc and lvs clean; no slew or capacitance miss
     - cell area 12,078 um2, 707,905 um of wire, 48.23 mW
     - :doc:`second_clean_run`

   * - third clean run, one ``make signoff`` from a clean checkout (commit 90e24c8): the ECO round's changed nets at their estimate, every other wire held
     - routed database, no marker after the seventh pass
     - global route -2.5 (port paths, RSZ-0062)
     -
     - +5.2 at global route
     - 0
     - as the release run's, pass for pass; 5,972 s
     - same synthesis, placement and routing as the release run
     - :doc:`third_clean_run`
   * - third clean run, ECO round
     - ECO database, routed in two router sessions (one stopped on DRT-1231, on the release run's pin)
     - own extraction -21.1, after the round 2.4 as sign-off reads it (port path), 16.5 on the first register path
     -
     - -0.76, +5.24 after 9 delay cells and 66 on port paths
     - 0
     - 1,650 markers after the first pass of the second session, 117, 54, then none; 3,838 s
     - 119 cells new or resized; 231 nets routed again (232 in the second session), 76,410 wires held
     - :doc:`third_clean_run`
   * - third clean run, whole sign-off run (``make signoff``)
     - sign-off: FAIL on slack only (five endpoints); 28 checks passed, the record among them
     - setup -7.6 (SS, ``u_trial.select_residual[33]``, behind a cell that the round swapped in threshold voltage and timed at the estimate of its input net)
     - -27.0
     - +5.2 (FF, every mode)
     - 0
     - routing, drc and lvs clean; no slew or capacitance miss
     - cell area 12,083 um2, 707,910 um of wire, 48.23 mW
     - :doc:`third_clean_run`
   * - fourth clean run, one ``make signoff`` from a clean checkout (commit 9634545): the ECO round's kept wires read at the routed extraction after each setup repair
     - routed database, no marker after the seventh pass
     - global route -2.5 (port paths, RSZ-0062)
     -
     - +5.2 at global route
     - 0
     - as the release run's, pass for pass; 4,620 s
     - same synthesis, placement and routing as the release run
     - :doc:`fourth_clean_run`
   * - fourth clean run, ECO round
     - ECO database, routed in two router sessions (one stopped on DRT-1231, on the release run's pin)
     - own extraction -21.1, routed view -7.7, after the round 10.4 as sign-off reads it (port path), 16.0 on the first register path
     -
     - -0.76, +5.24 after 9 delay cells and 65 on port paths
     - 0
     - 1,933 markers after the first pass of the second session, 158, 63, 2, 2, then none; 3,590 s
     - 124 cells new or resized; 251 nets routed again (252 in the second session), 76,389 wires held
     - :doc:`fourth_clean_run`
   * - fourth clean run, whole sign-off run (``make signoff``)
     - sign-off: FAIL on slack only (five endpoints); 28 checks passed, the record among them
     - setup -5.2 (SS, ``u_trial.select_syndrome[3]``, behind a 27-load net whose wire the round took when it resized one of its loads)
     - -7.7
     - +5.2 (FF, every mode)
     - 0
     - routing, drc and lvs clean; no slew or capacitance miss
     - cell area 12,084 um2, 707,904 um of wire, 48.23 mW
     - :doc:`fourth_clean_run`
   * - fifth clean run, one ``make signoff`` from a clean checkout (commit 787d812): the split read, the fanout limit, the fitted placement estimate, margins at every stage and the route gate
     - global route; stopped at the route gate, whose margins the sub-make passed empty
     - after the tree -47.8 (port path), global route register paths +30.57, port paths -10.71 (the gate's script run by hand)
     - after the tree -47.8
     - +5.0 at global route
     - 0
     - not routed
     - 17,662 um2 design area at global route, 54%
     - :doc:`fifth_clean_run`
   * - sixth clean run, one ``make signoff`` from a clean checkout (commit ac6a7ed): the fifth run's flow with the route gate's margins passed
     - ECO round; stopped in its rerouting when the session ended
     - routed -17.07 (port path ``pad_key_id`` to ``u_ingress.open_loaded``); register paths +41.8 and better in the ECO round's routed view
     - 
     - +5.10 after the ECO round's repair
     - 0
     - 1 marker after detailed routing
     - 720,812 um of wire
     - :doc:`sixth_clean_run`
   * - probe of commit f6651c8's placement, from the same synthesis
     - global route
     - after the tree +19.54, global route register paths +31.42, port paths +30.14 (func and bist)
     - 0 at global route
     - +5.1 at global route
     - 0
     - not routed
     - 17,599 um2 design area at global route, 54%
     - commit f6651c8
   * - seventh clean run, one ``make signoff`` from a clean checkout (commit 2e45c52): f6651c8's placement of the ``pad_key_id`` registers by their ports
     - sign-off started; its outputs lost with the build folder when the session ended
     - global route register paths +31.42, port paths +30.14; routed before the ECO round +41.96 (func at SS, the flow's readings)
     - 
     - +5.06 after the ECO round's repair
     - 0
     - 1 marker after detailed routing
     - 725,145 um of wire after the ECO round
     - :doc:`seventh_clean_run`
   * - eighth clean run, one ``make signoff`` from a clean checkout (commit c18241c): the seventh run's flow with the route gate's port margin at 20 ps
     - sign-off; SIGNOFF FAIL on slack (hold at FF) and record
     - +41.93 at SS (func and bist)
     - 0
     - -0.13 at FF on one endpoint, every mode; +5.85 at SS
     - 0
     - routing, drc and lvs clean
     - cell area 12,121 um2, 725,145 um of wire, 47.80 mW
     - :doc:`eighth_clean_run`
   * - release 1.1, ``make signoff`` of commit fb1bc6e on the eighth clean run's build folder: the hold check after the ECO round, final views, GDS and sign-off
     - sign-off; SIGNOFF PASS
     - +41.93 at SS (func and bist)
     - 0
     - +4.39 at FF, every mode
     - 0
     - routing, drc and lvs clean
     - cell area 12,121 um2, 725,145 um of wire, 47.80 mW
     - :doc:`release_1_1`
   * - release 1.1's sign-off run again, without ``--record``, on the same database (commit 1021aa5, with the renewed ``runs/signoff.csv``)
     - sign-off; SIGNOFF PASS, record compared (20 of 20 items)
     - +41.93 at SS (func and bist)
     - 0
     - +4.39 at FF, every mode
     - 0
     - routing, drc and lvs clean
     - as release 1.1
     - :doc:`release_1_1`
   * - ninth clean run, one ``make signoff`` from a clean checkout (commit 850e22f, the flow of commit fb1bc6e), then ``make handoff``
     - sign-off; SIGNOFF PASS, record compared (20 of 20 items)
     - +41.93 at SS (func and bist)
     - 0
     - +4.39 at FF, every mode
     - 0
     - routing, drc and lvs clean
     - cell area 12,121 um2, 725,145 um of wire, 47.80 mW; every checkpoint the same file as release 1.1's
     - :doc:`ninth_clean_run`

From F1 on, slack after the clock tree is with propagated clocks at the SS and FF corners together, setup from SS and hold from FF, with the port budgets against the registers' mean arrival.

P3 was repeated by ``make ci`` in a fresh clone with an empty build folder, at four threads for the flow and eight jobs for the sign-off command, in 36 minutes: the same placed slack, cell count and utilization, the floorplan check passing, and the early sign-off run open only on the six sdc items in ``signoff/pending``.

F1's placement was repeated by ``.ci/run`` in a fresh clone with an empty build folder and an empty HOME: the same cell count, utilization and slack in all three modes, the layout check passing, and the early sign-off run open only on the sdc items in ``signoff/pending``.
