First full pass
===============

Run F1 took the N = 4 design from the synthesized netlist at the fixed outline of 204 x 165 um through placement with scan chains, both clock trees with repair in every mode, and global routing. Its detailed routing did not converge and was stopped, so the ECO round, fill, GDS and the whole sign-off run were not reached. All stages ran at four threads, and detailed routing at eight.

Placement
---------

The chains are stitched after global placement, and the placed design repeats the P3 picture with the outline widened by 7 um. Cells and macros fill 52.2% of the core less the keep-out, which fixes the outline (see the specification, section on the outline).

.. list-table::
   :header-rows: 1

   * - mode
     - WNS at placement (ps)
   * - func
     - +2.5
   * - bist
     - +2.5
   * - shift
     - +606.5

Two faults of the first attempt were found in the reports and fixed before this run. ``buffer_ports`` had been moved after global placement, which left every port buffer at the origin until legalization and gave ``-769 ps`` at ``u_keys.hold_data[265]``; it runs ahead of placement again. ``scan_en`` reached 14,353 scan enables without a buffer, because ``buffer_ports`` and ``repair_design`` leave alone a net that case analysis holds: the shift report showed a 74 ns slew on it. The flow now puts a buffer on ``scan_en`` and ``test_mode`` at their pins and lets both switch while it repairs shift (``flow/modes.tcl``).

Clock tree
----------

The first tree gave 15,373 hold buffers in func and still missed hold by 45 ps. The clock paths showed why::

   u_store.gen_row[17].syndrome_row[52]$_DFF_P_/CLK   209.5 ps (fast)   gated branch
   u_mac.product_line[5]$_DFF_P_/CLK                   304.1 ps (fast)   free register

and the macros' clock pins, hung on register leaves, arrived 20 to 110 ps after the registers' median at both corners (``u_hold_3.u_ram/rclk`` 476 ps against a median of 367 ps at SS). Each macro now gets a leaf-level buffer of its own, and a balancing loop puts buffers ahead of each clock gate and macro buffer until its registers are within 10 ps of the free registers' mean at SS (97 buffers). The hold count did not fall much (about 8,400 endpoints, 15,412 buffers): most of it comes from the 5% early and late derates on 250 to 300 ps of clock path that diverges near the root, which every chain link (QN to SI) and every input at a zero minimum delay pays at FF. Hold repair needed ``-max_buffer_percent 40`` to finish.

A second fault stopped the first tree run: an input delay that refers to a register pin (the port budgets after the tree) cannot be replaced in an OpenSTA session, so every mode is now repaired in a session of its own (``flow/repair.tcl``), func, shift, bist and func again.

.. list-table::
   :header-rows: 1

   * - stage
     - func setup (ps)
     - hold (ps)
     - hold buffers
     - area
   * - after the tree, func
     - -12.0
     - -34.4
     - 15,412
     - 
   * - after shift, bist and func
     - -4.9
     - +5.0 (shift +4.7)
     - 885 and 497 more
     - 18,494 um2
   * - global route, after repair
     - -22.4
     - -11.8
     - 460 more
     - 18,528 um2

The remaining setup path is ``pad_key_id`` into ``u_ingress.open_loaded``, the key-loaded lookup that the west pins feed.

Global route
------------

Global routing found no overflow in three extra iterations, with 29.9% of the resources used (M2 48.9%, M3 51.1%, M4 35.8%, M5 24.9%, M6 12.8%, M7 3.5%) and 827,101 um of wire.

Detailed route
--------------

Detailed routing ran at eight threads from the global-route database and was stopped before it converged. Its first pass took 82 minutes and 29 GB and left 27,089 markers::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    535      0    369      0     30      0     25      0
   EOL                  0    911      0    294      0    262      0     25      0      9      0      2
   Metal Spacing       50    540      0   1569      0   1174      0    348      0     95      0      7
   Recheck             10   4242      0   2780      0    954      0    183      0     22      0      5
   Short                0   1524     63   1219     48    958     41    357      5     39      4     18
   eolKeepOut           0   5844      0    950      0   1404      0    141      0     27      0      6

The second pass had reached 20% after 21 minutes, which put the end of routing hours away, and the run was stopped there. The markers sit on M2 to M4, the pin access layers. Global routing had counted the grid's straps and via stacks at only 3 to 5% of the tracks on M2 to M4 beyond the set adjustments (capacity cut by 48.8%, 38.3% and 24.6% against adjustments of 0.45, 0.35 and 0.2), and found no overflow, so the markers point at local crowding rather than at a shortage of tracks. The 17,254 hold buffers (15,412, 885 and 497 after the tree, 460 at global route) each sit next to their load, beside the scan flip-flops and the macros' pins, and they raise the cell count from 69,779 to about 89,000. A count of cell area in 10 um bins shows where::

   bin (um)               placed    global route   hold buffers
   x 150-160, y 80-90     59.2%     95.0%           90
   x 160-170, y 70-80     59.9%     87.2%          117
   x 170-180, y 90-100    58.7%     87.2%          139
   x 130-140, y 70-80     58.5%     86.8%          138

   bins over 70%          0         37 of 306

Placement left no bin above 60%, and the tree stage's hold buffers then filled the east half, where the syndrome store, the trial bank and their scan chains sit, to 80 to 95%. That crowding, not the grid, is the likely cause of the markers. The next run should give the hold buffers room (padding on the scan flip-flops through placement, or a spreading pass after hold repair) and cut their number, and judge both by these bins at global route. Of the 6,377 endpoints below zero hold slack after the tree (8,364 within the 5 ps margin), 5,336 were chain links from QN to SI. The chains are stitched before the tree exists, so neighbours in a chain often hang on different leaves and pay the derates on both branches; restitching after the tree, leaf by leaf, would keep most links on one leaf. The route stage now writes the markers after every pass, so that their places can be checked against the bins.

The stages after routing were run on the global-route database instead, in a scratch build folder, to check their scripts: fill placed 107,886 cells in all three threshold voltages (the first attempt with LVT fill alone stopped at DPL-0050, no fill for the RVT implant), the GDS was streamed from the DEF in 10 seconds with the three fakeram cells empty as allowed, the layout check passed on the filled database, and the scan shift and reset simulations ran on its netlist, which has the clock trees and all hold buffers (results below). None of these is a result of F1, because that database is not routed.

Both simulations first failed to compile: the clock stage had named the gate delay buffers and their output nets alike (``gate_delay12601``), which Verilog does not allow, and the sign-off command's netlist reader stopped on the same clash. The names are now ``gate_delay_buffer`` and ``gate_delay_clock``; F1's databases keep the old names, and for these checks the 97 instances were renamed in the scratch copy. The simulations then passed::

   PASS scan_shift chains 16 flops 14352
   PASS reset_x outputs 8 known from 70.25 ns to 370.25 ns after a 50 ns reset

Chains 0 to 13 arrive at ``scan_out`` in the polarity of ``scan_in`` and chains 14 and 15 inverted, as their lengths give, so the hold buffers in the chains invert nothing. On the same scratch database, with a copy of the sign-off configuration that points at it, these sign-off groups passed: placement, macros, grid, structure, equiv and rtl (RTL against the final netlist with ``scan_en`` and ``test_mode`` at 0; 193 of 45,281 compare points rest on 20,000 random cycles rather than a proof). Crossings failed first with 58 unlisted crossings, since the configuration named none. The configuration now lists the two handshake synchronizers, both resets and the two groups of handshake data as qualified, and crossings then passed, 9 of 9. The gate simulation group passed 22 of 22 items, every bench run on the synthesized netlist and on this netlist from three random starts and from all ones, the two BIST runs among them. Power and drop could not run there, because the command extracts its parasitics from routed wires (``extraction found no routed net``).

IR drop at the floorplan
------------------------

The floorplan estimate for the fixed outline, with every cell at a toggle rate of 0.2 (31.7 mW) and the macros at 18.0 mW, gave 12.83 mV (2.04%) on VDD and 12.50 mV (1.98%) on VSS, against 2.4% at the workload's power. The worst points are the syndrome store's clock gates at about (123, 113) um. The sign-off drop, with the sustained run's activity, has not been run.

Not run
-------

The ECO stage (``flow/extract.tcl`` and ``flow/eco.tcl``), the final database of F1, its GDS, the whole sign-off run and ``make signoff`` were not run, because detailed routing did not finish. The sign-off groups that need no layout were run on their own and passed: lock, design, size, bench, coverage and mutants (29 of 30 and 19 of 20).
