Release 1.0 run
===============

The release run is one ``make signoff`` in a fresh clone of commit 905c0dc with an empty build folder, followed by ``make handoff`` in the same clone. It ran from 20:00 at four threads (ten for detailed routing and the ECO round's router) and eight jobs for the sign-off command, with nothing started by hand between the stages.

What changed after F8
---------------------

* The ECO round's port hold puts each delay cell at the input on the hold path that has the most setup slack, which is often ahead of the endpoint, and keeps 15 ps of setup there as sign-off reads it. In F8 it put every cell at the endpoint with no setup kept, and two ``HB1xp67`` at ``u_keys.hold_data[214]`` left 8.4 ps of setup on the ``key_valid`` path.
* The round repairs setup to 16 ps instead of 10. In F8, the worst register path kept 10.6 ps in the round's own view and 9.8 ps at sign-off.
* The round logs its ten worst setup paths as sign-off will read them, port paths with the reference register's offset given back.
* ``flow/test_tree.tcl`` names the trees' nets apart from their buffers and joins the buffers to the supplies before they are made dont_touch. F8's final stage had to do both, and this is the first run of the changed script.

A session on F8's routed database with the two ECO changes, before this run, put 48 of the 79 port delay cells ahead of the endpoint, resized 119 cells (78 in F8), left hold at +5.07 ps and read the worst setup path at 15.8 ps as sign-off reads it (``pad_key_id[0]`` to ``u_ingress.open_pending``). A session on F8's final database with sign-off's own parasitics read the register paths within 0.1 ps of sign-off (9.85 against 9.8 ps) and the port paths about 3 ps worse (5.4 against 8.4 ps).

Stage times
-----------

Every stage ran once, in order, from ``make signoff`` (``build/flow/logs/times.txt`` of the release run):

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - F8
   * - synthesis
     - 262
     - not run (F1's)
   * - floorplan and grid
     - 174
     - not run
   * - placement
     - 662
     - not run
   * - clock tree with the test-enable trees
     - 400
     - 447
   * - repair in func, shift, bist and func again
     - 972
     - 1,055
   * - global route and repair
     - 828
     - 712
   * - detailed routing
     - 6,073
     - 5,667
   * - extraction of the routed database
     - 84
     - 54
   * - ECO round, repair
     - 487
     - 291
   * - ECO round, router (two sessions)
     - 4,531
     - 3,464
   * - final views and GDS
     - 42
     - 37
   * - whole sign-off run
     - about 2,720
     - 2,580
   * - layout check, scan shift and reset simulations
     - about 450
     - about 300

The flow took 14,515 seconds (4 hours 2 minutes) from 20:00:07 to the GDS at 00:02:02. ``make signoff`` ended at 00:54:52 after 17,685 seconds (4 hours 55 minutes), within the 5 hours asked for by about 5 minutes, and exited with an error because the sign-off command had failed. A CI run (``.ci/run`` in another fresh clone) shared the machine during synthesis and placement, and ``make handoff`` ran beside the sign-off command.

Synthesis and placement gave the same netlists as run F1, byte for byte (``1_synth.v`` and ``4_place.v``), so F8 and this run differ from the clock tree on only by the changes above.

Routing and the ECO round
-------------------------

Global route ended as in F8, at -2.46 ps of setup on the two ``pad_key_id`` port paths (RSZ-0062, read by the flow with the reference register's offset) and +5.23 ps of hold, with no overflow.

Detailed routing ran at ten threads, 6,073 seconds with loading and pin access, and peaked at 31.1 GB. It reached no marker after its seventh pass, as F8 did::

   pass   minutes   markers after it
   0      29.0      23,026
   1      34.5       3,513
   2      19.3       2,352
   3       9.3         114
   4       1.6           1
   5       0.1           1
   6       0.6           0

The ECO round read -21.1 ps of setup and -0.76 ps of hold on the routed database at the flow's own extraction:

* The split found two nets with slow loads on the routed wires, a clock-gate enable of the store (7 loads) and a data net (``net9754``, 20 loads), and ``repair_design`` inserted 33 buffers in 19 nets. No test-enable pin was split.
* Setup went to -3.45 ps by sizing (98 cells, 76 of them in threshold voltage, and 30 pin swaps), again stopping on the port paths of ``u_ingress.open_pending`` and ``open_loaded`` (RSZ-0062).
* Hold found 12 endpoints from -0.76 ps and took 9 delay cells. Port hold took 70 delay cells in three rounds, 48 of them ahead of the endpoint, and left no endpoint. The reference register sat 18.1 ps (slow) and 17.7 ps (fast) after the mean.
* After the round the flow read hold at +5.24 ps in every mode, and its ten worst setup paths as sign-off reads them from 14.62 ps (``pad_key_id[0]`` to ``u_ingress.open_pending``) and 16.04 ps on the first register path (``u_trial.finish_valid`` to ``u_trial.select_syndrome[40]``).
* 197 cells were new or resized and 410 nets lost their wires. The router found 448 nets to route.

The router's first session stopped with DRT-1231 on ``u_store.gen_row[47].residual_row[15]`` (D) as its first pass began, after pin access (5.4 minutes). Its net ``residual[15]`` had not been changed by the round and still had its wires. The net then lost its wires and make started the router again. The second session went from 2,411 markers after its first pass (19.9 minutes) to 214 (21.5 minutes), 99, 9, 1 and none after its sixth pass, 51 minutes in all, and peaked at 33.2 GB. As in F8, the two passes that walk the whole die took most of the round's time.

Sign-off
--------

The whole sign-off run (``build/signoff/full``, eight jobs, from 00:02, about 46 minutes) read::

   SIGNOFF FAIL hagetmau_ecu (not signed off): 28 passed; failed: slack; not applicable:
   frozen, antenna, rebuilt, levels, faults

   FAIL  slack   52 of 54 items passed
         fail setup/func/SS: -0.001426 ns (at least 0), u_trial.finish_valid$_SDFF_PP0_/QN to
              u_trial.select_residual[20]$_DFFE_PP_/D; 1 of 31019 endpoints miss
         fail setup/bist/SS: the same path
   PASS  record  20 of 20 items passed

Every other check passed, among them electrical (worst slew 0.279 ns at SS), clocks, routing, drc, lvs, equiv, rtl, gatesim with the BIST runs, mutants (29 of 30, 19 of 20) and coverage. Hold is +5.0 ps at FF, +11.7 at TT and +18.9 at SS, the same in every mode. Power is 48.23 mW (clock 7.27 mW, macros 18.32 mW), static drop VDD 1.09% and VSS 1.29%, cell area 12,078 um2, 707,897 um of wire, 74,592 cells.

The failing path runs from ``u_trial.finish_valid`` through ``place9044``, a BUFx10 driving 72 loads, to an OA33x2 that the round had swapped from L to SL. Sign-off reads 164 ps on the arc into that OA33x2, most of it wire. The round changed a load of ``net9044``, so the whole net lost its wires and was routed again around the routing that stood, while the round itself had timed the net with its old wires. In the round's own view the worst register path was 16.0 ps. The gap is not one net's. Sign-off also read +2.8 to +3.5 ps on ``u_trial.count[2]`` to three engine sums and +3.1 ps on ``u_mac.residual[10]`` to a store clock-gate clone, paths that the round had repaired past 16 ps in its own view. That fits the same cause, a path repaired by swapping its cells and then timed with wires that the router replaced, but those paths' nets were not read one by one. The kit's L, R and SL cells differ only in their implant layers, so a swap of threshold voltage needs no new wire. Since this run the round keeps the wires of such cells (commit d8067fb). On this run's routed database that keeps 65 cells' nets and reroutes 255 nets instead of 410; it has not been through routing and sign-off. The second clean run (:doc:`second_clean_run`) found that this reading was wrong twice over: the OA33x2 had its pins swapped as well (``net9044`` moved from B2 to B3), so its nets had to be routed again in any case, and the swapped cells' wires went at the incremental global route's end, which the count of 255 did not see.

The project's own checks ran after the command on the final database and netlist, and passed: the layout check (utilization 54.5%, SLVT 411 of 74,592 cells, 16 chains traced), the scan shift simulation (16 chains, 14,352 flip-flops) and the reset simulation (8 control outputs known after a 50 ns reset).

Hand-off views
--------------

``make handoff`` ran in the same clone beside the sign-off command, from 00:02, in 896 seconds, and every view was read back: the GDS's cells against the database's, the abstract with its 1,302 signal pins on the edges, the three Liberty models with the same pins and supplies (written one corner a session), the netlist with supplies with every supply pin on VDD or VSS, and the netlist with the SPEF and each mode's SDC. The func readback timed the netlist at -1.4 ps of setup and +18.9 ps of hold at SS, as sign-off did. The views are in the clone's ``build/handoff/`` and are not committed.

Against the closure targets
---------------------------

.. list-table::
   :header-rows: 1

   * - item
     - F8
     - release run
   * - ``make signoff`` from a clean checkout
     - not run (started from F1's placement, ECO round and final stage run twice)
     - run, every stage once with no manual step; SIGNOFF FAIL on slack
   * - setup at SS
     - +8.4 ps
     - -1.4 ps (one endpoint)
   * - hold at FF, every mode
     - +5.1 ps
     - +5.0 ps
   * - ECO round: nets rerouted, router sessions, time
     - 381; two (one stopped by DRT-1231); 3,464 s
     - 410; two (one stopped by DRT-1231); 4,531 s

Left open: the setup miss above, which makes this run SIGNOFF FAIL, so release 1.0 is not signed off; the closure target of +13.3 ps of setup at SS; the cause of DRT-1231, which stopped the ECO router once again on a net that the round had not touched; and the router's first two passes, which walk the whole die (41 of the round router's 76 minutes). The round's change for threshold-voltage swaps was tried only on this run's routed database, through its repair and not its router.
