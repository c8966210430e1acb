Fourth full pass
================

Run F7 takes the two changes that followed F5 (:doc:`third_full_pass`) through detailed routing, the ECO round and the whole sign-off run: clock gates split into groups of at most 8 flip-flops within 45 um as ICGx5, and electrical repair at global route with ``scan_en`` and ``test_mode`` switching. It starts from F1's placement, as F3 and F5 did, and ran in ``build/flow``.

What changed after F5
---------------------

* Groups of at most 8 flip-flops within 45 um, as ICGx5, and electrical repair at global route with the test enables switching: see :doc:`third_full_pass`, section "After F5".
* Global route repairs setup to a margin of 15 ps (``flow/grt.tcl``). In F5 the worst path, ``u_trial.finish_valid`` to ``u_trial.select_residual``, read +1.9 ps at global route and -36.7 ps at sign-off.
* The ECO round (``flow/eco.tcl``) ran for the first time. It repairs setup to a margin of 10 ps by sizing, threshold voltage and pin swaps only, and hold to 5 ps with delay cells; the new cells join the supplies before routing; and where the router stops because a pin has no access point (DRT-1231), that pin's net loses its wires too and the router runs again.
* Detailed routing may run up to 21 passes (``ROUTE_END_ITER=20``).

Clock tree and global route
---------------------------

The tree stage is F6's: its scripts are unchanged since F6, and it ran in ``build/flow`` from the same placement at four threads, with the same result (1,112 gates, first global route 838,187 um as in F6). It ended at -21.4 ps setup and +5.1 ps hold after the four repair sessions, 17,489 um2.

Global route found no overflow (M2 49.4%, M3 50.5%, M4 35.6% of the resources). Its three repair rounds read::

   global route repair round 0: worst setup slack -56.5 ps, worst hold slack 2.0 ps
   global route repair round 1: worst setup slack -9.3 ps, worst hold slack 3.8 ps
   global route repair round 2: worst setup slack 13.0 ps, worst hold slack 5.0 ps

and the stage ended at +15.1 ps setup and +5.1 ps hold, 17,502 um2, in 545 seconds. The scratch OpenSTA sessions of :doc:`third_full_pass` read this database at global-route parasitics: no clock pin above 60 ps at the typical corner (worst 47.3 ps of 15,470, on ``u_keys.hold_data``; gate outputs at most 36.8 ps), and no SE pin above 320 ps in shift at the slow corner (worst 290.5 ps of 1,112).

Detailed route
--------------

Detailed routing ran at ten threads from 18:30 to 20:00, 90 minutes with loading and pin access, at 30.9 GB at its peak. By pass::

   pass   minutes   markers after it    F5
   0       27.7       23,987           24,281
   1       27.0        3,596            3,822
   2       16.1        2,763            2,435
   3       10.2          146              174 (F5 ended here)
   4        1.5            8
   5-20    under 1         1

One marker stayed from pass 5 to the last: a metal spacing on M2 between a wire of ``net8502`` and the routing obstruction of the sensor keep-out, at x 116.987 to 117.000 um, y 36.018 to 36.036 um. The router's obstruction is not drawn in the layout.

ECO round
---------

Extraction of the routed database took 56 seconds. Against its own parasitics at the slow and fast corners in func, the routed design read -26.95 ps setup (75 endpoints, ``u_trial.select_syndrome``) and -4.74 ps hold (``u_ingress.beat_ecc[31]``). Three tries of the round ran:

* As first written (no setup margin, buffering allowed): 27 cells resized and 3 hold buffers, +2.1 ps setup and +3.4 ps hold; the router then stopped with DRT-1231 on ``u_store.gen_row[58].syndrome_row[1]`` (D), a flip-flop whose nets the repair had not touched.
* With the margins: repair stopped with RSZ-0074 (no tree from the global routes of ``net9447``) during buffering.
* With sizing only: 43 cells resized (17 up, 26 in threshold voltage), 3 pin swaps and 11 hold buffers, +10.1 ps setup and +5.1 ps hold; 41 cells new or resized, 110 nets rerouted. The router, run again in the same session each time, stopped with DRT-1231 three times, on ``u_store.gen_row[58].syndrome_row[1]`` (D), then ``u_store.gen_row[32].residual_row[52]`` and ``u_store.gen_row[4].residual_row[45]`` (D), then ``u_event_log.timestamp[19]`` (SE), 10 to 17 minutes into each try; each time those nets lost their wires and it ran again. The fourth try passed pin access, but it carried the failed tries' markers: 2,481 after its first pass, then 1,447, 1,391, 1,361 and 1,360 from the fifth pass on (660 of them shorts), unchanged through pass 54, when the run was stopped. No database was written.

The round was then rewritten (``flow/eco.tcl``, ``flow/eco_route.tcl``): the nets of every cell within 1 um of a changed cell lose their wires too (822 cells, 1,819 nets on F7), the repaired database is written, and the router runs in a session of its own, which make starts again, up to four times, when a pin has no access point. Its first run was killed by the kernel for memory at 20% of its first pass (28 GB), since the sign-off run below was sharing the machine; it was started again once that run had ended (see the end of this record).

Final database and GDS
----------------------

Fill, the final database, DEF and netlist were written from the routed database without the ECO round (``make signoff FINAL_FROM=5_2_route ROUTE_END_ITER=20``) in 25 seconds, and the GDS in 17. The routed picture was first of this database; it is now of the final database after the ECO round below.

Sign-off
--------

The whole sign-off run (``build/signoff/full``, eight jobs, 51 minutes from 22:29; the rewritten ECO round shared the machine until the kernel killed its router) read::

   SIGNOFF FAIL: 21 passed; failed: routing, drc, lvs, clocks, record; open: slack, electrical, sdc

   PASS  lock, placement, size, structure, design, grid, equiv, crossings (9 of 9), coverage,
         parasitics, corners, macros, bench, power, exceptions, constrained, gatesim (22 of 22,
         the BIST runs among them), ir, rtl, mutants, goals
   FAIL  lvs         nothing fails under the pending row of shorts                 (F5: 7 shorts)
   FAIL  clocks      nothing fails under the pending row of clock-pin slew; worst 47.4 ps
                                                                  (F5: 105.7 ps at 261 pins)
   FAIL  drc         nothing fails under the pending row of rules, on 72 of 357 windows
                                                                  (F5: 5 markers in 3 rules)
   FAIL  routing     one marker: M2 metal spacing, net8502 against the keep-out's routing
                     obstruction at (116.993, 36.027) um; nothing fails under the shorts row
                                                                  (F5: 14 rule items)
   OPEN  slack       setup -27.0 ps at SS in func and bist, 25 endpoints, u_trial.finish_valid
                     to u_trial.select_syndrome[40]                               (F5: -36.7)
                     hold -14.5 ps at FF, -9.9 at TT, -6.0 at SS, rd_ecc[31] to
                     u_ingress.beat_ecc[31], scan_in[1] to a store SI            (F5: -1.7)
   OPEN  electrical  slew: 79 to 104 pins over 0.32 ns, up to 0.37 ns at FF on the loads of
                     net9754 (one BUFx10), SE pins of split gates up to 0.348 ns at SS
                                                                  (F5: 0.51 ns, 142 pins)
   OPEN  sdc         the locked limits' rows, as before
   FAIL  record      timed endpoints 94,065 against 91,113 recorded (the split gates); the other
                     19 figures within 2%

Power 48.18 mW (F5: 47.61; clock 7.27 mW), worst static drop 1.29%, cell area 12,010 um2, 701,155 um of wire and 871,491 vias, utilization 53.3% by sign-off's count, clock skew 44.7 ps, clock latency 282 ps at SS. Four of the failures are pending rows that nothing fails under any more (lvs shorts, clock-pin slew, drc rules, routing shorts): they were removed from ``signoff/pending``, and the routing, slack and electrical rows carry F7's figures.

The setup miss is the one that the ECO round read at its own extraction (-26.95 ps, the same endpoint), so the flow's extraction and sign-off's agree on this path. The hold miss on ``rd_ecc[31]`` is 10 ps worse in sign-off than in the ECO session: sign-off launches the input from a register's clock arrival (167 ps at FF here) and the SDC from the registers' mean, so port paths keep less hold margin at sign-off than the flow sees. The slew on ``net9754`` comes from a repair buffer with 77 loads whose routed wire is longer than its global-route estimate; no repair ran after routing.

The project's own checks after the command passed: the layout check on the routed database (utilization 54.3% by the project's count, SLVT 373 of 73,323 cells, 75,373 nets routed, 16 chains traced), the scan shift simulation (16 chains, 14,352 flip-flops) and the reset simulation (8 outputs known from 70.25 ns after a 50 ns reset).

The rewritten ECO round
-----------------------

The rewritten round (``make eco ROUTE_END_ITER=20``) was started again at 23:29 on F7's routed database, alone on the machine. Repair read and reached the same figures as the third try above (-26.95 to +10.1 ps setup, -4.74 to +5.1 ps hold, 41 cells new or resized), and 822 neighbouring cells brought the rerouted nets to 1,819, in 202 seconds. The router then ran in three sessions: the first stopped with DRT-1231 on ``u_store.gen_row[32].residual_row[52]`` and ``u_store.gen_row[4].residual_row[45]`` (D) 15 minutes into its first pass, the second on ``u_event_log.timestamp[19]`` (SE), and the third, from 00:24, went from 10,172 markers after its first pass to 858, 463, 14 and then 1 from its fifth pass on (the passes of the fifth on under a minute each). ``u_store.gen_row[58].syndrome_row[1]``, which had stopped every try of the old form first, did not stop it. The router ended after its thirty-first pass with that one marker, at 01:48, and then stopped with ODB-0269: ``flow/eco_route.tcl`` handed it the literal path ``$reports/5_3_eco_drc.rpt`` for its markers, since ``tee`` runs its command without substituting variables, so no database was written and the ECO's routing was lost. The script now builds the command as a list; the round has not been run again. Each session spent about 4 minutes in pin access, which reported no pin without an access point (``#stdCellPinNoAp = 0``) before the router stopped on one.

The ECO round with slew and port-hold repair
--------------------------------------------

The round was given two more repairs before it ran again (``flow/eco_repair.tcl``), from what F7's sign-off run and the flow's own extraction read on the routed database. A session of the flow on F7's routed database and parasitics showed the same slew misses as sign-off (79 pins at SS, 104 at FF, up to 370 ps), and showed why the port paths' hold reads better in the flow: the register that the port budgets refer to, the one nearest the mean arrival at both corners together, is 11.6 ps after the fast corner's mean and 11.8 ps after the slow one's for ``core_clk`` (0.1 ps for ``ring_clk``), while sign-off, one corner a session, refers to the register at that corner's mean (its SDC names ``u_store.gen_row[30].residual_row[45]``, the one nearest the fast corner's mean). With a hold margin of 5 ps for every endpoint, 10 endpoints at FF were below it; with 15 ps, 1,417 were, so the margin is widened on the port paths alone. ``repair_design`` in that session, with the test enables held, repaired net9754's loads and left the test-enable pins, and with them switching it left the SE pins of the syndrome gates on one net (89 loads behind a BUFx24, 113 ps of wire delay) at 341 ps, which its own estimate did not see; those loads now go behind a buffer of their own.

The round ran (``make eco ROUTE_END_ITER=20``, commit e57962a) from 02:59 on F7's routed database, alone on the machine. In 401 seconds: ``repair_design`` inserted 43 buffers in 35 nets, and 28 loads of net14625 went behind a BUFx12f at their centroid; sizing took setup from -26.95 to +9.7 ps (43 cells resized, 17 up and 26 in threshold voltage, 3 pin swaps); ``repair_timing -hold`` inserted 11 delay cells; the port paths, held to 16.6 ps at FF and 16.8 at SS, took 50 delay cells (HB1xp67 to HB4xp67) at 50 endpoints, and 12 endpoints of ``u_keys.hold_data``, short of it by 0.4 to 5.2 ps, were left, since their setup slack (24 to 34 ps) would not take the least delay cell. Hold after the round: +5.1 ps. 135 cells were new or resized, and with 2,608 neighbours and the marker's net, 5,104 nets lost their wires.

The router ran in three sessions, 8,247 seconds in all. The first stopped with DRT-1231 on ``u_store.gen_row[32].residual_row[52]`` and ``u_store.gen_row[4].residual_row[45]`` (D) 30 minutes in, and the second on ``u_event_log.timestamp[19]`` (SE), the same pins as in the earlier run; those nets then lost their wires and make started the router again. The pins lie 4 to 9 um from the nearest changed cell, on nets of 58 to 65 pins (read from the repaired database). The third session went from 17,511 markers after its first pass to 1,478, 832, 51, 4, 4 and then 1 from the seventh pass to the thirteenth (``ECO_END_ITER=12``), and wrote ``5_3_eco.odb``. The one marker is the same M2 spacing between net8502 and the keep-out's routing obstruction, now at (116.987, 34.596) um: routing the net afresh did not remove it. The router peaked at 30.2 GB at ten threads.

Fill, the final database, DEF and netlist were written from the ECO database (``make signoff FINAL_FROM=5_3_eco ROUTE_END_ITER=20``) in 19 seconds, the GDS in 16, and the routed picture (``runs/routed.png``) is of this final database. The whole sign-off run (``build/signoff/full``, eight jobs, from 05:27, 53 minutes) read::

   SIGNOFF FAIL: 24 passed; failed: slack, record; open: routing, electrical, sdc

   PASS  lock, placement, size, structure, design, grid, equiv, crossings (9 of 9), lvs, macros,
         bench, coverage, power, parasitics, corners, ir, rtl, gatesim (22 of 22, the BIST runs
         among them), drc, mutants, exceptions, clocks, constrained, goals
   FAIL  slack       54 of 56: every mode and corner met; the two pending rows of setup and
                     hold had nothing under them            (before the ECO round: -27.0, -14.5)
                     setup +14.5 ps at SS in func and bist, +93.3 at TT, +124.9 at FF
                     hold +16.5 ps at SS, +9.5 at TT, +1.5 at FF in func, +0.9 at FF in shift
   OPEN  electrical  slew: 12 pins over 0.32 ns at SS, 11 at TT, 22 at FF, up to 0.3375 ns, the
                     SE pins of the residual store's split clock gates, a few of the syndrome
                     store's                               (before: 79 to 104 pins, up to 0.37 ns)
   OPEN  routing     the one M2 spacing marker of net8502 against the keep-out's obstruction,
                     now at (116.993, 34.605) um
   OPEN  sdc         the locked limits' rows, as before
   FAIL  record      setup slack (+0.0145 ns against -0.0367 recorded from F5) and the count of
                     timed endpoints (94,065 against 91,113); the other 18 figures within 2%

Power 48.18 mW (clock 7.27 mW, macros 18.32 mW), static drop VDD 1.09% and VSS 1.29%, cell area 12,022 um2, 701,092 um of wire and 871,759 vias, 73,428 cells placed, utilization 53.3% by sign-off's count, clock skew 45.1 ps, port skew 27.0 ps, clock latency 283 ps at SS, worst clock-pin slew 51.7 ps.

Setup met by 14.5 ps against the 10 ps that the round repaired to at its own extraction, and the port paths' hold met at every corner: the worst hold is +0.9 ps at FF in shift, where the round did not repair (it ran in func), and +1.5 ps in func, where the round's own extraction read +5.1 ps for every endpoint and 16.6 ps or more for the ports' but twelve. Sign-off confirms the 11.6 ps difference at the fast corner on the port paths: ``rd_ecc[31]`` no longer misses.

The slew misses left are test-enable pins that the round's ``repair_design`` had buffered by its own estimate of the new nets' wires, which the routed wires exceed (up to 0.3375 ns, where the 15% margin aimed at 0.272 ns); the split by location, which reads the extracted wires, ran after that repair and saw those nets at the estimate, so it moved only the syndrome gates' loads of net14625. Splitting by location before ``repair_design``, on the extracted parasitics as routed, would have reached them; it has not been run.

The project's own checks after the command passed on the final database and netlist: the layout check (utilization 54.3% by the project's count, SLVT 391 of 73,428 cells, chains traced), the scan shift simulation (16 chains, 14,352 flip-flops) and the reset simulation (the eight control outputs known from 70.25 ns, the end of the 50 ns reset, to 370.25 ns).

After the sign-off run, a session of the flow on F7's routed database and parasitics ran the split by location before ``repair_design``, with the test enables switching and a margin of 10% (a probe, not a stage of the flow): it put the slow loads of five nets behind buffers of their own (net14402 with 23 loads, which carries ``u_store.gen_row[12].u_residual_gate.u_icg_clone1/SE``, the worst pin above; net9754 with 32; net14410 with 13; net14625 with 28; net14399 with 8), and ``repair_design`` then buffered 31 nets more. The order has not been changed in the flow, routed or signed off.

The record was renewed from this final database by two runs of a part: ``signoff run --only slack,power,routing --record`` (``build/signoff/record``, 25 minutes; slack and power passed, routing open on the one marker) wrote setup slack, hold slack, power, wire length and period, and ``--only constrained --record`` (``build/signoff/record2``, 40 minutes; constrained passed) wrote the count of timed endpoints, 94,065. The other figures in ``runs/signoff.csv`` were within 2% in the whole run and were left as recorded.

The ECO round with the split first and strips beside the keep-out
-----------------------------------------------------------------

Two changes went into the round after the run above (commit a686670). The split by location now runs before ``repair_design``, on the routed wires, and it reads every load over 90% of the limit on each net that has one over the limit (the limit lowered by the margin for the report, then set back), so that the new buffer takes the slow loads with room to spare. And while the round routes, a strip of one M3 pitch along the keep-out's west and east edges is blocked and taken out again once the router has finished. In F7's routed database and again after its ECO round, net8502 ran on the M3 track next to the keep-out (x 116.973 um, from y 34.605 to 50.364 um) and came down to M2 at its south end, where the via's M2 enclosure ends at x 116.987 um, 13 nm from the keep-out's M2 obstruction at 117.000 um against a spacing of 18 nm. A search of every net's M3 in the strips on the ECO database found net8502 alone. The strip's procedures were run once on that database in a session of their own: two obstructions added and taken out again, and a second removal stopped with an error, as it should.

The round ran (``make eco``) from 08:00 on F7's routed database, alone on the machine. In 300 seconds: five nets were split on the routed wires, with 28 loads of net14402, 36 of net9754, 26 of net14410, 36 of net14625 and 41 of net14399 behind a BUFx12f each; ``repair_design`` inserted 39 buffers in 30 nets; sizing took setup from -26.95 to +10.1 ps (43 cells resized, 3 pin swaps); ``repair_timing -hold`` inserted 11 delay cells; the port paths took 50 delay cells, and the same 12 endpoints of ``u_keys.hold_data`` were left 0.4 to 5.2 ps short of their widened margin. After the round: setup +9.7 ps, hold +5.1 ps. 135 cells were new or resized, and with 2,628 neighbours and the marker's net, 5,172 nets lost their wires; no other net had M3 in the strips.

The router ran in four sessions, 10,328 seconds in all. The first two stopped with DRT-1231 on the same three pins as before (``u_store.gen_row[32].residual_row[52]`` and ``u_store.gen_row[4].residual_row[45]``, D; ``u_event_log.timestamp[19]``, SE). The third went from 15,042 markers after its first pass to 1,248, and then stopped in its third pass with DRT-1231 on ``u_store.gen_row[22].syndrome_row[0]`` (SI), a pin that had not stopped any earlier run. The fourth session went from 15,045 markers to 1,250, 610, 8, 5, 5 and then none after its seventh pass, in 59 minutes, and wrote ``5_3_eco.odb`` with the strips taken out. The router peaked at 31.0 GB at ten threads.

``make signoff`` then wrote fill, the final database, DEF and netlist from the ECO database in 20 seconds and the GDS in 18, and the routed picture (``runs/routed.png``) is of this final database. The whole sign-off run (``build/signoff/full``, eight jobs, from 11:03, 50 minutes) read::

   SIGNOFF FAIL: 26 passed; failed: routing; open: electrical, sdc

   PASS  lock, placement, size, design, structure, grid, equiv, crossings (9 of 9), bench, lvs,
         coverage, parasitics, macros, corners, slack (54 of 54), power, ir, rtl, gatesim (22 of
         22, the BIST runs among them), drc, mutants, exceptions, clocks, constrained, goals,
         record (20 of 20)
   FAIL  routing     6 of 7: no router marker, no open, no short; the pending row of the
                     marker beside the keep-out had nothing under it      (before: 1 marker)
   OPEN  electrical  slew: 8 pins over 0.32 ns at SS, none at TT, 18 at FF, up to 0.3262 ns,
                     SE pins of the syndrome store's split clock gates, all on net14690
                                      (before: 12 at SS, 11 at TT, 22 at FF, up to 0.3375 ns)
   OPEN  sdc         the locked limits' rows, as before

   slack             setup +13.3 ps at SS in func and bist, +101.2 at TT, +133.4 at FF
                     hold +16.9 ps at SS, +9.2 at TT, +1.2 at FF in func, +0.8 in bist,
                     +0.4 in shift

Power 48.18 mW (clock 7.27 mW, macros 18.32 mW), static drop VDD 1.09% and VSS 1.29%, cell area 12,021 um2, 701,175 um of wire and 871,973 vias, 73,428 cells placed, utilization 53.3% by sign-off's count, clock skew 45.0 ps, port skew 26.5 ps, clock latency 283 ps at SS, worst clock-pin slew 52.5 ps. The record held: every figure of ``runs/signoff.csv`` within its tolerance, so it was not renewed.

Routing is clean: the strips kept net8502 off the track next to the keep-out (it now runs on M3 at x 116.865 um past the keep-out and moves to the track at 116.973 um only above its north edge), and the router's own check and sign-off's find no marker. The routing row in ``signoff/pending``, which failed only because nothing was left under it, is removed. A run of part of the command with the row removed and the electrical row rewritten (``signoff run --only routing,electrical``, ``build/signoff/pending_check``, 17 minutes) read routing PASS (6 of 6) and electrical OPEN on that row, so that the whole run's verdict now turns on electrical and sdc, both open.

The slew misses left are all on one net: net14690, 49 SE pins of the syndrome store's clock gates behind ``wire14691``, a buffer that this round's ``repair_design`` inserted (it is in neither the routed nor the global-route database). ``repair_design`` inserted it after the split, by its own estimate of the new wire and within its 15% margin, and the routed wire took the far pins to 0.3262 ns. Which of the test-enable nets it was put on, and whether the split had moved some of that net's loads first, was not read. The split has thus done what it was for (the residual store's gates, which carried the worst pins before, are all under the limit now, and no pin at TT is over), and the miss has moved to the one kind of net that it cannot see: a net that ``repair_design`` makes in the same session. A second split on the ECO database, extracted afresh, would reach it (see the probe below); that needs another round of routing and has not been run. Hold at FF in shift is +0.4 ps (+0.9 ps after the first round), met with little room: the round repairs hold in func only.

The project's own checks after the command passed on the final database and netlist: the layout check (utilization 54.3% by the project's count, SLVT 391 of 73,428 cells, chains traced), the scan shift simulation (16 chains, 14,352 flip-flops) and the reset simulation (the eight control outputs known from 70.25 ns to 370.25 ns after a 50 ns reset).

After the sign-off run, the flow's own extraction of the ECO database (``flow/extract.tcl`` on ``5_3_eco.odb``, one minute) and a session on it at both corners with the test enables switching (a probe, not a stage of the flow) read the same slew misses as sign-off: 8 pins at SS and 18 at FF, the worst ``u_store.gen_row[44].u_syndrome_gate.u_icg_clone4/SE`` at 326.17 ps. The split by location, run there, put 18 loads of net14690 and 15 of net14691 behind buffers of their own. A second repair pass on the ECO database, extracted afresh, would thus reach the last misses; it has not been put in the flow, routed or signed off.
