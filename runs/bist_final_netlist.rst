Memory BIST on the final netlist
================================

The memory BIST of all eleven macros is shown on the final netlist by two runs of the testbench, ``bist`` and ``bist_stuck``, which sign-off's gate-level simulation check runs on the synthesized and the final netlist. The runs below are those of the whole sign-off run of release 1.1 (:doc:`release_1_1`). That is the ``make signoff`` of commit fb1bc6e on the build folder of the eighth clean run, which had built every stage of commit c18241c in a fresh clone from an empty build folder (:doc:`eighth_clean_run`). The sign-off command ran with ``--record`` and ended in SIGNOFF PASS with 28 checks passed. Its gate-level simulation check passed all 24 items in 2,540 s. This record reads the check's logs in ``build/signoff/full/gatesim`` and did not run them again. The ninth clean run (:doc:`ninth_clean_run`), one ``make signoff`` of commit 850e22f from an empty build folder, made the same final database, and its sign-off run wrote the same files there apart from stamps, run times and folder names (compared with ``diff``); it compared its figures with ``runs/signoff.csv`` and ended in SIGNOFF PASS with 29 checks passed.

Sign-off builds the bench with Verilator 5.046 around each netlist, with the kit's cell models and the project's behavioural models of the three macro types (``models/``). The synthesized netlist is ``build/flow/1_synth.v``, and the final netlist is the one that sign-off writes from the final database. Each run starts four times, once with every uninitialized bit at one and once with random values from each of three seeds. The bench printed seed 1 in all four. The eight logs of each test, four on each netlist, are the same line for line apart from the simulator's run times. The BIST logic under test is the netlist's gates, while the memories are the behavioural models, with a stuck bit set in them through the bench's fault package where a run asks for one.

What the runs check
-------------------

``bist`` starts BIST by ring writes of BIST_CTRL and reads BIST_STATUS over the ring, as chip software would. It checks, in one run:

* a pass on all eleven macros, BIST_STATUS 0xA (done, pass, no fail bit), with 36 lines arriving during the test, each released in order with zero data and ``line_poison``, LOG_DATA_LO and LOG_DATA_HI answered with status error while it runs, and a second start request during the run ignored
* every key ID unloaded and the log empty afterwards, and the first key load and line after BIST verified
* a start refused while lines are held (BIST_STATUS 0xE)
* starts with a line's first beat from 16 to 22 cycles after the request, with gaps of 0 and 4 cycles between its beats, each refused or accepted as the acceptance rule of the Hagetmau-ECU specification, section Memory BIST sequence, says
* a core reset during BIST, after which BIST_STATUS is 0, and a ring reset during BIST, which leaves it to finish with 0xA
* a start accepted with a line in its acceptance cycle and a BIST line behind it whose second beat is held back for 2,698 cycles, twice the running time, which must not keep BIST running, so ``key_ready`` must rise at most 1,351 cycles after the line ahead has left

``bist_stuck`` runs BIST eleven times, each with one bit stuck in the read data of one macro model, chosen in turn from ``u_key_lo`` on (the seed picks the first), and expects done with that macro's fail bit alone (0x2 with bit 4 + m set for macro m). A twelfth BIST with no fault must then read 0xA.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - core cycles
     - lines
     - starts
     - seconds each
     - result
   * - ``bist``
     - final
     - 50,872
     - 220
     - ones, seeds 1 to 3
     - 41.4 to 53.4
     - BENCH PASS in each
   * - ``bist_stuck``
     - final
     - 18,776
     - 0
     - ones, seeds 1 to 3
     - 18.6 to 20.5
     - BENCH PASS in each
   * - ``bist``
     - synthesized
     - 50,872
     - 220
     - ones, seeds 1 to 3
     - 8.3 to 9.0
     - BENCH PASS in each
   * - ``bist_stuck``
     - synthesized
     - 18,776
     - 0
     - ones, seeds 1 to 3
     - 3.2 to 3.8
     - BENCH PASS in each

The core cycles and lines in the table are those that the bench printed in its closing line of each run (``test bist seed 1: 50872 core cycles, 220 lines``). The seconds are the simulator's wall time for each start. Sign-off's own clock count, printed in the same logs, reads 50,872 ``core_clk`` and 5,086 ``ring_clk`` cycles for ``bist``, and 18,775 ``core_clk`` and 1,876 ``ring_clk`` cycles for ``bist_stuck``, one core cycle fewer than the bench counted. The check's items for these runs read::

   final/test=bist         pass  passes from seed1, seed2, seed3, ones
   final/test=bist_stuck   pass  passes from seed1, seed2, seed3, ones
   synth/test=bist         pass  passes from seed1, seed2, seed3, ones
   synth/test=bist_stuck   pass  passes from seed1, seed2, seed3, ones

and the other twenty items, the remaining ten tests on each netlist, passed as well.

From the ``bist`` log on the final netlist (seed 1)::

   model: 48 known-answer lines agree
   bist: 21 core cycles from request to start, 1350 to end
   bist: line 18 cycles after the request, gap 0: refused
   bist: line 19 cycles after the request, gap 0: accepted, start in cycle 29073, line in cycle 29072
   bist: line 18 cycles after the request, gap 4: refused
   bist: line 19 cycles after the request, gap 4: accepted, start in cycle 35973, line in cycle 35972
   bist: key_ready up 1351 cycles after the line ahead left, a bist line half received
   log entries checked: CORRECTED 95 PARITY_DEVICE 1 UNLOADED_KEY 8
   test bist seed 1: 50872 core cycles, 220 lines
   BENCH PASS

With both gaps the bench reports the starts with the line 16 to 18 cycles after the request as refused and those at 19 to 22 cycles as accepted. It counts 21 core cycles from the request's arrival at the node to the fall of ``key_ready``, and 1,350 from its fall to its rise. The specification derives 1,349 cycles of running after a drain of one cycle, with ``key_ready`` rising in the cycle after running ends, and the bench holds the end to at most 1,351 cycles after the line ahead of BIST has left.

From the ``bist_stuck`` log on the final netlist (seed 1)::

   bist_stuck: u_key_lo bit 123 stuck at 1
   bist_stuck: u_hold_0 bit 31 stuck at 0
   bist_stuck: u_hold_1 bit 14 stuck at 1
   bist_stuck: u_hold_2 bit 26 stuck at 0
   bist_stuck: u_hold_3 bit 31 stuck at 1
   bist_stuck: u_hold_4 bit 13 stuck at 1
   bist_stuck: u_hold_5 bit 41 stuck at 1
   bist_stuck: u_hold_6 bit 7 stuck at 1
   bist_stuck: u_hold_7 bit 51 stuck at 1
   bist_stuck: u_log bit 47 stuck at 1
   bist_stuck: u_key_hi bit 230 stuck at 1
   test bist_stuck seed 1: 18776 core cycles, 0 lines
   BENCH PASS

Scan shift and reset
--------------------

The scan shift and reset simulations of the project (``checks/scan_shift.py`` and ``checks/reset_x.py``) ran in release 1.1's ``make signoff``, after its whole sign-off run and the layout check, as ``checks/scan_shift.py build/flow/6_final.v build/flow/reports/scan_chains_tree.txt`` and ``checks/reset_x.py build/flow/6_final.v``. The netlist (SHA-256 effe5d27...44b1c2) is the same file as the one that sign-off wrote from the final database, and the chain list is that of the eighth clean run's tree stage in the same build folder. The lines below are from the output of that ``make signoff``. Neither simulation was run again. Icarus Verilog 13.0 ran both.

Both passed. The scan shift simulation shifted a different pseudo-random sequence into all sixteen chains at once, for 1,962 ``core_clk`` and 326 ``ring_clk`` cycles, and compared every listed flip-flop on 40 cycles once its chain was full::

   chain  0 core_clk flops   948 scan_out same
   chain 13 core_clk flops   948 scan_out same
   chain 14 core_clk flops   949 scan_out inverted
   chain 15 ring_clk flops   131 scan_out inverted
   shifted 1962 core_clk and 326 ring_clk cycles, every listed flop compared on 40 cycles
   flip-flops outside the chains 6: u_core_reset_ring_sync.stage1$_DFF_P_ u_core_reset_sync.stage1$_DFF_P_ ...
   PASS scan_shift chains 16 flops 14352

Chains 1 to 12 read as chain 0. The six flip-flops outside the chains are the first stages of the four reset synchronizers and of the two handshake synchronizers.

The reset simulation starts every flip-flop and macro at X, drives the data inputs with X and holds both resets for the specification's minimum of 50 ns::

   reset asserted 20.25 ns to 70.25 ns, checked to 370.25 ns
   rd_credit       core_clk  samples 300   unknown 0     last unknown at 22.00 ns
   ring_out_valid  ring_clk  samples 30    unknown 0     last unknown at 40.30 ns
   after reset rd_credit high 64 cycles, key_ready 1
   unchecked ring_out_data unknown_bits 48
   unchecked scan_out unknown_bits 16
   PASS reset_x outputs 8 known from 70.25 ns to 370.25 ns after a 50 ns reset

The eight control outputs were last unknown at 22.0 ns on the core side and 40.3 ns on the ring side, inside the reset, and the 64 initial credits follow it. ``ring_out_data`` and all 16 bits of ``scan_out`` stay unknown in this run. They are not control outputs. ``ring_out_data`` is taken only with ``ring_out_valid``, and a scan output follows the last flip-flop of its chain, which no reset clears.

Not covered
-----------

The memories in every run are the project's behavioural models, since the kit ships none, so the runs show the BIST controller, the wrappers and their compare on the final netlist, not the macros' own circuits. The gate-level runs have no cell or wire delays, so they show function and not timing, which sign-off's timing checks cover in the ``bist`` mode. March C- found the stuck bits planted here, and no coupling or address fault was planted.
