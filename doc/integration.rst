Hagetmau-ECU integration notes
==============================

Hagetmau-ECU is placed in the processor as a hard macro, one for each DDR5 subchannel and 24 in all. Every copy is the same layout, because the register ring reaches a node by its hop count and no pin sets an address. The macro is 204 x 165 um (33,660 um2). Its signal pins lie on the outline on M4 and M5, its supply pins on M9 under the bumps, and a keep-out for the chip's voltage and temperature sensor sits in its lower half. Inside, signals use M2 to M7, and M8 and M9 carry the supply only.

Every place, layer and figure below comes from the final database of release 1.1, which the ninth clean run made, one ``make signoff`` of commit 850e22f in a fresh clone with an empty build folder (``build/flow/6_final.odb``, SHA-256 beginning f8e4e549), and from the whole sign-off run that the same ``make signoff`` ran on it. The run record "Ninth clean run" describes both. Pin places and layers were read from the database with OpenROAD.

The block is signed off (`Sign-off`_).

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - item
     - place (um)
     - what the block leaves there
   * - outline
     - 0, 0 to 204, 165
     - the block's wiring and grid on M1 to M9
   * - core
     - 1.08, 1.08 to 202.878, 163.89
     - rows, cells and the eleven SRAM macros
   * - sensor keep-out
     - 117, 17.5 to 137, 47.5
     - no cells and no block metal on M1 to M5, while the block's straps and wires cross it on M6 to M9
   * - sensor pad square
     - 119, 24.5 to 135, 40.5
     - no block metal on any layer

The chip routes nothing of its own across the block, except the sensor and its supply inside the keep-out and the pad square.

Pins
----

Signal pins are 0.024 x 0.2 um rectangles at the die edge, on M5 on the south and north edges and on M4 on the west and east edges. They follow the data flow. Read data enters from the south, pads and key powers from the west, verified lines leave to the north, and the ring and test ports sit on the east edge above the keep-out.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span along the edge (um)
     - closest pitch (um)
   * - south
     - 325
     - M5
     - x 44.46 to 115.79 and 138.20 to 200.70, none over the keep-out
     - 0.384
   * - west
     - 583
     - M4
     - y 2.17 to 117.85
     - 0.144
   * - north
     - 260
     - M5
     - x 30.30 to 168.20
     - 0.432
   * - east
     - 134
     - M4
     - y 49.69 to 102.92
     - 0.384

.. list-table::
   :header-rows: 1

   * - ports
     - edge and place (um)
     - dir
     - clock
     - budget
   * - ``rd_valid``, ``rd_last``
     - south, x 44.46 and 44.89
     - in
     - ``core_clk``
     - 400 ps
   * - ``rd_data``, ``rd_ecc``
     - south, x 45.28 to 199.45, transfers 0 to 7 from west to east, each as its 32 ``rd_data`` bits then its 8 ``rd_ecc`` bits
     - in
     - ``core_clk``
     - 400 ps
   * - ``rd_credit``
     - south, x 199.88
     - out
     - ``core_clk``
     - 450 ps
   * - ``core_clk``, ``core_rst_n``
     - south, x 200.32 and 200.70
     - in
     -
     - `Clocks`_, `Resets`_
   * - ``pad_valid``, ``pad_key_id``, ``pad_data``, ``key_valid``, ``key_id``
     - west, y 2.17 to 17.96
     - in
     - ``core_clk``
     - 550 ps
   * - ``key_ready``
     - west, y 18.20
     - out
     - ``core_clk``
     - 550 ps
   * - ``key_data[255:0]``
     - west, y 18.40 to 65.05, beside ``u_key_lo``
     - in
     - ``core_clk``
     - 550 ps
   * - ``key_data[511:256]``
     - west, y 71.20 to 117.85, beside ``u_key_hi``
     - in
     - ``core_clk``
     - 550 ps
   * - ``line_valid``, ``line_last``, ``line_corrected``, ``line_poison``
     - north, x 30.30 to 34.81
     - out
     - ``core_clk``
     - 450 ps
   * - ``line_data``
     - north, x 35.77 to 168.20, four 64-bit slices, each above its pair of hold regfiles
     - out
     - ``core_clk``
     - 450 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - east, y 49.69 to 68.89
     - in
     - ``ring_clk``
     - 4 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - east, y 69.32 to 88.52
     - out
     - ``ring_clk``
     - 4 ns
   * - ``ring_clk``, ``ring_rst_n``
     - east, y 88.91 and 89.29
     - in
     -
     - `Clocks`_, `Resets`_
   * - ``scan_en``
     - east, y 89.68
     - in
     -
     - held in each mode (`Scan`_)
   * - ``scan_in``, ``scan_out``
     - east, y 90.11 to 96.11 and 96.49 to 102.49
     - in, out
     - ``core_clk`` for bits 0 to 14, ``ring_clk`` for bit 15
     - 20% of the period, 2 ns in shift
   * - ``test_mode``
     - east, y 102.92
     - in
     -
     - held in each mode (`Scan`_)

A budget is the part of the clock period that the chip takes outside the block. An input budget of 400 ps means that the chip's path from its launching register to the pin takes at most 400 ps, and an output budget of 450 ps that the path from the pin to the chip's capturing register takes at most 450 ps. Every budget counts from the mean clock arrival at the block's registers (`Clocks`_), and the minimum delay at every port is zero, so data may change at the pins from that mean arrival on. The budgets are the same in every mode and at every corner.

The supply pins are the M9 strap pieces under the bump pads, each 1.6 x 16 um, 17 on VDD and 13 on VSS (`Power`_).

Drivers and loads
-----------------

.. list-table::
   :header-rows: 1

   * - ports
     - assumed at the pin
   * - every input but the clocks
     - driven by ``BUFx2_ASAP7_75t_R``
   * - ``core_clk``, ``ring_clk``
     - driven by ``BUFx8_ASAP7_75t_R``
   * - every output
     - 5 fF of load

These hold in the constraints of all three modes and in the sign-off limits. Every signal input pin drives one cell inside the block. On 801 of them it is a hold delay cell (``HB4xp67``), because a minimum input delay of zero needs hold delay on most data paths (all of ``pad_data`` and ``rd_data``, 398 bits of ``key_data``, 53 of ``rd_ecc``, 23 of ``ring_in_data``, 9 of ``scan_in``, 5 of ``key_id`` and ``pad_key_id[5]``). The ECO round added 35 delay cells (``HB4xp67``) on internal paths and 56 (``HB1xp67``) on port paths, one for hold at each of 56 registers: 49 bits of ``u_keys.hold_data``, 5 ingress beat registers (2 of ``u_ingress.beat_data`` and 3 of ``u_ingress.beat_ecc``) and two scan inputs, one in the syndrome store and one in the event log. Each port cell sits at the input on its hold path that has the most setup slack. For the 49 bits of ``u_keys.hold_data`` that input lies ahead of the register, at the ``AND3x1`` through which the ``key_data`` bit enters the register's load logic, so the cell delays only the branch from ``key_data``. The other 7 cells sit at the register, 5 at the D pins of the ingress registers and 2 at the scan inputs reached from ``scan_in[4]`` and ``scan_in[9]``. The hold check after the ECO round gave five cells on hold paths into ``u_keys.hold_data`` and the write data of ``u_key_lo`` the slower R implant, which changed no wire. ``rd_valid`` drives a ``BUFx6f``, ``key_valid`` a ``BUFx3``, ``pad_key_id[4]`` a ``BUFx4``, ``scan_en`` and ``test_mode`` a ``BUFx4`` in front of their buffer trees (`Scan`_), and the other inputs, among them ``rd_last``, ``pad_valid`` and ``pad_key_id[3:0]``, a ``BUFx2``. ``core_clk`` drives two ``BUFx12f`` (its tree's root and a delay buffer) and ``ring_clk`` one. Every output pin is driven by a ``BUFx2`` of its own behind a flip-flop. Sign-off found no port pin above the slew limit of 0.32 ns. A weaker driver or a larger load was not timed, and the Liberty views give the pin capacitances and the block's own arrival times.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``bist``
     - ``shift``
     - mean arrival at the flip-flops in sign-off, SS / TT / FF
   * - ``core_clk``
     - south, M5, x 200.32
     - 1.0 ns
     - 1.0 ns
     - 10.0 ns
     - 277 / 215 / 180 ps
   * - ``ring_clk``
     - east, M4, y 88.91
     - 10.0 ns
     - 10.0 ns
     - 10.0 ns
     - 76 / 56 / 46 ps

The two clocks are asynchronous to each other, and every path between them ends at a synchronizer or carries handshake data that stays still while it is taken. The constraints use 30 ps of setup and 8 ps of hold uncertainty on both clocks and derates of 5% (10% on the macros). The mean arrival, as the sign-off run measures it in ``func`` over the flip-flops and without the macros, is the insertion delay that the chip's tree must balance. The port budgets count from it, so the chip's registers that exchange data with the block should be clocked about that long after the clock reaches the block's pin. Registers on port paths lie within 24.9 ps of the mean at SS, and no clock pin of the 14,369 sinks has more than 53.0 ps of slew at TT.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous to both clocks. Each pin reaches, through its input buffer, only the first stages of two synchronizers, one in each clock domain, and the logic uses the synchronized reset, because the scan flip-flops of the kit have no asynchronous reset. The constraints bound the pin to those stages at 1 ns and check no hold there, so the chip's reset needs no timing relation to either clock.

.. list-table::
   :header-rows: 1

   * - rule
     - ``core_rst_n``
     - ``ring_rst_n``
   * - minimum low time
     - 50 ns, with both clocks running
     - 50 ns, with both clocks running
   * - start of reset
     - the domain is in reset from the second rising edge of ``core_clk`` after the fall, and the outputs take their reset values on the third
     - the domain is in reset from the second rising edge of ``ring_clk`` after the fall, and then ignores ``ring_in_valid``; a packet sampled on the second rising edge of ``ring_clk`` after ``ring_rst_n`` falls is still forwarded, and ``ring_out_valid`` is low from the third
   * - end of reset
     - second rising edge of ``core_clk`` after the rise, with ``key_ready`` and the 64 initial credits in the next cycle
     - packets are taken from the third rising edge of ``ring_clk`` after the rise

A reset may be asserted alone or together with the other, at any time. The 50 ns cover four ``ring_clk`` cycles through the synchronizers and the clearing of each handshake in both domains (Hagetmau-ECU specification, section Minimum length), so a shorter pulse, or one with a clock stopped, can leave a handshake half cleared.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``core_rst_n`` alone
     - lines held and in flight, the trial bank, the log, every loaded key, the line counters, BIST_STATUS and a running BIST, and the credit counter returns to 64
     - the ring node and SCRATCH, with the node showing the core reset in RING_STATUS and answering core-domain accesses with status error
   * - ``ring_rst_n`` alone
     - the ring node, SCRATCH, the overrun bit and a packet in the node, and an access to a core register in progress may or may not be done, but is never repeated
     - lines, keys, the log and a running BIST
   * - both
     - everything above
     -

The DDR controller, the AES block and the decrypt stage must be reset with ``core_rst_n``, because the block starts again from 64 credits and forgets every held line. While the core domain is in reset the block takes no line, pad or key load, and ``key_ready``, ``rd_credit`` and ``line_valid`` are low. The reset simulation of the final netlist (run record "Memory BIST on the final netlist") starts from every flip-flop unknown and finds the eight control outputs known within a 50 ns reset of both pins. ``ring_out_data`` and ``scan_out`` stay unknown there until a packet or a shift sets them, so the next node must take ``ring_out_data`` only with ``ring_out_valid``.

Scan
----

Every flip-flop is a scan flip-flop (SDFH, which has only QN) except the first stages of the six synchronizers. The chains were stitched in the order of the clock trees, and the final order is ``build/flow/reports/scan_chains_tree.txt``, with a line for each flip-flop giving chain, clock, position and instance.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flip-flops each
     - ``scan_out`` against ``scan_in``
   * - 0 to 13
     - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``core_clk``
     - 948
     - same polarity
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - ``core_clk``
     - 949
     - inverted
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 131
     - inverted

The chains hold 14,352 flip-flops. Each link from QN to the next SI inverts, so a chain of odd length inverts from ``scan_in`` to ``scan_out``.

.. list-table::
   :header-rows: 1

   * - use
     - ``scan_en``
     - ``test_mode``
     - timed as
   * - functional traffic and memory BIST
     - 0
     - 0
     - ``func`` and ``bist``, 1 GHz
   * - shift
     - 1
     - 1
     - ``shift``, 10 ns on both clocks
   * - capture
     - 0
     - 1
     - not timed

``scan_en`` selects the scan input of every flip-flop. ``scan_en`` or ``test_mode`` opens every clock gate through its test input, so that every flip-flop is clocked in shift and in capture. Both reach their pins through buffer trees built by place before the clock tree (``flow/test_tree.tcl``, 1,380 buffers), and sign-off found no pin above the slew limit of 0.32 ns in any mode or corner. No mode times a change of either pin, so the tester should change them with the clocks stopped, or at least one shift period ahead of the next edge. Both must be low in functional use. The scan shift simulation on the final netlist shifts all sixteen chains at once and finds each length and polarity as listed. No test patterns were generated, and capture at speed has not been timed.

Memory BIST
-----------

BIST runs March C- on all eleven macros at core speed and is started and read over the ring. For the node reached with hop count h, the packets are:

.. list-table::
   :header-rows: 1

   * - step
     - request
     - 48-bit packet
   * - start
     - write 1 to BIST_CTRL (0x10)
     - 0x4010_0000_0001 + h x 2^40
   * - poll
     - read BIST_STATUS (0x11)
     - 0x0011_0000_0000 + h x 2^40

Software stops sending lines to the block and waits until every credit has returned, since a start with a line held or half received is refused (BIST_STATUS bit 2). An accepted start shows running (bit 0) from the next cycle, lowers ``key_ready`` and runs for 1,349 core cycles. Polling reads 0x1 while it runs, and then done with pass, 0xA, or done with the fail bits of the failing macros in bits 14 to 4, in the order ``u_key_hi``, ``u_key_lo``, ``u_hold_0`` to ``u_hold_7`` and ``u_log`` from bit 4. BIST leaves every key ID unloaded and the log empty, so the keys must be loaded again before traffic. A line that arrives during BIST leaves in order, poisoned and with zero data. The registers and the ring protocol are in the Hagetmau-ECU interface, sections Register ring, Registers and Memory BIST.

Both BIST runs of the testbench pass on the final netlist, the second with a stuck bit in each macro in turn reported in that macro's fail bit alone (run record "Memory BIST on the final netlist"). There, 21 core cycles passed from the arrival of the ring write to the start.

Power
-----

The block is fed only from the bumps above it, on a 50 um grid centred on the outline, with VDD and VSS alternating. The sensor owns one site, which would have been VSS. Each copy must be placed so that these sites, given below from the block's lower-left corner, fall on the chip's bumps. Each bump pad is a 16 um square whose M9 strap pieces are the supply pins, and sign-off feeds each pin at four points 4 um apart along it (``[power] sources`` of ``signoff/hagetmau_ecu.toml``).

.. list-table::
   :header-rows: 1

   * - bump centre (um)
     - net
     - supply pins (M9 straps under the pad)
   * - 27, 132.5
     - VSS
     - 2
   * - 77, 132.5
     - VDD
     - 3
   * - 127, 132.5
     - VSS
     - 3
   * - 177, 132.5
     - VDD
     - 3
   * - 27, 82.5
     - VDD
     - 3
   * - 77, 82.5
     - VSS
     - 3
   * - 127, 82.5
     - VDD
     - 2
   * - 177, 82.5
     - VSS
     - 3
   * - 27, 32.5
     - VSS
     - 2
   * - 77, 32.5
     - VDD
     - 3
   * - 127, 32.5
     - sensor supply
     - none, since the pad square carries no block metal
   * - 177, 32.5
     - VDD
     - 3

VDD has 17 pins and 68 feed points, VSS 13 pins and 52 feed points. M8 and M9 carry only the supply, as full meshes at a 5.4 um pitch of each net, and the straps of every layer are listed in the Hagetmau-ECU specification, section Power grid (``flow/pdn.tcl`` builds them, ``flow/floorplan.tcl`` sets the keep-out and its pad square). The nearest VSS bumps to the keep-out are about 70 um away, so M7 is laid in full in the lower-east quadrant, and that quadrant holds the ring, log and BIST logic, which is idle at peak load.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power at peak load (bench run ``sustained``, ``func``, SS)
     - 47.80 mW, 75.9 mA at 0.63 V
   * - of which macros
     - 18.31 mW, 18.0 mW of it assumed (2 x 2.5 + 8 x 1.5 + 1.0, ``[power] macro_mw`` of the limits) and 0.31 mW on their pin nets
   * - clock tree, sequential, combinational
     - 7.19, 8.62, 13.67 mW (leakage 1.05 mW within them)
   * - static drop, VDD
     - 7.27 mV, 1.15% (1.44% at 1.25 times the power)
   * - static drop, VSS
     - 7.40 mV, 1.18% (1.47% at 1.25 times the power)
   * - limit
     - 2.4% at the workload's power, 3% at 1.25 times
   * - 24 copies at peak load
     - 1.15 W

The drop analysis is recorded in the run record "Static IR drop at peak load", with a map of both rails. It takes the feed points as ideal sources, so the drop in the bumps, the package and the chip's grid above them adds to these figures and must fit beside them in the chip's budget. Power and drop are estimates, because they rest on the assumed macro power and on activity from a simulation without cell delays.

Hand-off views
--------------

``make handoff`` (``flow/handoff.mk``) builds the views from the final database into ``build/handoff/`` and reads each of them back: the GDS's placed cells against the database's, the abstract with the timing models, the netlist with supplies, and the netlist in each mode on its libraries with the SPEF. It ran on the final database of release 1.1 in the same clone, and every readback passed (run record "Release 1.1 run"). The views are built outputs and are not committed.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/``
     - made by
   * - layout with fill
     - ``hagetmau_ecu.gds``
     - a copy of the flow's GDS (``make gds``), which KLayout streams from the final DEF with the kit's cell layouts, fill and decap cells included, with the SRAM cells empty because the kit has no layout for them
   * - abstract
     - ``hagetmau_ecu.lef``
     - OpenROAD's ``write_abstract_lef`` on the final database, with the signal pins and the supply pins on M9, and every metal layer obstructed over the whole outline, except over the keep-out on M1 to M5 and over the pad square on M6 to M9
   * - timing models
     - ``hagetmau_ecu_SS.lib``, ``hagetmau_ecu_TT.lib``, ``hagetmau_ecu_FF.lib``
     - OpenSTA's ``write_timing_model`` on the final database with its SPEF in ``func``, one corner a session, with the mode's SDC less its driving cells, and the macros' typical view for every corner
   * - netlist
     - ``hagetmau_ecu.v``, ``hagetmau_ecu_power.v``
     - ``write_verilog`` of the final database, first without supplies and without tap, decap and fill cells, then with supplies and every cell
   * - parasitics
     - ``hagetmau_ecu.spef``
     - the flow's extraction (``flow/extract.tcl``) of the final database, one SPEF for every corner, since the kit's extraction rules hold one model
   * - constraints
     - ``hagetmau_ecu_func.sdc``, ``hagetmau_ecu_shift.sdc``, ``hagetmau_ecu_bist.sdc``
     - each mode's SDC read on the final database at SS, as sign-off reads it, and written out whole, so that the port budgets refer to a register of the routed tree

Typical-only SRAM models
------------------------

The kit gives the three SRAM macros (``fakeram7_64x256``, ``fakeregfile_64x64`` and ``fakeram7_128x64``) a typical Liberty view only, no layout and no simulation model. The following rest on that.

* Timing at SS and FF uses the macros' typical tables for every corner, with a 10% derate on the macro cells. Every slack through a macro, and the SS and FF timing models of the hand-off, are estimates in that respect.
* The flow and sign-off use copies of the macro Liberty with internal and leakage power set to zero, and add the assumed power of the limits, 18.0 mW in all. Power and drop are estimates.
* The GDS holds empty cells for the macros, and DRC and LVS take them as their LEF pins. The chip's layout of each macro must be merged in by cell name.
* Every gate-level simulation, the BIST runs among them, uses the project's behavioural models of the macros.

Sign-off
--------

The whole sign-off run of release 1.1 ended in SIGNOFF PASS, with 29 checks passed and none failed. Setup is met by 41.93 ps at SS in ``func`` and ``bist``, on the path from ``u_mac.residual[9]`` to a clock-gate clone of the syndrome store, by 154.5 ps at TT and by 204.0 ps at FF, and in ``shift`` by 755.7 ps. Hold is met by 4.39 ps at FF in every mode, on the port path from ``key_data[102]`` to ``u_keys.hold_data[102]``. The layout check and the scan shift and reset simulations, which ``make signoff`` runs after the command, passed too.

DRC ran the kit's deck on 72 of the die's 357 windows, and set aside 93,320 markers in 17 rules that stock blocks break too. The kit has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and extracted no device. No test patterns, dynamic drop or electromigration limit were run.
