Seventh clean run
=================

The seventh clean run is one ``make signoff`` in a fresh clone of commit 2e45c52 with an empty build folder, from 02:01 at four threads (ten in detailed routing and the ECO round). Its flow is commit f6651c8's: the sixth clean run's (:doc:`sixth_clean_run`) with the 72 registers that take ``pad_key_id`` held by the AES ports during global placement, and the route gate's margins at 20 ps on register paths and -15 ps on port paths. It ran every stage to the GDS and started the sign-off command at about 05:14. The session ended before the sign-off command did, and the build folder was not there when the next session began, so the run has no sign-off verdict, no hand-off views and no record run. The figures below were read from the flow's reports and logs while it ran.

Stage times
-----------

From ``build/flow/logs/times.txt``, in seconds:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 214
   * - floorplan and grid
     - 18 and 122
   * - placement
     - 474
   * - clock tree with the test-enable trees
     - 351
   * - repair in func, shift, bist and func again
     - 198, 136, 152 and 155
   * - global route and repair
     - 518
   * - route gate in func, shift and bist
     - 70, 50 and 66
   * - detailed routing
     - 5,326
   * - extraction
     - 50
   * - ECO round before its rerouting
     - 637
   * - ECO round's rerouting
     - 2,964
   * - final views and GDS
     - 27 and 23

Route gate
----------

Func and bist read +31.42 ps on register paths and +30.14 ps on the ``pad_key_id`` port paths at global route, against the 20 ps and -15 ps margins; shift read 744 ps and 922 ps.

Setup, func at SS
-----------------

``flow/stage_slack.tcl``, worst setup endpoint in each database:

.. list-table::
   :header-rows: 1

   * - database
     - worst setup (ps)
   * - placement
     - +24.44
   * - after the clock tree and its repair
     - +20.85
   * - global route
     - +30.14
   * - routed, before the ECO round
     - +41.96

The ECO round, reading the routed database at its own extraction with the slow and fast corners loaded, read +37.22 ps; its routed view read +41.96 ps at worst, from ``u_mac.residual[9]`` to the enable of a clock-gate clone of the store's residual rows, and +48.14 ps on the ``pad_key_id`` port path. The round added or resized 123 cells, 56 of them delay cells on port paths for hold, which it took from 0.15 ps to 5.06 ps at SS and FF together, and rerouted 232 nets. Detailed routing left one marker and 724,946 um of wire, and the round's rerouting 725,145 um.

Stage table
-----------

``flow/stage_table.py`` on the four readings above, without sign-off's, which the run has none of. The 200 worst endpoints at the routed extraction read 42.0 to 72.9 ps. The mean loss a step over them, the slack before a step less the slack after it, was 34.3 ps from placement to the tree, -7.2 ps from the tree to global route and -20.0 ps from global route to routing. Routing gave margin back on the worst endpoints, as in the sixth clean run (-9.7 ps), where the fourth had lost 19.5 ps; the ``pad_key_id`` port path read 18.4 ps better routed than at global route, where the sixth had read 6.7 ps worse.

What was not done
-----------------

The sign-off command's verdict, the project's checks after it, the record run with ``--record`` and ``make handoff`` were started or waiting when the session ended, and their outputs were lost with the build folder. The run's figures therefore stand only as the flow's own readings. The eighth clean run repeats this flow with the route gate's port margin at 20 ps.
