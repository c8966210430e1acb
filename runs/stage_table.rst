Setup slack by stage
====================

The fourth clean run (commit 9634545) missed setup at sign-off by 5.2 ps in the func mode at SS, on five endpoints that all start at ``u_trial.finish_valid``. This record follows the 200 worst setup endpoints of that mode and corner back through the run's databases, to show at which step of the flow their margin was lost. Each database was timed again in OpenROAD as its own stage had timed it, with the func constraints read by ``read_constraints func`` (``flow/modes.tcl``), and every setup endpoint was written with its slack and startpoint by ``flow/stage_slack.tcl``. ``flow/stage_table.py`` joins the readings by endpoint name and forms the tables below.

Readings
--------

Every reading is at the slow corner alone. The WNS and TNS of each equal those that the stage's own log gives at its end (for the tree, the last func repair, and for the routed database, the ECO round's first report), so the readings time the design as the flow did. ``5_cts.odb`` is a copy of ``5_cts_func.odb``, the second func repair, which ends the tree and repair stage.

.. list-table::
   :header-rows: 1

   * - reading
     - database
     - parasitics
     - clocks
     - WNS (ps)
     - TNS (ps)
   * - place
     - ``4_place.odb``
     - placement estimate
     - ideal
     - 2.52
     - 0.00
   * - tree
     - ``5_cts.odb``
     - placement estimate, clock wires at M5 as in the repair
     - propagated
     - -21.51
     - -41.64
   * - grt
     - ``5_1_grt.odb``
     - global-route estimate
     - propagated
     - -2.46
     - -3.84
   * - route
     - ``5_2_route.odb``
     - ``5_2_route.spef``
     - propagated
     - -21.13
     - -169.47
   * - signoff
     - ``6_final.odb``
     - sign-off's ``SS.spef``
     - propagated
     - -5.23
     - -7.65

With propagated clocks the port budgets count from the register nearest the registers' mean clock arrival, as in every stage after the tree. A SPEF is read before the constraints and again after them, as sign-off reads it, so that this register is chosen on the extracted tree.

The signoff column is the sign-off command's own list of setup slacks for func at SS (``timing/func/SS/sta.tsv`` of the whole sign-off run), of which the worst is kept where two clocks capture one endpoint. ``flow/stage_slack.tcl`` on ``6_final.odb`` with sign-off's ``SS.spef`` gave the same WNS and TNS and agreed with it to within 0.001 ps on all 200 endpoints. An extraction of ``6_final.odb`` by ``flow/extract.tcl`` came out identical to ``SS.spef`` below its header, and timed the same. The route and signoff columns therefore rest on the same extraction, and the last step measures the ECO round and its rerouting alone, since fill changes no timing.

Endpoints are register D pins, clock-gate enables and output ports, and their names held through every stage. The 31,346 endpoints after the tree are the same set at global route, after routing and at sign-off. Placement has 30,362 of them, and the other 984 are the enables of the clock gates that the tree stage splits. So 198 of the 200 were joined across all readings. The two others are enables of split gates (``u_store.gen_row[9].u_residual_gate.u_icg_clone1`` and ``u_store.gen_row[21].u_residual_gate.u_icg_clone2``), which are left out of the steps that start at placement. 124 of the 200 have the same startpoint in every reading, and the others change only between bits of one register (``u_trial.count[0]`` at placement and ``u_trial.count[2]`` later, ``u_trial.queue_read[0]`` and ``[1]``), so each endpoint stays in one family.

Losses per step
---------------

A loss is the slack before a step less the slack after it, in ps, so a positive figure is margin lost. The largest is the largest loss of any one endpoint. The 200 worst range from -5.2 to 34.3 ps at sign-off, and the 100th is at 24.2 ps.

.. list-table::
   :header-rows: 1

   * - step
     - mean (200)
     - median (200)
     - largest (200)
     - mean (100)
     - median (100)
     - largest (100)
   * - place to tree
     - 19.3
     - 18.4
     - 39.5
     - 21.3
     - 19.7
     - 39.5
   * - tree to grt
     - 20.8
     - 28.6
     - 50.0
     - 22.7
     - 30.3
     - 50.0
   * - grt to route
     - 19.5
     - 23.4
     - 54.5
     - 19.3
     - 23.3
     - 40.4
   * - route to signoff
     - -9.8
     - -13.1
     - 9.1
     - -8.4
     - -9.7
     - 9.1
   * - place to signoff
     - 50.3
     - 61.3
     - 84.3
     - 54.9
     - 66.7
     - 84.3


From placement to sign-off the 200 worst lost 50.3 ps on average (median 61.3 ps). The tree, global route and detailed routing take about the same share, 19.3, 20.8 and 19.5 ps in the mean. The ECO round gave back 9.8 ps on average (median 13.1 ps), but it still took up to 9.1 ps from single endpoints, among them two of the five that fail (``u_trial.select_syndrome[56]`` 9.1 ps and ``u_trial.select_syndrome[3]`` 7.1 ps). The 100 worst lose about 2 ps more than the 200 at the tree and at global route, the same in routing, and get 1.4 ps less back from the ECO round, 54.9 ps in all.

Note that every stage repairs setup only up to its own target (zero slack at placement and after the tree, 15 ps at global route, 16 ps in the ECO round). A path far above the target keeps the whole change of the estimate, while a path near it is brought back, so a loss is the change of the estimate net of the stage's repair. The 200 are also chosen at sign-off, which favours the paths that lost most.

Worst endpoints
---------------

Slack in ps at each reading, with the Yosys cell suffix taken off the names.

.. list-table::
   :header-rows: 1

   * - rank
     - endpoint
     - startpoint
     - place
     - tree
     - grt
     - route
     - signoff
   * - 1
     - ``u_trial.select_syndrome[3]/D``
     - ``u_trial.finish_valid/QN``
     - 46.6
     - 27.8
     - 26.8
     - 1.8
     - -5.2
   * - 2
     - ``u_trial.select_residual[20]/D``
     - ``u_trial.finish_valid/QN``
     - 47.2
     - 33.5
     - 21.6
     - -0.7
     - -1.1
   * - 3
     - ``u_trial.select_syndrome[56]/D``
     - ``u_trial.finish_valid/QN``
     - 36.6
     - 28.1
     - 24.8
     - 8.1
     - -1.0
   * - 4
     - ``u_trial.select_residual[33]/D``
     - ``u_trial.finish_valid/QN``
     - 36.1
     - 29.0
     - 15.4
     - -17.3
     - -0.3
   * - 5
     - ``u_trial.select_residual[17]/D``
     - ``u_trial.finish_valid/QN``
     - 38.8
     - 31.6
     - 20.2
     - -12.6
     - -0.1
   * - 6
     - ``u_trial.gen_engine[2].u_engine.sum[87]/D``
     - ``u_trial.count[2]/QN``
     - 87.6
     - 66.5
     - 16.5
     - -9.9
     - 3.3
   * - 7
     - ``u_trial.select_residual[12]/D``
     - ``u_trial.finish_valid/QN``
     - 37.7
     - 30.5
     - 20.7
     - -6.5
     - 3.5
   * - 8
     - ``u_trial.gen_engine[1].u_engine.sum[83]/D``
     - ``u_trial.count[2]/QN``
     - 87.3
     - 66.3
     - 17.5
     - -9.3
     - 3.9
   * - 9
     - ``u_trial.gen_engine[0].u_engine.sum[79]/D``
     - ``u_trial.count[2]/QN``
     - 87.3
     - 66.3
     - 16.7
     - -9.3
     - 3.9
   * - 10
     - ``u_trial.gen_engine[3].u_engine.sum[91]/D``
     - ``u_trial.count[2]/QN``
     - 87.9
     - 66.9
     - 17.8
     - -9.0
     - 4.3
   * - 11
     - ``u_trial.current_syndrome[3]/D``
     - ``u_trial.finish_valid/QN``
     - 48.4
     - 36.3
     - 35.1
     - 9.7
     - 4.4
   * - 12
     - ``u_trial.select_syndrome[40]/D``
     - ``u_trial.finish_valid/QN``
     - 15.1
     - 8.5
     - 17.4
     - -10.7
     - 6.1
   * - 13
     - ``u_trial.select_syndrome[6]/D``
     - ``u_trial.finish_valid/QN``
     - 37.9
     - 21.4
     - 33.6
     - 13.4
     - 6.3
   * - 14
     - ``u_trial.select_residual[14]/D``
     - ``u_trial.finish_valid/QN``
     - 45.2
     - 36.8
     - 40.4
     - 7.6
     - 6.7
   * - 15
     - ``u_trial.gen_engine[3].u_engine.sum[43]/D``
     - ``u_trial.count[2]/QN``
     - 88.1
     - 68.3
     - 21.9
     - -5.5
     - 7.7
   * - 16
     - ``u_trial.current_syndrome[40]/D``
     - ``u_trial.finish_valid/QN``
     - 11.6
     - 10.4
     - 20.6
     - -7.8
     - 9.0
   * - 17
     - ``u_trial.gen_engine[2].u_engine.sum[39]/D``
     - ``u_trial.count[2]/QN``
     - 88.6
     - 68.5
     - 23.6
     - -3.4
     - 9.8
   * - 18
     - ``u_trial.gen_engine[0].u_engine.sum[31]/D``
     - ``u_trial.count[2]/QN``
     - 87.7
     - 67.4
     - 25.6
     - -2.8
     - 10.4
   * - 19
     - ``u_trial.gen_engine[1].u_engine.sum[35]/D``
     - ``u_trial.count[2]/QN``
     - 87.8
     - 67.5
     - 26.2
     - -2.8
     - 10.4
   * - 20
     - ``u_trial.select_residual[36]/D``
     - ``u_trial.finish_valid/QN``
     - 27.6
     - 22.2
     - 25.4
     - -6.4
     - 10.7
   * - 21
     - ``u_trial.current_syndrome[56]/D``
     - ``u_trial.finish_valid/QN``
     - 43.4
     - 26.7
     - 24.2
     - 8.6
     - 10.8
   * - 22
     - ``u_ingress.open_pending/D``
     - ``pad_key_id[0]``
     - 5.2
     - -20.1
     - -1.4
     - 13.1
     - 11.5
   * - 23
     - ``u_trial.select_syndrome[38]/D``
     - ``u_trial.finish_valid/QN``
     - 61.8
     - 41.6
     - 17.2
     - -8.3
     - 11.6
   * - 24
     - ``u_ingress.open_loaded/D``
     - ``pad_key_id[0]``
     - 2.5
     - -21.5
     - -2.5
     - 13.1
     - 12.1
   * - 25
     - ``u_trial.gen_engine[0].u_engine.sum[78]/D``
     - ``u_trial.count[2]/QN``
     - 92.3
     - 71.2
     - 22.7
     - -0.7
     - 12.5


Path families
-------------

The 200 group by startpoint into six families. Each figure is the family's mean loss over the step in ps, and worst is its worst slack at sign-off.

.. list-table::
   :header-rows: 1

   * - startpoint family
     - endpoint families
     - endpoints
     - worst
     - place to tree
     - tree to grt
     - grt to route
     - route to signoff
     - place to signoff
   * - ``u_trial.finish_valid``
     - ``u_trial.select_syndrome``, ``u_trial.current_syndrome``, ``u_trial.select_residual``
     - 73
     - -5.2
     - 9.7
     - -2.3
     - 23.2
     - -8.9
     - 21.8
   * - ``u_trial.count``
     - ``u_trial.gen_engine[*].u_engine.sum``
     - 73
     - 3.3
     - 18.5
     - 39.9
     - 27.1
     - -14.2
     - 71.3
   * - ``key_valid`` (port)
     - ``u_keys.hold_data``
     - 49
     - 18.1
     - 34.3
     - 29.9
     - 5.9
     - -5.7
     - 64.5
   * - ``pad_key_id`` (port)
     - ``u_ingress.open_pending``, ``u_ingress.open_loaded``
     - 2
     - 11.5
     - 24.7
     - -18.9
     - -15.0
     - 1.3
     - -8.0
   * - ``u_mac.residual``
     - ``u_store.gen_row[*].u_residual_gate.u_icg_clone1``, ``u_store.gen_row[*].u_residual_gate.u_icg_clone2``
     - 2
     - 29.3
     -
     - -7.0
     - -8.6
     - -0.8
     -
   * - ``u_trial.queue_read``
     - ``u_trial.next_key``
     - 1
     - 30.0
     - 21.6
     - 2.7
     - -5.8
     - 0.0
     - 18.5


The candidate select paths from ``u_trial.finish_valid`` (to ``u_trial.select_syndrome``, ``u_trial.select_residual`` and ``u_trial.current_syndrome``) started with the least margin, 43.9 ps in the mean at placement and 11.6 ps at the least. They lost 9.7 ps with the tree, gained 2.3 ps at global route, where the repair held them above its 15 ps target, and lost 23.2 ps in detailed routing. That step decides them. The routed extraction read them 23 ps worse than the global-route estimate, which is more than the margin that global route keeps, and 15 of the 25 endpoints that failed on the routed database were in this family (worst -21.1 ps at ``u_trial.current_syndrome[8]``). The ECO round gave back 8.9 ps in the mean, which left all five failing endpoints of sign-off in this family.

The trial engines' sum paths from ``u_trial.count`` lost the most, 71.3 ps from 95.1 ps at placement to 23.8 ps at sign-off. They lost 18.5 ps with the tree, 39.9 ps at global route and 27.1 ps in routing, and the ECO round gave back 14.2 ps. The other 10 failing endpoints of the routed database were theirs, but they end at 3.3 ps or more.

The key-load paths from the ``key_valid`` port into ``u_keys.hold_data`` lost 34.3 ps with the tree and 29.9 ps at global route, 64.5 ps in all, and end at 18.1 ps. Their paths were not traced step by step. The ``pad_key_id`` paths into ``u_ingress.open_loaded`` and ``u_ingress.open_pending`` are the only ones that fail after the tree (-21.5 ps) and at global route (-2.5 ps), and they gain 8.0 ps from placement to sign-off, to 11.5 ps.

Where the margin goes
---------------------

On the 200 worst endpoints the margin goes in three nearly equal parts, about 20 ps each to the clock tree, to the global-route estimate and to detailed routing, and the ECO round returns about 10 ps. The family that fails at sign-off loses only 7.4 ps in the mean before routing, because the global-route repair keeps it at 15 ps or more. It loses 23 ps in the mean between the global-route estimate and the routed extraction, and the ECO round does not win all of it back. So the setup miss of this run comes from the difference between the global-route estimate and the routed wires on the ``u_trial.finish_valid`` fan-out, which is larger than the 15 ps setup margin of the global-route repair, and from what the ECO round loses again where it reroutes nets (:doc:`fourth_clean_run`, section Why it missed).

What was run
------------

``flow/stage_slack.tcl`` ran on the five databases of the run, one OpenROAD session at a time at four threads, and once more on ``6_final.odb`` with the SPEF from ``flow/extract.tcl``. ``flow/stage_table.py`` joined the readings with sign-off's own slacks. The sign-off command was not run again, and nothing was written into the run's build folder.

Only the func mode at SS was read, and only setup. Shift, bist, the TT and FF corners and hold were not. The tree step includes the clock tree, the propagated clocks, the move of the port budgets to the mean arrival and all four repair sessions, since ``5_cts_tree.odb`` and the shift and bist repairs were not timed apart. Likewise the last step includes the ECO round's repair, its rerouting and fill, since ``5_3_eco_repaired.odb`` has no extraction of its own.

Commands
--------

``RUN`` is the fourth clean run's build folder (its ``flow`` and ``signoff/full``), and ``OUT`` a folder of one's own with ``lib`` linked to ``$RUN/flow/lib``. From the checkout:

.. code-block:: bash

   export THREADS=4 CORNERS=slow BUILD=$OUT VT_LIST="L R SL" SDC_DIR=constraints \
     MODES="func shift bist" PLACE_MODE=func CLOCK_PERIOD_PS=1000
   reading() {
     STAGE_DB=$2 STAGE_PARASITICS=$3 STAGE_CLOCKS=$4 STAGE_OUT=$OUT/slack_$1.tsv \
       openroad -no_init -no_splash -exit flow/stage_slack.tcl > $OUT/slack_$1.log
   }
   reading 4_place $RUN/flow/4_place.odb placement ideal
   reading 5_cts $RUN/flow/5_cts.odb placement propagated
   reading 5_1_grt $RUN/flow/5_1_grt.odb global_routing propagated
   reading 5_2_route $RUN/flow/5_2_route.odb $RUN/flow/5_2_route.spef propagated
   reading 6_final $RUN/flow/6_final.odb $RUN/signoff/full/parasitics/SS.spef propagated
   EXTRACT_IN=$RUN/flow/6_final.odb EXTRACT_OUT=$OUT/6_final_flow.spef \
     openroad -no_init -no_splash -exit flow/extract.tcl
   reading 6_final_flow $RUN/flow/6_final.odb $OUT/6_final_flow.spef propagated

   python3 flow/stage_table.py \
     --stage place=$OUT/slack_4_place.tsv --stage tree=$OUT/slack_5_cts.tsv \
     --stage grt=$OUT/slack_5_1_grt.tsv --stage route=$OUT/slack_5_2_route.tsv \
     --signoff $RUN/signoff/full/timing/func/SS/sta.tsv \
     --compare final=$OUT/slack_6_final.tsv --compare final_flow_rcx=$OUT/slack_6_final_flow.tsv \
     --out $OUT/stage_table.txt --rst $OUT/stage_table_tables.rst
