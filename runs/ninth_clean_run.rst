Ninth clean run
===============

The ninth clean run is one ``make signoff`` in a fresh clone of commit 850e22f with an empty build folder, from 02:40:59 at four threads (ten in detailed routing and the ECO round) and eight jobs for the sign-off command, with nothing started by hand between the stages. Its flow, constraints and RTL are those of commit fb1bc6e, which added the hold check after the ECO round: the commits between the two change only documents, pictures and run records, ``runs/signoff.csv`` among them, which the record check compares against. ``make signoff`` ended at 07:06:28, after 4 hours 25 minutes, with SIGNOFF PASS, and ``make handoff`` ran in the same clone beside the sign-off command. This run made release 1.1's layout and sign-off from an empty build folder.

Against release 1.1's build folder
----------------------------------

Release 1.1's database (:doc:`release_1_1`) was made by two ``make signoff`` runs on one build folder, the eighth clean run's of commit c18241c (:doc:`eighth_clean_run`) and commit fb1bc6e's. The files of this run were compared with that folder's by SHA-256 (``sha256sum``), stage by stage:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 begins
     - against release 1.1's build folder
   * - ``1_synth.v``
     - d7040506
     - the same file
   * - ``2_floorplan.odb``, ``3_pdn.odb``, ``4_place.odb``
     - 5d9619ad, 240d4502, 40568f68
     - the same files
   * - ``5_cts.odb``, ``5_1_grt.odb``
     - d2624143, 5f933df3
     - the same files
   * - ``5_2_route.odb``
     - 13519db2
     - the same file
   * - ``5_2_route.spef``
     - 35e1a43f
     - the same apart from the line ``*DATE``
   * - ``5_3_eco.odb``, ``5_4_hold.odb``
     - 2741a569, 359629f8
     - the same files
   * - ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - f8e4e549, 2cad4cf5, effe5d27
     - the same files
   * - ``6_final.gds``
     - 8eb88f46
     - the same length and records; only the 132 creation and modification stamps (one library and 131 structures) differ, read record by record with a short Python script

The route gate read what the eighth clean run's had (func and bist: register paths +31.42 ps, port paths +30.14 ps at global route; shift +744.18 and +922.74 ps). The ECO round's log lines (``eco:``) were the same line for line, with 123 new or resized cells and 232 nets routed again, and the hold check swapped the same five cells from L to R as in release 1.1's run (``_069692_``, ``_067928_``, ``_069308_`` and ``_069691_`` in func, ``_069920_`` in shift).

Stage times
-----------

From ``build/flow/logs/times.txt``, in seconds. Synthesis, placement and the tree ran longer than in the eighth clean run, and detailed routing 5% longer; the machine's load beside the run was not read.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 197
   * - floorplan and grid
     - 21 and 121
   * - placement
     - 500
   * - clock tree with the test-enable trees
     - 399
   * - repair in func, shift, bist and func again
     - 234, 153, 204 and 205
   * - global route and repair
     - 533
   * - route gate in func, shift and bist
     - 64, 49 and 62
   * - detailed routing
     - 5,513
   * - extraction
     - 75
   * - ECO round before its rerouting
     - 717
   * - ECO round's rerouting
     - 2,741
   * - extraction of the ECO round's database
     - 62
   * - hold check in func, shift and bist
     - 119, 90 and 127
   * - final views and GDS
     - 27 and 22

The flow reached the GDS at 06:04:54, 3 hours 24 minutes after the start, and the sign-off command and the project's checks took the rest.

Sign-off
--------

From the whole sign-off run (``build/signoff/full``), which compared the run's figures with the ``runs/signoff.csv`` of release 1.1's first sign-off run::

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS hagetmau_ecu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is met by 41.93 ps at SS in func and bist (``u_mac.residual[9]`` to ``u_store.gen_row[2].u_residual_gate.u_icg_clone2/ENA``), 755.7 ps in shift, 154.5 ps at TT and 204.0 ps at FF. Hold is met by 4.39 ps at FF in every mode (``key_data[102]`` to ``u_keys.hold_data[102]``), 6.88 ps at TT and 5.85 ps at SS. Power is 47.80 mW on the sustained run and the static drop 1.15% on VDD and 1.18% on VSS. Cell area is 12,121 um2 in 76,308 cells, with 725,145 um of wire; mutants 29 of 30 and 19 of 20; coverage 100% of lines and 99.75% of branches; DRC set aside 93,320 markers in 17 rules that stock blocks break too.

The run's ``report.json`` was compared with that of release 1.1's first sign-off run, field by field with a short Python script: apart from each check's seconds, the bench's RTL simulation time, the output folder's name in four item texts, the GDS's SHA-256 and the record check, which that run had not compared, every field is the same. The files that the IR and BIST records read (``ir/``, ``power/``, ``timing/`` and the 96 test logs of ``gatesim/``) were compared with ``diff`` after the folder names were mapped: they differ only in the stamps and run times that the tools print.

The project's checks after the command passed::

   utilization 54.6%, target 52% within 6.0 points
   SLVT 138 of 76308 cells, 0.2%
   layout check (routed): passed
   PASS scan_shift chains 16 flops 14352
   PASS reset_x outputs 8 known from 70.25 ns to 370.25 ns after a 50 ns reset

Hand-off views
--------------

``make handoff`` ran in the same clone from 06:05 to 06:20, while the sign-off command ran, and every readback passed. Against the views of release 1.1's first run, compared by SHA-256, the LEF, the three Liberty models, both netlists and the three SDC files are the same files; the SPEF differs only in its line ``*DATE``, and the GDS, a copy of ``6_final.gds``, only in its stamps.
