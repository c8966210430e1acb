Second clean run
================

The second clean run is one ``make signoff`` in a fresh clone of commit ca881b4 with an empty build folder, followed by ``make handoff`` in the same clone, from 01:33 at four threads (ten for detailed routing and the ECO round) and eight jobs for the sign-off command, with nothing started by hand between the stages. It was the run of the ECO round's change for threshold-voltage swaps (commit d8067fb), made after the release run (:doc:`release_1_0`). It ended in SIGNOFF FAIL on setup slack alone, 5.5 ps short at SS, so it signs nothing off, and release 1.0 stays the release run's.

Stage times
-----------

``build/flow/logs/times.txt`` of the run, with the release run's beside it. A probe session's router (ten threads, on the release run's database) shared the machine from synthesis until detailed routing began, and was stopped then; probe sessions (below) shared it again from the ECO round's router on.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - release run
   * - synthesis
     - 193
     - 262
   * - floorplan and grid
     - 137
     - 174
   * - placement
     - 506
     - 662
   * - clock tree with the test-enable trees
     - 309
     - 400
   * - repair in func, shift, bist and func again
     - 879
     - 972
   * - global route and repair
     - 831
     - 828
   * - detailed routing
     - 5,539
     - 6,073
   * - extraction of the routed database
     - 59
     - 84
   * - ECO round, repair
     - 364
     - 487
   * - ECO round, router (two sessions)
     - 3,988
     - 4,531
   * - final views and GDS
     - 41
     - 42
   * - whole sign-off run
     - about 3,090
     - about 2,720

The flow took 12,846 seconds (3 hours 34 minutes) from 01:33:28 to the GDS at 05:07:34, and the whole sign-off run ended at about 05:59. ``make signoff`` ended at 06:09:26 after 16,558 seconds (4 hours 36 minutes), and exited with an error because the sign-off command had failed. ``make handoff`` ran beside the sign-off command in 884 seconds.

Routing and the ECO round
-------------------------

Synthesis, placement, the trees, global route and detailed routing gave the release run's results again: global route at -2.46 ps (port paths, RSZ-0062), detailed routing with 23,026 markers after its first pass, then 3,513, 2,352, 114, 1, 1 and none (28.1, 29.4, 17.7, 7.8, 1.1, 0.1 and 0.5 minutes, peak 31.2 GB).

The ECO round read what a probe session had read on the release run's routed database: -21.1 ps of setup and -0.76 ps of hold at its own extraction; two nets split (``net9754`` with 20 loads behind ``eco_slew_2``) and 33 buffers from ``repair_design`` in 19 nets; setup by sizing to -3.45 ps (98 cells, 76 of them in threshold voltage, 30 pin swaps); 9 hold cells and 70 port hold cells, 48 of them ahead of the endpoint; and its ten worst setup paths as sign-off reads them from 14.62 ps (``pad_key_id[0]`` to ``u_ingress.open_pending``) and 16.04 ps on the first register path. It logged 65 cells swapped in threshold voltage keeping their wires, 132 new or resized cells and 255 nets rerouted.

The router's first session stopped with DRT-1231 on ``u_store.gen_row[47].residual_row[15]`` (D) as its first pass began, the same pin as in the release run and in a probe session on the release run's database. The cell and its neighbours within 3 um, in its row and the two rows on each side, have the same places and masters in the routed database and after the round, and its net ``residual[15]`` had not been changed. Make started the router again, and the second session went from 2,461 markers after its first pass to 214, 95, 1, 1 and none, 46 minutes, peak 33.5 GB. Both sessions reported 448 nets to route, as in the release run.

Sign-off
--------

The whole sign-off run (``build/signoff/full``) read::

   SIGNOFF FAIL hagetmau_ecu (not signed off): 28 passed; failed: slack; not applicable:
   frozen, antenna, rebuilt, levels, faults

   FAIL  slack   52 of 54 items passed
         fail setup/func/SS: -0.005483 ns (at least 0), u_mac.residual[10]$_DFFE_PP_/QN to
              u_store.gen_row[55].u_residual_gate.u_icg_clone1/ENA; 2 of 31019 endpoints miss,
              by 0.005688 ns in all
         fail setup/bist/SS: the same path
   PASS  record  20 of 20 items passed

The second endpoint is the release run's, ``u_trial.select_residual[20]``, now at -0.2 ps. Every other check passed, among them electrical (worst slew 0.279 ns at SS), clocks, routing, drc, lvs, equiv, rtl, gatesim, mutants (29 of 30, 19 of 20) and coverage. Hold is +5.0 ps at FF, +11.5 at TT and +19.2 at SS, the same in every mode. Power is 48.23 mW (clock 7.27 mW, macros 18.32 mW), static drop 1.29% at the worst rail, cell area 12,078 um2, 707,905 um of wire, 74,592 cells. The hand-off views were built and every readback passed; the func readback timed the netlist at -5.5 ps of setup, as sign-off did. The project's own checks passed after the command: the layout check (utilization 54.5%, SLVT 411 of 74,592 cells), the scan shift simulation (16 chains, 14,352 flip-flops) and the reset simulation (8 control outputs known after a 50 ns reset).

Why it missed
-------------

The two misses have two causes, both in the ECO round, and neither is the one that the run was to try.

* **Buffers chosen for no wire.** The failing path ends at a clock gate of the syndrome store through ``_100071_``, an AND2x2 that drove the enable of ``u_store.gen_row[55].u_residual_gate`` (nine clock-gate enables, 41 fF). The round's ``repair_design`` put two BUFx2 on that net (``load_slew14668`` and ``wire14667``). The round timed the nets it makes and changes with no wire: OpenROAD printed EST-0027 ("no estimated parasitics, using wire load models") before each repair, since only the routed database's extraction was loaded. Timed as the round times it (its output database with the routed database's extraction), the two buffers' nets carried 2.2 and 1.6 fF and the gate had 59.4 ps of slack. On the routed wires, sign-off read 17.4 and 18.8 fF, 115 ps of slew at the enable, 58 ps of setup time at the gate instead of 36 ps, and -5.5 ps.
* **The wires of swapped cells were not kept.** None of the 52 cells that the round swapped in threshold voltage alone kept a wire on any of its nets in the round's output database, and the router routed 448 nets, as in the release run, where the round had taken the wires of 255. A session on the routed database showed the cause: a cell swapped between ``global_route -start_incremental`` and ``-end_incremental`` loses its nets' wires at the end, and the same swap outside that pair keeps them. ``u_trial.select_residual[20]``'s load ``_096512_`` was also pin-swapped, so its nets had to be routed again in any case, and sign-off read 166.7 ps into it (164 ps in the release run). The log line "65 cells swapped in threshold voltage keep their wires" counted what the round kept out of its own list, not what stayed routed, and the probe session before this run read only that line.

The next attempt
----------------

Both causes are repaired in ``flow/eco.tcl`` after this run, and the change has not been through a clean run:

* The round sets the parasitics' source to placement after reading the extraction, so that the nets that its repairs make or change are timed at their placement's estimate, while every other net keeps its extracted parasitics. A session that ran the round's slew repair on this run's routed database with that source had ``repair_design`` put two BUFx12f on the same enable net, with 16.5 and 16.2 fF on their nets and 55.1 ps of slack at the same gate, before any setup repair.
* The round records the net on every pin of every cell before it repairs. A pin whose net changed (a pin swap, or a load moved behind a new cell) has both nets routed again, and every other net's wire is detached from its net across ``global_route -end_incremental`` and attached again after it. A session that held only the swapped cells' nets left 267 nets to route where it had rerouted 231: the global route's end also takes the wires of nets whose cells a repair tried and set back. Holding every wire left exactly the 231.

The probe sessions on this run's routed database are in the table below. The repair's own view is not sign-off's: the setup figures are the round's, with port paths given the reference register's offset back.

.. list-table::
   :header-rows: 1

   * - session
     - cells new or resized
     - nets to route
     - worst setup, as sign-off reads it (round's view)
   * - this run (commit ca881b4)
     - 132, and 76 swapped in threshold voltage
     - 448
     - 14.62 ps port, 16.04 ps register
   * - placement estimate for changed nets
     - 119, and 22 swapped
     - 328
     - 2.44 ps port (``pad_key_id[0]`` to ``u_ingress.open_loaded``), 16.50 ps register
   * - the estimate, and every other wire held across the global route's end (``flow/eco.tcl`` after this run)
     - 119, and 22 swapped
     - 231, the round's own count
     - as above

With the estimate, the round's sizing stopped earlier (28 cells resized, 22 of them in threshold voltage, against 98 and 76), at -6.8 ps on the ``pad_key_id`` port paths before hold, and the port hold cells then took the port paths to 2.44 ps in the round's view. That view is likely pessimistic for a swapped cell's nets, which it times at their placement's estimate although their wires stay; this was not measured net by net. A probe session routed that round's output (the estimate alone, 328 nets to route); its router's first session stopped with DRT-1231 on the same pin, and the probe's loop started it again, as make's does. The second session had 2,064 markers after its first pass (26 minutes, beside other sessions) and was in its second pass when this record was written, so that round has no routed or signed-off figure.

Left open
---------

The setup miss, which makes this run SIGNOFF FAIL as the release run was; the closure target of +13.3 ps of setup at SS; the cause of DRT-1231, which stops the ECO router's first session on the same pin in every run on this routed database; and the router's first two passes, which walk the whole die (38 of the second session's 46 minutes).
