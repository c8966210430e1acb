Sixth clean run
===============

The sixth clean run is one ``make signoff`` in a fresh clone of commit ac6a7ed with an empty build folder, from 21:35 at four threads (ten in detailed routing and the ECO round). It is the fifth clean run's flow (:doc:`fifth_clean_run`) with the route gate's margins passed to it, 20 ps on register paths and -15 ps on port paths. It passed the route gate, routed, and was stopped in the ECO round's rerouting, whose log ends in its second pass, when the machine's session ended. It has no sign-off verdict.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 214
   * - floorplan and grid
     - 153
   * - placement
     - 447
   * - clock tree with the test-enable trees
     - 337
   * - repair in func, shift, bist and func again
     - 749
   * - global route and repair
     - 613
   * - route gate in func, shift and bist
     - 220
   * - detailed routing
     - 5,301
   * - extraction
     - 65
   * - ECO round before its rerouting
     - 767

The ECO round's rerouting started at 00:03 and was in its second pass when the session ended.

Route gate
----------

From ``build/flow/reports/route_gate_MODE.txt``::

   func register paths: worst setup 30.57 ps at global route, margin 20.0 ps, met,
     u_trial.queue_read[1]$_SDFFE_PP0P_/QN to u_trial.next_key[2]$_DFFE_PP_/D
   func port paths: worst setup -10.71 ps at global route, margin -15.0 ps, met,
     pad_key_id[0] to u_ingress.open_loaded$_DFFE_PP_/D
   shift register paths: worst setup 744.62 ps, port paths 904.72 ps, met

Bist read the same as func on both.

Detailed routing
----------------

Twenty passes left one metal spacing marker on M3 and 720,812 um of wire. The ECO round routes the nets of such markers afresh.

Routed setup
------------

The ECO round's first reading of the routed database at its own extraction (``5_2_route.spef``), func at SS, was -17.07 ps, on the ``pad_key_id[0]`` port path to ``u_ingress.open_loaded``. Its routed view, with 78 nets at their estimate, read -15.94 ps on the same path before and after two setup repairs, which could not improve it. The ten worst endpoints as sign-off reads them, from the round's log:

.. list-table::
   :header-rows: 1

   * - setup (ps)
     - path
   * - -15.94
     - ``pad_key_id[0]`` to ``u_ingress.open_loaded``
   * - 37.83
     - ``key_valid`` to ``u_keys.hold_data[120]``
   * - 39.52
     - ``key_valid`` to ``u_keys.hold_id[0]``
   * - 40.77
     - ``key_valid`` to ``u_keys.hold_data[184]``
   * - 41.80
     - ``u_trial.next_entry[4]`` to ``u_trial.current_syndrome[10]``
   * - 43.48
     - ``u_trial.next_entry[4]`` to ``u_trial.current_syndrome[43]``
   * - 43.66 to 43.82
     - ``key_valid`` to four more ``u_keys.hold_data`` bits

So every register path stood at 41.8 ps or more after routing, against -21.1 ps in the third clean run's routed database and -5.2 ps at the fourth's sign-off, and ``u_trial.finish_valid`` no longer appears among the worst paths. The one miss was the port path that the route gate had let through at -10.71 ps: it read 5 to 6 ps worse routed, not 15 ps better as in the fourth clean run, so the gate's port margin of -15 ps rested on one run's reading that this run did not repeat. Its cause is the placement of the registers that ``pad_key_id`` selects, far from the ports (:doc:`fifth_clean_run`, section What global route read). Commit f6651c8 holds those 72 registers by the ports during global placement; from the same synthesis, global route then read the port paths at +30.14 ps.

Hold, at SS and FF together, read 2.64 ps at its worst before the round and 5.10 ps after its repair, which added 23 hold buffers and 17 delay cells on port paths.

Stage table
-----------

``flow/stage_slack.tcl`` timed the run's placement, tree, global-route and routed databases in func at SS, as :doc:`stage_table` describes (section Commands, without the sign-off readings, which this run has none of), and ``flow/stage_table.py`` joined the 200 worst endpoints at the routed extraction, all 200 across the four readings. A loss is the slack before a step less the slack after it, in ps::

   slack at route from -17.4 to 60.2 ps, 52.5 ps at rank 100

   loss per step over the 200 worst (ps)
   step                      joined     mean   median  largest
   place>tree                   200     28.5     30.3     99.4
   tree>grt                     200     -4.8     -4.5     51.6
   grt>route                    200     -9.7    -11.0     28.6

   family                        count  worst  place>tree  tree>grt  grt>route
   key_valid (port)                171   37.5        28.9      -7.2      -10.8
   u_trial.count                    11   51.6       -14.2      14.1      -16.5
   u_trial.next_entry                9   41.8        93.1      14.1       19.8
   u_trial.queue_read                5   46.9         4.2      -0.7      -17.8
   pad_key_id (port)                 2  -17.4        12.7     -34.3        6.3

Against the fourth clean run (19.3, 20.8 and 19.5 ps lost a step), global route and detailed routing now give margin back on the worst endpoints rather than take it: the fanout limit and the fitted placement estimate leave the routed wires no longer than the estimate on these paths. The tree step still costs 28.5 ps on the mean, which the 20 ps margin at placement and the repair after the tree cover. The ``pad_key_id`` port path is the only family that lost margin in routing.

What was not done
-----------------

The ECO round's rerouting, the final views, the GDS, the sign-off command and the hand-off were not run. The figures above are the flow's own readings from its logs, not sign-off's.
