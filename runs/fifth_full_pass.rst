Fifth full pass
===============

Run F8 is the first closure run. It starts from F1's placement, as F3 to F7 did, and takes the flow of commit 9b89454 through the clock tree and global and detailed routing, and that of commit 37a3435 (the round's port hold and the final stage, both changed during the run, as told below) through the ECO round, the final views and the whole sign-off run, in ``build/flow`` at four threads (ten for the router).

What changed after F7
---------------------

* ``scan_en`` and the test enable of the clock gates (``scan_en`` or ``test_mode``) are buffer trees by place, built before the clock tree and kept dont_touch (``flow/test_tree.tcl``). In F7 these nets were buffered by ``repair_design`` in every stage, and the ECO round's own buffer left 8 to 18 SE pins over the slew limit at sign-off.
* Hold at global route and in the ECO round is repaired with ``scan_en``, ``test_mode`` and the BIST select free, so that the shift and march test paths get the 5 ps margin of the functional ones (F7 at sign-off: +0.4 ps at FF in shift, +0.8 ps in bist).
* The M3 strips beside the keep-out are blocked in the main routing too, not only in the ECO round.
* The ECO round reroutes only the changed cells' nets and the nets of the routed database's last markers, not the nets of every cell within 1 um of a changed one, and does not start the router when nothing is unrouted.
* The sign-off limits are the lock's new ones (port budgets, drivers and loads in every mode, scan ports at a fifth of the period, the reset ports' driver, the die-area goal), and the sdc rows are gone from ``signoff/pending``: the sdc check passed 33 of 33 on F7's final database with them removed (``build/signoff/sdc_lock``).

Clock tree and global route
---------------------------

``make route`` ran from 13:32. The tree stage split the store's 128 clock gates into 1,112, as in F7, and then built the test-enable trees: ``scan_en`` reached 14,353 loads (the 14,352 flip-flops and the OR gate of the test enable), whose 241 buffers from placement's repair were removed and replaced by 1,064 BUFx4 leaves, 168 BUFx8 and 37 BUFx12f, and the test enable reached the 1,112 gates' SE pins through 132 BUFx4 leaves, 20 BUFx8 and 5 BUFx12f. Before this stage was run, a session on F1's placement with the same trees read the worst test-enable pin at 141.6 ps in shift at the slow corner (placement parasitics, the top buffer's input) and every leaf under 150 ps.

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - setup (ps)
     - hold (ps)
     - cell area (um2)
   * - tree (F7)
     - 368
     -
     -
     -
   * - tree
     - 447
     -
     -
     -
   * - repair, four sessions (F7)
     - 927
     - -21.4
     - +5.1
     - 17,489
   * - repair, four sessions
     - 1,055
     - -21.5
     - +5.0
     - 17,551
   * - global route and repair (F7)
     - 545
     - +15.1
     - +5.1
     - 17,502
   * - global route and repair
     - 712
     - -2.5
     - +5.2
     - 17,560

Global route repair did not reach its 15 ps setup margin this time. Its rounds read -50.9, -6.1 and -2.5 ps, and the last two stopped at the same two endpoints (RSZ-0062), ``u_ingress.open_loaded`` and ``u_ingress.open_pending``. Both are port paths from ``pad_key_id`` on the west edge, 550 ps into the cycle, through four wire buffers to the loaded-key lookup. Their launch counts from the register nearest the mean clock arrival, which here is a gated flip-flop of the store at 409.8 ps, against 378.9 ps at the capturing register (a session on the global-route database at placement parasitics read the path at -22.9 ps). The test trees' buffers, placed before the clock tree, moved the placement slightly, and the first global route had 847,023 um of wire against F7's 838,187.

Detailed routing
----------------

Detailed routing ran at ten threads from 14:09, 5,667 seconds with loading and pin access, and peaked at 31.1 GB. It reached no marker after its seventh pass::

   pass   minutes   markers after it
   0      27.0      22,832
   1      29.0       3,485
   2      15.8       2,430
   3       8.7          84
   4       1.1           6
   5       0.3           6
   6       6.5           0

F7's routing took 5,381 seconds and still had one marker, beside the keep-out, after its twenty-first pass.

The strips beside the keep-out were in place throughout, and no net had been routed there. The six markers of the fourth and fifth passes were five spacings and shorts to the grid's via stacks on M3 and M4, and one M3 spacing to the keep-out's obstruction at its south-west corner (net8612 at 117.36, 17.48 um), all gone after the sixth.

The ECO round
-------------

``make signoff`` ran from 15:47: the flow's extraction of the routed database (54 s), then the round. The first try of the round left 26 endpoints of ``u_keys.hold_data``, fed from ``key_data``, 1.9 to 9.1 ps short of their port hold margin: each delay cell would have taken 36 ps or more of setup, and their setup slack read 17 to 35 ps. That reading is the flow's, with the port budgets' reference register 19.8 ps (slow) and 19.2 ps (fast) later than each corner's mean, so a port path's setup reads worse here by that amount than at sign-off, just as its hold reads better. The try was stopped before its router had done anything, and the round now gives port paths that amount back when it weighs a delay cell against setup (``port_setup_slack`` in ``flow/eco_repair.tcl``). The round then ran again from 15:55:

* The split found two nets with slow loads on the routed wires, both clock-gate enables of the store (7 loads each behind a BUFx12f), and no test-enable pin: the trees are dont_touch, and none of their pins was over the lowered limit. ``repair_design`` inserted 28 buffers in 16 nets.
* Setup went from -21.0 ps to -4.0 ps by sizing (78 cells resized, 64 of them in threshold voltage, and 32 pin swaps). The two endpoints left are the port paths of ``u_ingress.open_pending`` and ``open_loaded`` (RSZ-0062), which sign-off reads about 19.8 ps better.
* Hold, with the test inputs and the BIST select free, found 14 endpoints from -0.9 ps, among them a write address of ``u_hold_1`` and scan inputs of the store, and inserted 12 delay cells. The port paths took 79 delay cells in three rounds, and none was left. After the round the flow read hold at +5.07 ps in every mode and setup at -11.2 ps, on port paths.
* 190 cells were new or resized, and 381 nets lost their wires (5,172 in F7's second round). The router found 415 nets to route; which step had cleared the other 34 was not read.

The round's repair took 291 seconds. The router ran in two sessions, 3,464 seconds in all. The first stopped with DRT-1231 on ``u_ingress.beat_data[24]`` (SE) as its first pass began, on ``scan_en_tree_0_40``, a leaf of the test tree that the round had not touched and that still had its wires; that net then lost its wires and make started the router again. The cell sits in the second row from the south edge between other ``beat_data`` flip-flops. The 75 cells within 3 um of it along its row and in the rows above and below are the same, in master and place, in the routed and the ECO databases (read from both after the run), so neither its net nor its neighbourhood had changed. The second session went from 1,907 markers after its first pass (18.5 minutes) to 106 (18.3 minutes), 49, 2, 2 and none after its sixth pass, and wrote ``5_3_eco.odb`` with the strips taken out. Its first two passes, in which the router routes only the nets without wires but walks the whole die, took 37 of its 42 minutes.

The final stage found two faults of the test trees. ``global_connect`` leaves dont_touch cells alone (ODB-0383), so the 1,427 tree buffers were on no supply net, and their nets had the same names as the buffers, which the netlist can't carry (Yosys: cannot add cell ``scan_en_tree_0_0``, a signal of that name exists). The first sign-off run on that final database stopped in rtl, structure, crossings and equiv on the netlist and failed grid on the 2,854 supply pins, and was stopped. The final stage (``flow/final.tcl``) now ties every supply pin left off a net to VDD or VSS, lifting dont_touch for the connection, and renames a net that has a cell's name: 2,854 pins and 1,427 nets in F8. After F8, ``flow/test_tree.tcl`` was changed at the cause: the trees' nets now end in ``_net``, the names that the final stage gave F8's, and the buffers join the supplies before they are marked dont_touch. A session on F1's placement with the changed script found no supply pin open, no net named like a cell and the same slews as before; the change has not been through the tree stage of a run, routing or sign-off. The final stage's repair stays as a guard and has nothing to do on a database of the changed script.

Sign-off
--------

``make signoff`` then wrote fill, the final database, DEF and netlist from the ECO database in 21 seconds and the GDS in 15, and the whole sign-off run (``build/signoff/full``, eight jobs, from 17:03, 43 minutes) read::

   SIGNOFF FAIL: 28 passed; failed: electrical

   PASS  lock, placement, size, structure, grid, design, equiv, crossings (9 of 9), lvs, bench,
         coverage, parasitics, corners, slack (54 of 54), rtl, macros, power, ir, gatesim, drc,
         routing, mutants, clocks, sdc (the new limits), constrained, exceptions, goals,
         record (20 of 20)
   FAIL  electrical  19 of 20: no pin over the slew or capacitance limit in any mode or
                     corner; the pending row of the test-enable slew misses had nothing
                     under it                   (F7: 8 pins at SS, 18 at FF, up to 0.3262 ns)

   slack             setup +8.4 ps at SS in func and bist (key_valid to u_keys.hold_data[214]),
                     +94.3 at TT, +125.3 at FF
                     hold +15.7 ps at SS, +11.5 at TT, +5.1 at FF, the same in every mode
                     (F7: +0.4 in shift, +0.8 in bist, +1.2 in func at FF)

The worst slew is 0.2936 ns at SS, on the input of one of the round's port delay cells; no test-enable pin is among the worst. Power 48.24 mW (clock 7.27 mW, macros 18.32 mW), static drop VDD 1.09% and VSS 1.29%, cell area 12,078 um2, 707,919 um of wire and 883,026 vias, 74,599 cells placed, utilization 53.5% by sign-off's count, clock skew 46.7 ps, port skew 27.7 ps, clock latency 284 ps at SS, worst clock-pin slew 50.6 ps. The record held (every figure within 2% of ``runs/signoff.csv``).

The one failure is the pending row itself: the test-enable trees left no slew miss to stand under it. The row was removed (``signoff/pending`` is now empty), and a second whole run with ``--record`` on the same final database (``build/signoff/full_pass``, eight jobs, from 17:47, 49 minutes) read::

   SIGNOFF PASS hagetmau_ecu: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

   PASS  lock, placement, size, structure, grid, design, equiv, crossings, lvs, parasitics,
         electrical (19 of 19), slack (54 of 54), corners, coverage, bench, macros, power, ir,
         routing, drc, gatesim, rtl, mutants, constrained, clocks, sdc, exceptions, goals
   N/A   record      18 figures were written to runs/signoff.csv, not compared

with the same figures as the first run. ``runs/signoff.csv`` is renewed from it: cell area 11,867.9 to 12,078.1 um2, hold slack 0.89 to 5.09 ps, power 48.18 to 48.24 mW, setup slack 14.5 to 8.4 ps and wire length 701,092 to 707,919 um; the other thirteen figures are unchanged. This is the first whole run of the command to pass at every check.

The project's own checks after the command passed on the final database and netlist: the layout check (utilization 54.5% by the project's count, SLVT 404 of 74,599 cells, chains traced), the scan shift simulation (16 chains, 14,352 flip-flops) and the reset simulation.

Against the targets of the closure
----------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - F7 after its second ECO round
     - F8
   * - sdc, under the lock's limits
     - open on its rows
     - passed, no row
   * - test-enable slew after routing
     - 8 to 18 pins over 0.32 ns
     - none over; the ECO round split no test-enable net
   * - ECO round: nets rerouted, router sessions, time
     - 5,172; four (three stopped by DRT-1231); 10,328 s
     - 381; two (one stopped by DRT-1231); 3,464 s
   * - main routing
     - one marker to its twenty-first pass
     - no marker after its seventh
   * - hold at FF, worst mode
     - +0.4 ps (shift)
     - +5.1 ps (every mode)
   * - setup at SS
     - +13.3 ps
     - +8.4 ps, on a port path that took a delay cell for hold

Setup fell short of F7's +13.3 ps. The worst path is from ``key_valid`` into the key-load holding register, whose D pins took delay cells for their port hold in the round: the round lets a cell take setup down to nothing as sign-off reads it, and keeps no setup margin on those paths. The round was not run again with a margin there. DRT-1231 is not understood: it stopped the router on a pin whose net still had its wires and which no new cell stood beside, and the round still walks the whole die in the router's first two passes, which is where its 42 minutes went.

Not run in F8: the flow from a clean checkout in one ``make signoff`` (F8 started from F1's placement in the build folder, and its ECO round and final stage each ran twice, as told above).
