Release 1.1 run
===============

Release 1.1 is commit fb1bc6e's ``make signoff`` on the build folder of the eighth clean run (:doc:`eighth_clean_run`), followed by ``make handoff`` in the same clone. The eighth clean run had made every stage from an empty build folder in a fresh clone of commit c18241c. Commit fb1bc6e adds the hold check after the ECO round and changes no input of an earlier stage, and the flow rebuilds a stage only when the content of its inputs changes, so this ``make signoff`` ran the hold check, the final views and the GDS, and then the sign-off command with ``--record`` and the project's checks. The flow repeats exactly at its thread counts (the seventh and eighth clean runs gave the same readings at every stage), so a clean run of commit fb1bc6e would make the same database. It ran from 00:03 to 01:10 with eight jobs for the sign-off command, with ``make handoff`` and a CI run (``.ci/run`` in another clone) beside it.

Hold check
----------

From ``build/flow/logs/5_4_hold_MODE.log``, on the ECO round's database and its extraction, at the fast corner alone::

   eco_hold: u_keys.hold_data[200]$_DFFE_PP_/D at -0.13 ps, needs 3.00 ps: _069692_ AO21x1_ASAP7_75t_L to AO21x1_ASAP7_75t_R
   eco_hold: u_key_lo.u_ram/wd_in[202] at 0.89 ps, needs 3.00 ps: _067928_ AO21x1_ASAP7_75t_L to AO21x1_ASAP7_75t_R
   eco_hold: u_keys.hold_data[392]$_DFFE_PP_/D at 2.80 ps, needs 3.00 ps: _069308_ AO21x1_ASAP7_75t_L to AO21x1_ASAP7_75t_R
   eco_hold: u_keys.hold_data[200]$_DFFE_PP_/D at 1.95 ps, needs 3.00 ps: _069691_ AND3x1_ASAP7_75t_L to AND3x1_ASAP7_75t_R
   eco_hold: func, 4 cells swapped, 0 endpoints left
   eco_hold: u_keys.hold_data[86]$_DFFE_PP_/D at 2.86 ps, needs 3.00 ps: _069920_ AO21x1_ASAP7_75t_L to AO21x1_ASAP7_75t_R
   eco_hold: shift, 1 cells swapped, 0 endpoints left
   eco_hold: bist, 0 cells swapped, 0 endpoints left

Its own reading of the worst hold after the swaps was 3.83 ps in func, 3.42 ps in shift and 4.39 ps in bist. Shift differs from func because the flow lets ``scan_en`` and ``test_mode`` switch in that mode. The check reads no setup, which the sign-off run does.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - extraction of the ECO round's database
     - 82
   * - hold check in func, shift and bist
     - 115, 131 and 150
   * - final views and GDS
     - 38 and 19
   * - whole sign-off run, 00:12 to 01:01
     - about 2,920
   * - layout check, scan shift and reset simulations, to 01:10
     - about 560

Sign-off
--------

From the whole sign-off run (``build/signoff/full``, run with ``--record``)::

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hagetmau_ecu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met by 41.93 ps at SS in func and bist (``u_mac.residual[9]`` to ``u_store.gen_row[2].u_residual_gate.u_icg_clone2/ENA``), 755.7 ps in shift, 154.5 ps at TT and 204.0 ps at FF. Hold is met by 4.39 ps at FF in every mode (``key_data[102]`` to ``u_keys.hold_data[102]``), 6.88 ps at TT and 5.85 ps at SS. Every other check passed: electrical (worst slew 0.272 ns against 0.32 ns), clocks (port skew 24.9 ps at SS, clock-pin slew 53.0 ps at TT), routing, drc, lvs, equiv, rtl, crossings, gatesim with the BIST runs on both netlists, mutants (29 of 30, 19 of 20), coverage (100% of lines, 99.75% of branches), power (47.80 mW on the sustained run) and ir (VDD 1.15%, VSS 1.18%). Cell area is 12,121 um2 in 76,308 cells, with 725,145 um of wire.

The run wrote its figures to ``runs/signoff.csv``, so its record check compared nothing. The command was then run again without ``--record`` on the same database, from a clone of commit 1021aa5, which holds that file, with its own output folder and eight jobs, from 01:10 to 02:03::

   PASS  record       20 of 20 items passed
   SIGNOFF PASS hagetmau_ecu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks after the command passed::

   utilization 54.6%, target 52% within 6.0 points
   SLVT 138 of 76308 cells, 0.2%
   layout check (routed): passed
   PASS scan_shift chains 16 flops 14352
   PASS reset_x outputs 8 known from 70.25 ns to 370.25 ns after a 50 ns reset

Hand-off views
--------------

``make handoff`` ran in the same clone beside the sign-off command, from 00:12 to 00:29, and every view was read back. The GDS holds one top cell with 193,910 placed cells, 112,603 of them fill and decap, and 11 macros. The abstract's 1,302 signal pins linked to the three Liberty models, and every supply pin of the netlist with supplies is on VDD or VSS. The netlist with the SPEF and the func SDC timed at +41.9 ps of setup and +5.8 ps of hold at SS, as sign-off did. The views are in the clone's ``build/handoff/`` and are not committed.

Against the eighth clean run
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - eighth clean run
     - release 1.1
   * - verdict
     - SIGNOFF FAIL (slack, record)
     - SIGNOFF PASS
   * - setup at SS, func and bist
     - +41.93 ps
     - +41.93 ps
   * - hold at FF, every mode
     - -0.13 ps
     - +4.39 ps
   * - hold at SS and TT
     - +5.85 and +6.88 ps
     - +5.85 and +6.88 ps
   * - power, sustained run
     - 47.80 mW
     - 47.80 mW
   * - static drop, VDD and VSS
     - 1.15% and 1.18%
     - 1.15% and 1.18%

Left open: a clean run of commit fb1bc6e from an empty build folder, which had not been made (the ninth clean run, :doc:`ninth_clean_run`, later made it from commit 850e22f, with the same flow, and gave the same database); the ECO round's view of the ``key_data[200]`` path, which read at least 5.3 ps better than the routed result and whose cause was not read; and the ECO round's router, whose first two passes walk the whole die (35 of its 45 minutes in the eighth clean run).
