Eighth clean run
================

The eighth clean run is one ``make signoff`` in a fresh clone of commit c18241c with an empty build folder, from 19:58:23 at four threads (ten in detailed routing and the ECO round) and eight jobs for the sign-off command, with nothing started by hand between the stages. Its flow is the seventh clean run's (:doc:`seventh_clean_run`) with the route gate's port margin at 20 ps. ``make signoff`` ended at 23:58:40, after 4 hours 0 minutes, with SIGNOFF FAIL on slack and record. ``make handoff`` ran in the same clone beside the sign-off command.

Every stage gave what the seventh clean run's had given: the same route gate readings, 724,946 um of wire and one marker after detailed routing, and the same ECO round readings. So the flow repeats exactly at these thread counts, and the figures of the two runs can be read together.

Stage times
-----------

From ``build/flow/logs/times.txt``, in seconds:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 157
   * - floorplan and grid
     - 13 and 134
   * - placement
     - 408
   * - clock tree with the test-enable trees
     - 268
   * - repair in func, shift, bist and func again
     - 181, 120, 128 and 129
   * - global route and repair
     - 399
   * - route gate in func, shift and bist
     - 61, 46 and 63
   * - detailed routing
     - 5,273
   * - extraction
     - 52
   * - ECO round before its rerouting
     - 758
   * - ECO round's rerouting
     - 2,675
   * - final views and GDS
     - 23 and 17

The flow reached the GDS at 23:00, and the sign-off command and the project's checks took the last hour.

Route gate and ECO round
------------------------

From ``build/flow/reports/route_gate.txt``::

   func register paths: worst setup 31.42 ps at global route, margin 20.0 ps, met,
     u_trial.queue_read[0]$_SDFFE_PP0P_/QN to u_trial.next_key[5]$_DFFE_PP_/D
   func port paths: worst setup 30.14 ps at global route, margin 20.0 ps, met,
     pad_key_id[1] to u_ingress.open_loaded$_DFFE_PP_/D
   shift register paths: worst setup 744.18 ps, port paths 922.74 ps, met

Bist read the same as func. The ECO round read the routed database at +37.22 ps of setup and +0.15 ps of hold with the slow and fast corners loaded, found no setup to repair, took hold to +5.06 ps with 35 hold buffers and 56 delay cells on port paths, and logged the worst paths as sign-off reads them from +41.96 ps (``u_mac.residual[9]`` to a clock-gate clone of the store's residual rows) and +48.14 ps on the ``pad_key_id[1]`` port path.

Sign-off
--------

From the whole sign-off run (``build/signoff/full``)::

   SIGNOFF FAIL hagetmau_ecu (not signed off): 27 passed; failed: slack, record; not applicable:
   frozen, antenna, rebuilt, levels, faults

   FAIL  slack   51 of 55 items passed
         fail hold/func/FF: -0.000131 ns (at least 0), key_data[200] to u_keys.hold_data[200]$_DFFE_PP_/D;
              1 of 30935 endpoints miss, by 0.000131 ns in all
         fail hold/shift/FF, hold/bist/FF: the same path
         fail pending/setup/*/SS: nothing fails under the pending row hagetmau_ecu:slack:setup/*/SS: remove the row
   FAIL  record  18 of 20 items passed
         fail setup_slack_ns: 0.041934, recorded as 0.00843 (within 0.02)
         fail wire_length_um: 7.2515e+05, recorded as 7.0792e+05 (within 1.42e+04)

Setup met by 41.93 ps at SS in func and bist, 154.5 ps at TT and 204.0 ps at FF. Hold read 5.85 ps at SS and 6.88 ps at TT, and -0.13 ps at FF on one endpoint in every mode. The record check failed because ``runs/signoff.csv`` held release 1.0's figures, and the pending row because setup no longer failed. Every other check passed, among them electrical (worst slew 0.272 ns at SS), clocks (port skew 24.9 ps at SS), routing, drc, lvs, equiv, gatesim with the BIST runs on both netlists, mutants (29 of 30, 19 of 20), coverage (100% of lines, 99.75% of branches), power (47.80 mW) and ir (VDD 1.15%, VSS 1.18%). The project's checks after the command passed: the layout check, the scan shift simulation (16 chains, 14,352 flip-flops) and the reset simulation.

The hold miss
-------------

Sign-off's path at FF, from ``timing/func/FF/hold.rpt``::

   0.1670   input external delay (from u_store.gen_row[31].residual_row[6], the register at the mean)
   0.1847 v input114/Y (BUFx2_ASAP7_75t_L)
   0.1987 v _069691_/Y (AND3x1_ASAP7_75t_L)
   0.2084 v _069692_/Y (AO21x1_ASAP7_75t_L)
   0.2085   data arrival time
   0.1938   clock at u_keys.hold_data[200]/CLK, then 8 ps uncertainty and 6.8 ps hold time
   0.2086   data required time
  -0.0001   slack (VIOLATED)

A session on the final database with the fast corner alone and its extraction read the same -0.13 ps. With the slow and fast corners loaded together, as the ECO round times them, the port budgets count from a register 8.4 ps later than the fast corner's mean, and the same path read +8.12 ps against the round's need of 13.4 ps (5 ps of margin and that offset), so the round would have repaired it had it read it so. That it did not means the path read at least 5.3 ps better in the round's own view, before its rerouting of 231 nets. Which of the path's nets or clock branches changed by that much was not read.

What followed
-------------

Commit fb1bc6e adds a hold check after the ECO round (``flow/eco_hold.tcl``). It reads the ECO round's database at the fast corner alone, one mode a session, on its own extraction, and gives a cell on a path under 3 ps of hold a slower implant, which keeps its wires, so that nothing is routed again. On this run's ECO database, with the final extraction, it read the same -0.13 ps and swapped four cells in func from L to R (three AO21x1, ``_069692_``, ``_067928_`` and ``_069308_``, and the AND3x1 ``_069691_``), leaving hold at +3.83 ps. The same commit removes the setup row from ``signoff/pending``. :doc:`release_1_1` is that commit's ``make signoff`` on this run's build folder.
