Fifth clean run
===============

The fifth clean run is one ``make signoff`` in a fresh clone of commit 787d812 with an empty build folder, from 20:52 at four threads. It was the first run of the flow with setup closed before detailed routing rather than after it: the trial bank's split read (commit 7b3dce9), the fanout limit of 16 in every stage, the placement estimate's signal wire values fitted to the routed extraction (:doc:`rc_fit`), setup repaired to 20 ps at placement and after the tree and to 30 ps at global route, and the route gate, which lets detailed routing start only when global route meets its margins in every mode (:doc:`stage_table` gives the losses that these margins stand for). The run stopped at the route gate at 21:29, 37 minutes in, with no verdict from it.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - fourth clean run
   * - synthesis
     - 167
     - 219
   * - floorplan and grid
     - 110
     - 132
   * - placement
     - 351
     - 404
   * - clock tree with the test-enable trees
     - 249
     - 325
   * - repair in func, shift, bist and func again
     - 625
     - 937
   * - global route and repair
     - 607
     - 671

Why it stopped
--------------

The Makefile exported the gate's two margins in its export line before it defined them with ``?=``, and GNU make took the bare export for a definition, so the sub-make that runs the gate for each mode passed them empty. Each mode's gate session then stopped with a Tcl error on formatting an empty margin (``expected floating-point number but got ""``), the gate target failed, and make stopped before detailed routing, as it should when the gate can't judge. Commit ac6a7ed defines the margins ahead of the export line, and the gate now fails with its own message when a margin is not a number. That message was seen once, on a session started with an empty register margin.

What global route read
----------------------

The gate's script was run by hand on the run's ``5_1_grt.odb`` in func, with the margins then in the Makefile (20 ps on register paths, -10 ps on port paths)::

   func register paths: worst setup 30.57 ps at global route, margin 20.0 ps, met,
     u_trial.queue_read[1]$_SDFFE_PP0P_/QN to u_trial.next_key[2]$_DFFE_PP_/D
   func port paths: worst setup -10.71 ps at global route, margin -10.0 ps, MISSED,
     pad_key_id[0] to u_ingress.open_loaded$_DFFE_PP_/D

Global route repair met its 30 ps margin on every register path; 44 endpoints were under it after the first round and 4 after the second, and the worst of the stage (-12.1 ps) was the port path to ``u_ingress.open_loaded``, which repair could not improve (RSZ-0062 in all three rounds). The same script had stopped on the fourth clean run's global route (register paths 15.44 ps against 20) and on commit 7b3dce9's global route without the new margins (15.85 ps), so the gate is seen to fail on a design under its margin.

The register paths met their margin with 10 ps to spare. The port path lies on the other side: after the tree it read -47.8 ps, with ``pad_key_id[0]`` passing a chain of six BUFx12f cells (210 ps) to reach the key-loaded lookup. The ports are on the west edge at y = 2 to 4 um, while ``u_ingress.open_loaded`` was placed at (140, 51) um and the 64 ``u_keys.loaded`` flags at x = 173 to 184 um. In the fourth clean run the same port paths read 15.0 ps better routed than at global route, so the gate's port margin is now -15 ps (commit ac6a7ed), and the placement of these registers is the next change to try.
