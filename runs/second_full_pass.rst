Second full pass
================

Runs F2 and F3 start from F1's placement, which ``make place`` repeated exactly (func +2.5 ps, shift +606.5 ps, bist +2.5 ps, 69,779 cells, 52.2%), and change the stages from the clock tree on. F2 went through global routing and was stopped in its first pass of detailed routing; F3 went on into detailed routing. Every stage ran at four threads, and detailed routing at eight.

What changed after F1
---------------------

Each change answers a figure of F1's record (:doc:`first_full_pass`) or of these runs.

* The chains are stitched again once the tree is built, in the tree's order (``flow/scan_tree.tcl``). On a copy of F1's tree database, the func mode's endpoints below zero hold slack fell from 6,377 (5,336 of them SI) to 1,105 (36 SI).
* Hold repair may use the delay cells HB1xp67 to HB4xp67, which stay barred for every other step (``flow/hold.tcl``). On the same copy, func hold repair took 2,055 delay cells where it had taken 6,217 buffers, for 240 um2 less area.
* One buffer ahead of the clock pin of ``u_ingress.open_loaded`` moves that register, 22.5 ps before the mean arrival in F1, to the mean (useful skew on the one port path that placement could not close).
* Clock gates and tree buffers get a site of room on each side when the tree is legalized: one 10 um bin east of the keep-out held 44 of the store's gates and 115 buffers at 88% of its area.
* From F3 on, the repair sessions after the tree estimate clock wires at M5, as the tree stage does (see F2 below).
* Global routing routes every net again after its repair, since the incremental pass had detoured repaired nets (see F3 below).

F2
--

The tree stage balanced the 128 clock gates and 11 macro buffers with 97 buffers, as in F1, and the chains in tree order came to 90,016 um between neighbours, against 28,135 um in placement's order (795 links over 20 um). Repair in func, shift, bist and func ended at -5.89 ps setup (one endpoint) and +5.11 ps hold, 17,427 um2, with about 2,000 delay cells for hold in place of F1's 16,794 buffers.

Global routing at reserves of 0.5, 0.4 and 0.25 on M2 to M4 found no overflow after 21 extra rounds, but the M2 demand was that of F1 (241,846 against 240,806), so the larger reserve moved nothing off M2; F3 went back to F1's 0.45, 0.35 and 0.2. After repair at global route the design read -25.7 ps setup and -36.6 ps hold (70 hold endpoints). The clock paths showed that the repair sessions had seen another clock than global routing did::

   u_mac.residual[1]/CLK, fast corner
     repair sessions (kit's clock wire estimate)   254.4 ps
     global route                                  174.7 ps

The tree stage estimates clock wires at M5, but the repair sessions had used the kit's default, so hold was repaired against skews that global routing did not confirm. F2's detailed routing was stopped about 40 minutes into its first pass (7,301 markers counted at 40%), once this was known, to give the cores to F3.

F3
--

The same tree with the repair sessions at the M5 estimate: func hold repair took 1,284 delay cells (worst hold before repair -55.6 ps, against -92.6 ps in F2), and the four sessions ended at -1.84 ps setup, +5.02 ps hold, 17,354 um2 and 77,714 instances with taps, of which 1,294 are delay cells. Shift and bist added 7 and 3.

Global routing at 0.45, 0.35 and 0.2 needed 14 extra rounds (F1: 3) and then found no overflow, 31.6% of the resources used (M2 50.3%, M3 51.4%, M4 37.8%), 859,927 um. At reserves of 0.5, 0.4 and 0.25 it was still removing overflow after 53 rounds and was stopped. Repair at global-route parasitics then met setup (+0.75 ps) and hold (+5.05 ps, 19 delay cells). The incremental routing of the repaired nets that closes the stage brought it to -222 ps setup and -41.8 ps hold: one data net (``place8316`` to ``_105572_``) took 375 ps of wire at 53.7 fF, and a gated clock net of the store 90 ps. The stage now routes every net again after repair; that gave 884,695 um of wire after 23 extra rounds, and -90.2 ps setup (22 endpoints) and -99.4 ps hold (17 endpoints) at global-route parasitics.

The detours are in one place. Comparing each net's global-route guides with the half-perimeter of its pins (a crude measure, since guides overlap and a net of many pins needs more than its half-perimeter), the 25 worst nets run 250 to 400 um beyond it and start in the band south of the keep-out, x 95 to 135 um and y 0 to 25 um, among them five gated clock nets of the store. Among nets of two or three pins, where the measure is fair, 54 have guides longer than twice their span plus 50 um, and 50 of them start in the 40 um tiles at x 80 to 160 um, y 0 to 40 um. The same measure on the tree database routed at three settings (0.45, 0.35, 0.2 as in the stage; M6 and M7 at no reserve; 0.3, 0.25, 0.15) gave 2,808, 2,794 and 2,721 nets over 50 um beyond their span, so the reserve does not decide it. The keep-out takes M1 to M5 and the bump square all layers, so traffic between the south-west and the south-east squeezes through the 17.5 um strip under the keep-out, which placement also fills. Global routing resolves that overflow by detours rather than by layer, and the detours then decide timing. This is the next run's first problem. One remedy was tried in a scratch build (run F4, not committed): the strip between the keep-out and the south edge kept free of cells by a placement blockage, with its rows removed. It made things worse at every stage: placement read -49.7 ps in func (F3: +2.5 ps), the first repair after the tree -92.6 ps, and global routing needed 25 extra rounds for more demand (1,282,307 against 1,246,155) before its repair stopped on GRT-0228 (an edge usage of 65,535 in the incremental router). The strip carries logic that the south pins on both sides of the keep-out need. The next attempt should leave the cells and give the traffic a way over the keep-out instead, judged at global route by the count of detoured nets of two or three pins.

Whether a port-path register lies within 30 ps of the mean clock arrival, which sign-off's clocks check asks at every corner, was measured with a scratch OpenSTA session (described under Sign-off below) on F2's global-route database: 273 of 2,450 register and corner pairs were further off, from -16.1 ps (``u_ingress.beat_data``) to +77.5 ps (``u_keys.hold_data``). The late ones hang on ``clkbuf_leaf_60_core_clk_regs`` and its neighbours in the north-west corner, whose stage read 108.7 ps at the fast corner at global route; the tree's balancing counts buffer levels, not wire.

Detailed route
--------------

Detailed routing of F3 ran at eight threads from the global-route database, with ``ROUTE_END_ITER=1`` so that it would end after a set number of passes. Pin access took 7 minutes. The first pass took 85 minutes (11 hours of processor time, 29.5 GB at its peak) and left 29,648 markers, on the same layers and of the same kinds as F1's 27,089::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    636      0    446      0     42      0     47      0
   EOL                  0    974      0    293      0    317      0     33      0     10      0      5
   Metal Spacing       41    513      0   1736      0   1514      0    414      0     76      0     23
   Recheck             15   4302      0   2762      0    869      0    232      0     51      0      2
   Short                0   1621     81   1338     58   1341     43    463     21     88      3     28
   eolKeepOut           0   6000      0   1068      0   1877      0    214      0     36      0     15

The pass moved in steps: 40% after 13 minutes, 50% after 25, 60% after 28, 70% after 40, 80% after 51, 90% after 56 and the last tenth in 29 minutes, so a few regions take most of the time. With 1,313 delay cells for hold in place of F1's 17,254 buffers, and no 10 um bin of cells above 86% after the tree (F1: 95% at global route), the pass was no faster and no cleaner, so cell crowding was not the cause that F1's record supposed. The detours of global routing (above) and the macros' pin walls are the likelier ones; the router wrote no marker file after its first pass, so the markers' places are still unread.

``-droute_end_iter 1`` runs passes 0 and 1, not one pass. The second pass took 122 minutes and left 5,327 markers; the stage took 3 hours 28 minutes in all (26.8 hours of processor time, 32.4 GB at its peak). The router's session then ended with ``invalid command name "-droute_end_iter"`` three seconds after it had written ``5_2_route.odb`` (11:34:06 and 11:34:09), on line 19 of a 17-line script, so make counted the stage as failed and the later stages used the database that it wrote. The likeliest cause is an edit of ``flow/route.tcl`` during the run: OpenROAD read the script as it went, the file had been rewritten in place with two more comment lines (and then restored under a new inode), and after ``write_db`` the session read on into the tail of the longer file, whose first line was ``{*}$end_iter``. A stub of the same script, run whole, passes ``-droute_end_iter 1`` to ``detailed_route`` and ends cleanly. Scripts must not be edited while a stage runs. The markers after the second pass, by kind and layer (most frequent)::

   Lef58EolKeepOut M2   900     Metal Spacing M3   740     Short M3        488
   Recheck M2           463     Lef58EolKeepOut M4 456     Metal Spacing M4 314
   Recheck M3           305     Lef58EolKeepOut M3 300     Short M4        234

and by 20 um tile (lower-left corner, um)::

   (140, 80) 637   (140, 0) 500   (140, 60) 399   (160, 80) 366   (120, 0) 253
   (160, 60) 228   (120, 60) 207  (160, 0) 180    (160, 20) 179   (100, 20) 138

So the markers left are in two places: the syndrome store's clock gates east of the keep-out (the 86% bin at x 150 to 160, y 80 to 90 lies in the first tile), and the band south of and beside the keep-out, where global routing detoured. Both are where the next run must make room.

Final database and GDS
----------------------

Fill, the final database, DEF and netlist took 22 seconds, and the GDS was streamed from the DEF in 18 seconds (121 MB, the three fakeram cells empty as allowed). The routed picture (``runs/routed.png``) is of this database. On it and its netlist the project's own checks passed, for the first time on a routed design of full size::

   layout check (routed): passed   utilization 53.8%, SLVT 271 of 72,759 cells (0.4%),
                                   74,807 nets routed, 16 chains traced against scan_chains_tree.txt
   PASS scan_shift chains 16 flops 14352
   PASS reset_x outputs 8 known from 70.25 ns to 370.25 ns after a 50 ns reset

The ECO round was not run, since its detailed routing would start from 5,327 markers.

Sign-off
--------

The whole sign-off run, ``signoff run signoff/hagetmau_ecu.toml --record`` at 14 jobs (``build/signoff/full``), ran on F3's final database, GDS and synthesized netlist in 31 minutes, every check in all three modes and both clocks. Its verdict is SIGNOFF FAIL: 21 checks passed; routing, drc, lvs, slack, clocks and electrical failed; sdc is open on the rows of ``signoff/pending``; frozen, antenna, rebuilt, levels, faults and record were not applicable (record wrote its 18 figures to ``runs/signoff.csv``, the first record). Excerpts::

   PASS  lock, size, placement, structure, design, grid, bench, coverage, crossings (9 of 9),
         equiv, parasitics, corners, macros, power, rtl, gatesim (22 of 22), ir, mutants,
         exceptions, constrained, goals
   FAIL  slack        setup -68.7 ps at SS (func and bist, 58 endpoints, u_trial.finish_valid to
                      u_trial.select_residual); hold -76.6 ps at FF (53 endpoints,
                      u_mac.residual to u_store.gen_row[15].residual_row), -65.8 ps at SS
   FAIL  electrical   slew up to 1.096 ns against 0.32 at 181 pins (SS), on u_store residual rows;
                      4 QN pins over their capacitance (54.8 fF against 46.08)
   FAIL  clocks       clock-pin slew at TT 213 ps against 60 (383 of 14,358 pins, the store's
                      gated branches); the port-path registers passed (port skew 33.8 ps)
   FAIL  routing      32 of 36 rule items, the router's markers (eol keep-out, spacing, cut
                      spacing, 11 cut shorts)
   FAIL  drc          10 of 13 rules, 413 markers on M4, M5 and V3 to V6 in the 72 windows that
                      the deck read, at x 145 to 160 um, y 7 to 18 and 85 to 95 um
   FAIL  lvs          140 shorts, VDD to VSS among them, from the unfinished routing
   PASS  ir           VDD 1.07%, VSS 1.28% (at most 2.4%), at the sustained run's power
   PASS  power        45.05 mW on the sustained run at SS (macros 18.3 mW, clock 4.1 mW,
                      leakage 1.05 mW)
   PASS  gatesim      every bench run, the BIST runs among them, on the synthesized and the final netlist

Every failure but sdc has the same two causes. Routing stopped with 5,327 markers, and the shorts, spacing and cut markers that routing, drc and lvs count are those markers, in the same two places. The timing and slew failures are on the nets that global routing detoured through the band under the keep-out and around the store's clock gates (the worst hold path runs from ``u_mac.residual`` into the store's residual rows, whose gated clock nets were among the detoured ones), and no repair ran after routing. The ECO round is written for these, and was not run because its routing would start from the same markers. The failed items stand in ``signoff/pending`` with these figures.

The port-path clock limit that the scratch session above measured is what the clocks check judges; on the final database it passed, so the useful-skew buffer's +30.3 ps at global route did not carry over.
