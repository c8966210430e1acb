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

The gate size and spacing were chosen on scratch sessions of F5's databases, measured as follows (slow corner, global-route parasitics for the slew)::

   gate        sinks   gates   worst gate output slew   densest 10 um bin before the tree
   ICGx3        16      576          147.1 ps                  75% (2 um squares, after the tree)
   ICGx5        16      576           93.7 ps
   ICGx6p67DC   16      576           69.6 ps
   ICGx8DC      16      576           59.3 ps                  73% (2 um squares), 68% (4 um)
   ICGx5        12      704                                    64% (4 um)

At the typical corner the kit's ICGx8DC output slew is about two thirds of that at the slow corner (24.3 ps against 37.3 ps at 80 ps input slew and 23 fF), and sign-off holds clock pins to 60 ps at the typical corner, so ICGx8DC leaves margin where ICGx5 would not. ICGx8DC is as large as ICGx6p67DC (2.592 um).
