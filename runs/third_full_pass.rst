Third full pass
===============

Run F5 starts from F1's placement, as F3 did (func +2.5 ps, 69,779 cells, 52.2%), and changes the clock-tree and global-route stages. The tree stage and its repair sessions ran at four threads, and detailed routing at ten. (F4 was a scratch run, recorded in :doc:`second_full_pass`.)

What changed after F3
---------------------

F3's detailed routing left its markers in two places (:doc:`second_full_pass`): the syndrome store's clock gates east of the keep-out, and the band beside and under the keep-out, where global routing had detoured a few dozen nets when it routed every net again after repair.

* The store's 128 clock gates are split by place before the tree is built (``flow/icg_clone.tcl``). In F3 the sinks of one gate spanned 49 x 52 um, since placement puts a row's flip-flops by bit across the store, and the tree builder gave each gate a subtree over that area: about 1,150 buffers, with the gates and the subtrees' roots in two 10 um bins at 75% and 86% of their area. Now each gate's flip-flops are grouped by k-means into groups of at most 16, and each group gets an ICGx8DC of its own with the same clock, enable and test inputs, placed at a flip-flop near the group's centre with at most one gate in a 4 um square; the gated nets get no tree (``set_cts_config -skip_nets``). 128 gates became 576.
* The tree builder moves every clock gate to the centre of its output net, which put the split gates back into piles (47 in one bin at 89%), so the clock stage puts them back after the build.
* The gate balance puts one buffer ahead of a tree buffer whose gates are all early, instead of one ahead of each gate.
* Global routing no longer routes every net again after its repair. The repair runs up to three rounds, each routing only the nets that it changed, and measuring again what the incremental routing made of them.
* Detailed routing runs at ten threads.

The gate size and spacing were chosen in scratch sessions: the output slews by swapping every gate's cell on the global-route database of a first F5 attempt with ICGx3 gates (its detailed routing was stopped during pin access once the slew was read), the bins by splitting on F1's placement and legalizing (slow corner, global-route parasitics for the slew)::

   gate        sinks   gates   worst gate output slew   densest 10 um bin before the tree
   ICGx3        16      576          147.1 ps                  75% (2 um squares, after the tree)
   ICGx5        16      576           93.7 ps
   ICGx6p67DC   16      576           69.6 ps
   ICGx8DC      16      576           59.3 ps                  73% (2 um squares), 68% (4 um)
   ICGx5        12      704                                    64% (4 um)

At the typical corner the kit's ICGx8DC output slew is about two thirds of that at the slow corner (24.3 ps against 37.3 ps at 80 ps input slew and 23 fF), and sign-off holds clock pins to 60 ps at the typical corner, so ICGx8DC leaves margin where ICGx5 would not. ICGx8DC is as large as ICGx6p67DC (2.592 um).

Clock tree and repair
---------------------

The tree stage split the 128 gates into 576 (the largest group 83.1 um across in x plus y), built the trees with the gated nets left out (144 leaf buffers for the gates, 262 for the registers), put the 576 gates back where the split had placed them, and balanced the gates with 205 buffers in four rounds (F3: 97 ahead of the 128 gates, below which the builder had put about 1,150). It padded 1,301 clock cells (F3: 1,760), and the chains in tree order came to 79,025 um between neighbours (F3: 90,016). Cell area by 10 um bin after the tree, in percent (rows from north to south, y 120 to 0 um; the store is the block of bins at x 120 to 190 um)::

   y\x   0 10 20 30 40 50 60 70 80 90 100 110 120 130 140 150 160 170 180 190 200
   120  43 43 45 10 13 12  2  1 24  2  1  15   9   2   1  23   2  55  56  58  14
   110  20  .  .  . 30 50 51 53 51 51  52  48  52  47  52  49  36  55  57  64  12
   100  18  .  .  . 28 50 56 51 50 50  50  53  49  60  65  58  62  58  50  45  12
    90  17  .  .  . 28 57 59 54 50 51  51  48  51  66  65  62  61  64  52  45  14
    80  19  .  .  . 28 47 52 51 52 50  49  57  61  65  61  65  66  66  60  50  13
    70  18  .  .  . 24 48 48 50 50 50  54  60  59  65  63  62  66  64  58  48  13
    60  19  .  .  . 29 47 53 51 51 53  50  52  65  65  63  65  59  62  48  48  14
    50  19  .  .  . 27 49 48 48 49 49  49  50  62  63  63  64  63  59  48  46  12
    40  18  .  .  . 28 49 48 51 52 55  52  39  15  17  25  25  59  60  49  38   4
    30  18  .  .  . 24 47 45 59 56 60  61  37   .   .   .   2  56  63  67  65   9
    20  19  .  .  . 24 52 59 55 58 61  67  34   .   .   .   3  62  64  64  59   1
    10  32 26 28 24 46 54 52 51 51 64  63  53  42  48  52  54  69  63  48  18   1
     0  17 37 52 55 52 52 49 48 48 55  58  57  62  63  59  57  54  51  19   9   2

The densest bin is at 69% (F3 after its tree: 86%, with 11 bins above 65% against 6 here). Repair in func, shift, bist and func ended at -14.6 ps setup and +5.0 ps hold, 17,477 um2.

Global route
------------

The first routing needed one extra round and found no overflow, 30.5% of the resources used (M2 49.2%, M3 50.7%, M4 36.1%), 841,304 um (F3: 859,927 um after 14 extra rounds). The three repair rounds read::

   global route repair round 0: worst setup slack -58.4 ps, worst hold slack -11.3 ps
   global route repair round 1: worst setup slack -1.5 ps, worst hold slack -7.6 ps
   global route repair round 2: worst setup slack 1.9 ps, worst hold slack 5.3 ps

and the stage ended at +1.9 ps setup and +5.3 ps hold, 17,490 um2 (134 delay cells added). Among the 63,409 nets of two or three pins, none has guides longer than three times its pins' span plus 60 um; in F3, after every net was routed again, 28 had, up to 479 um of guide for an 82 um span, all in the band beside and under the keep-out. The same scratch measure as in :doc:`second_full_pass`, so a crude one.

The clock-pin slew that sign-off limits to 60 ps at the typical corner was read in a scratch OpenSTA session with the kit's typical Liberty on this database at global-route parasitics: the gates' outputs reach at most 41.2 ps, but 275 of 14,934 clock pins are above 60 ps, up to 104.9 ps, all on the store's gated nets (F3's sign-off run: 383 pins, up to 213 ps). The gated nets are long: a group of 16 of one row's flip-flops spans 40 to 70 um in x plus y for most gates (473 of 576), because the row is spread over the store, and its wire takes most of the slew.

Detailed route
--------------

Detailed routing of F5 ran at ten threads with ``ROUTE_END_ITER=3`` (four passes), from 14:20 to 15:45, 85 minutes in all (F3: 3 hours 28 minutes for two passes at eight threads), with 31.0 GB at its peak. Pin access took 6 minutes. By pass::

   pass   minutes   markers after it    F3
   0       25.5       24,281           29,648 (85 minutes)
   1       27.7        3,822            5,327 (122 minutes)
   2       17.1        2,435
   3        8.0          174

The first pass moved evenly (50% after 10 minutes, against 25 minutes in F3), so the few regions that held F3's passes back are gone. The 174 markers left, by kind and layer::

   Viol/Layer          M1     M2     M3     M4     V4     M5     M6
   CutSpcTbl            0      0      0      0      2      0      0
   EOL                  0      3      1      1      0      0      0
   Metal Spacing        0      2     18      2      0      0      0
   Recheck              1     37     38     13      0      5      1
   Short                0      3     13      8      0      0      0
   eolKeepOut           0     12      9      5      0      0      0

and by 20 um tile (lower-left corner, um): (180, 20) 29, (140, 80) 20, (120, 0) 19, (180, 80) 17, (140, 60) 17, (140, 0) 9, the rest 7 or fewer. The pass limit, not the router, ended the run: the fourth pass removed 93% of what the third had left.

Final database and GDS
----------------------

Fill, the final database, DEF and netlist took 20 seconds, and the GDS was streamed in 16 seconds, from 15:45 on. The routed picture (``runs/routed.png``) is of this database.

Sign-off
--------

``make signoff ROUTE_END_ITER=3`` ran the whole sign-off command on F5's final database, GDS and synthesized netlist at eight jobs (``build/signoff/full``), while other runs shared the machine, in about an hour. Its verdict is SIGNOFF FAIL: 21 checks passed; electrical and record failed; routing, drc, lvs, slack, clocks and sdc are open on the rows of ``signoff/pending``; frozen, antenna, rebuilt, levels and faults were not applicable. Excerpts, against F3's whole run::

   PASS  lock, placement, size, structure, design, grid, equiv (the split gates proved as
         enables), crossings (9 of 9), parasitics, corners, bench, power, coverage, ir, macros,
         gatesim (22 of 22, the BIST runs among them), exceptions, constrained, rtl, mutants, goals
   OPEN  routing     14 of 18 items fail, from the 174 markers                    (F3: 32 items)
   OPEN  drc         5 markers in 3 rules (M4.AUX.3, M4.S.2, V4.S.1-2-3)          (F3: 413 in 10)
   OPEN  lvs         7 shorts                                                     (F3: 140)
   OPEN  slack       setup -36.7 ps at SS, 29 endpoints, u_trial.finish_valid to
                     u_trial.select_residual                                      (F3: -68.7, 58)
                     hold -1.7 ps at FF, 2 to 4 endpoints, key_data[220] to
                     u_keys.hold_data[220]                                        (F3: -76.6, 53)
   FAIL  electrical  slew 0.51 ns at FF against 0.32 on 121 to 142 pins: the SE pins of the
                     split gates (F3: 1.096 ns at 181 pins); the capacitance row that nothing
                     failed under any more had to be removed
   OPEN  clocks      clock-pin slew 105.7 ps at TT against 60 at 261 of 14,358 pins, the
                     store's gated nets                                           (F3: 213 ps, 383)
   PASS  ir          at the sustained run's power
   PASS  power       47.61 mW (F3: 45.05 mW)
   FAIL  record      setup, hold, power and wire length moved from F3's record: -36.7 against
                     -68.7 ps, -1.7 against -76.6 ps, 47.61 against 45.05 mW, 704,430 against
                     735,150 um
   OPEN  sdc         the locked limits' rows, as before

Every routing item, the drc markers and the lvs shorts come from the 174 markers that the fourth pass left; the router was ended by setting, not stuck. The setup and hold misses are what routing added to a design that met both at global route, and no repair ran after routing. The slew failure is on the test-enable nets of the split gates: the repair at global route runs in func, where case analysis holds ``scan_en`` and ``test_mode``, so those nets went unrepaired, and one buffer drives the SE pins of up to 44 gates. The clock-pin slew is on the store's gated nets, each of 16 flip-flops over 40 to 70 um. The power rose by 2.6 mW with the 576 ICGx8DC, whose clock pins toggle every cycle. The failures stand in ``signoff/pending`` with these figures. The record was then renewed from F5 with ``signoff run --only slack,power,routing --record`` (``build/signoff/record``, 25 minutes), which wrote F5's setup and hold slack, power and wire length to ``runs/signoff.csv`` and read the same slack and routing items as the whole run.

The project's own checks ran after the sign-off command in ``make signoff``. The reset simulation passed (``PASS reset_x outputs 8 known from 70.25 ns to 370.25 ns after a 50 ns reset``); the layout check and the scan shift simulation failed there because they read the chain list that the stray ``make`` above had rewritten. F5's chain list was then made again by running the clock stage of F5's commit on F1's placement in a scratch folder, and both checks were run again on F5's final database and netlist with it::

   layout check (routed): passed   utilization 54.2%, SLVT 248 of 72,499 cells (0.3%),
                                   74,551 nets routed, 16 chains traced against the list
   PASS scan_shift chains 16 flops 14352

Since the layout check traces every chain of the database against the list, its pass shows that the list made again is F5's.

After F5
--------

Two changes answer F5's sign-off, and each was run through global routing only:

* Groups of at most 8 flip-flops within 45 um, as ICGx5 (committed after F5). Scratch tree and global-route runs from F1's placement, each with one func repair session, read the clock-pin slew at the typical corner on their global-route databases (the scratch OpenSTA session above): groups of 10 as ICGx5 left 51 pins above 60 ps, up to 72.0 ps; groups of 8, 8 pins up to 65.8 ps, all in groups over 60 um. Run F6, with the 45 um bound and the whole tree stage (1,112 gates, 349 balance buffers, 2,131 padded clock cells), has none above 60 ps (worst 47.3 ps, on free registers) at global route, +0.1 ps setup and +5.0 ps hold after the repair rounds, 838,187 um and no detoured net.
* Electrical repair at global route with ``scan_en`` and ``test_mode`` switching (``flow/grt.tcl``). On F6's tree (scratch run F10) the first round buffered 15 nets with 26 buffers, and no SE pin was above 320 ps in shift at global route (worst 290.6 ps, against 136 of 1,112 above it in F6).

F6's detailed routing was started at 15:50 and was killed at 60% of its first pass by a stray ``pkill`` meant for another process, whose pattern matched the router's script, so neither change has been through routing or sign-off. That other process was a stray ``make`` for the routed picture, run in the checkout after the gate change had been committed: it rebuilt the tree and global-route databases of ``build/flow`` with the new gates while F5's sign-off run was reading F5's final views, and rewrote ``reports/scan_chains_tree.txt`` before the project's own checks ran (above). F5's routed and final databases, GDS and netlist were not touched.
