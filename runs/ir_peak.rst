Static IR drop at peak load
===========================

The grid's static drop at peak load comes from the whole sign-off run of the release run, release 1.0, which the flow of commit 905c0dc ran from a clean checkout in one ``make signoff`` (output in ``build/signoff/full`` of that clone, record :doc:`release_1_0`). That run ended in SIGNOFF FAIL on setup slack alone, and its power and ir checks passed. This record reads what it wrote in ``ir/``, ``power/`` and ``report.json``. No analysis was run again for it.

Peak load is the bench's ``sustained`` run: reads at full rate with one line in 32/N carrying a single-device error, which at N = 4 is one line in 8, so that the MAC pipeline and the trial bank are both busy. Sign-off's power check took the switching activity of that run (4,942.72 ns of core time on the final netlist, in the ``func`` mode at the SS corner) and added to each macro the power of the locked limits' ``[power] macro_mw``: 2.5 mW for each ``fakeram7_64x256``, 1.5 mW for each ``fakeregfile_64x64`` and 1.0 mW for the ``fakeram7_128x64``, 18.0 mW in all. The macros' own Liberty copies charge no internal or leakage power, so the 0.32 mW above 18.0 mW is the switching of the nets at their pins.

The drop analysis is OpenROAD's static solver, one session for each rail, with each cell's power from the power check and the supplies ideal at the feed points of ``signoff/hagetmau_ecu.toml``: 68 points on the 17 VDD pins and 52 on the 13 VSS pins, four on each M9 strap under a pad. Sign-off sets the layers' sheet resistance itself (0.401 ohm per square on M7, M8 and M9). The limit is ``ir_drop_pct = 2.4`` at the workload's power, which is the specification's 3% at 1.25 times that power, since static drop is proportional to current. At 0.63 V the limit is 15.1 mV.

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - mW
   * - total, sustained run, ``func``, SS
     - 48.23
   * - macros (18.0 assumed, 0.32 on their pin nets)
     - 18.32
   * - combinational
     - 13.99
   * - sequential
     - 8.65
   * - clock tree
     - 7.27
   * - leakage, within the above
     - 1.07

The sustained run used 238.40 nJ in its 4,942.72 ns, which is 48.23 mW, or 76.6 mA at 0.63 V. Power and drop rest on the assumed macro power and on activity from a run without cell delays (sign-off notes that glitch power is left out), and are estimates in those respects.

Drop
----

The solver's summaries read::

   Net              : VDD                        Net              : VSS
   Total power      : 4.82e-02 W                 Total power      : 4.82e-02 W
   Average IR drop  : 2.67e-03 V                 Average IR drop  : 3.89e-03 V
   Worstcase IR drop: 6.88e-03 V                 Worstcase IR drop: 8.13e-03 V
   Percentage drop  : 1.09 %                     Percentage drop  : 1.29 %
   Maximum current  : 1.95e-03 A                 Maximum current  : 2.13e-03 A

and the check's items::

   drop/VDD  pass  1.0916 % (at most 2.4), 6.88 mV at u_hold_6.u_ram (129.54, 137.856)
   drop/VSS  pass  1.2902 % (at most 2.4), 8.13 mV at u_hold_1_clock_buffer (82.134, 149.58)

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - share of 0.63 V
     - at 1.25 times the power
     - limit
     - where
   * - VDD
     - 6.88 mV
     - 1.09%
     - 1.36%
     - 2.4%, or 3% at 1.25 times
     - the node of ``u_hold_6`` (129.5, 137.9 um), between the VDD bumps at x = 77 and x = 177 of the top row
   * - VSS
     - 8.13 mV
     - 1.29%
     - 1.61%
     - 2.4%, or 3% at 1.25 times
     - ``u_hold_1_clock_buffer`` (82.1, 149.6 um), in the north band between the VSS bumps at x = 27 and x = 127 of the top row

Both rails pass, VSS with 7.0 mV to spare, so the grid would meet the limit up to 1.86 times this power with the same spread. The worst points of both rails lie in the north band, about 48 um from the nearest bump of their net, among the hold regfiles, their clock buffers and the output stage, which all work at full rate. The lower-east quadrant, which lost its VSS bump to the sensor, reaches at most 6.83 mV on VSS (``clkbuf_5_3__f_core_clk`` just south of the keep-out at 127.2, 16.2 um) and 3.2 mV on VDD within 10 um of the keep-out. The full M7 straps there and the idle ring, log and BIST logic keep it below the north band. The analysis reports each macro as one node, so the drop given at ``u_hold_6`` is that of its lumped 1.51 mW.

.. list-table::
   :header-rows: 1

   * - analysis
     - power (mW)
     - VDD
     - VSS
   * - floorplan estimate, toggle rate 0.2 on every cell (:doc:`first_full_pass`)
     - 49.7
     - 12.83 mV, 2.04%
     - 12.50 mV, 1.98%
   * - sign-off, release run, sustained run
     - 48.23
     - 6.88 mV, 1.09%
     - 8.13 mV, 1.29%

The floorplan estimate spread its power evenly over the cells and put its worst points on the syndrome store's clock gates. In the sustained run the store's named cells, its 8,064 clock-gated flip-flops among them, draw 0.96 mW, and the drop at about the same total power is half as large.

Map
---

.. image:: ir_map.png

``runs/ir_map.png`` is generated by ``flow/ir_map.py`` from the node voltages that the release run's solver wrote (``VDD.voltage.csv`` and ``VSS.voltage.csv``, 190,916 nodes each, every one on an M1 rail), with ``python3 flow/ir_map.py build/signoff/full/ir runs/ir_map.png`` on that run's folder. VDD is on the left and VSS on the right, north up, 2 pixels for each micron. Each 1 um square shows the worst drop of its nodes, from dark blue at 0 mV to dark red at the limit of 15.1 mV, with a tick on the bar below every 5 mV. Grey squares hold no node (the macros, their halos and the keep-out), the black rectangles are the keep-out and the sensor's pad square, and the white dots are the feed points of the rail.

Not covered
-----------

The drop is static. No dynamic or vectored analysis was run, and the bumps and the chip's grid above them are taken as ideal, so their drop comes on top of these figures and must fit the chip's share of the 3%. The macros' power is the assumed figure and not a model of their own, and it enters the grid at one node each. The branch currents were written (``VDD.current.csv``, ``VSS.current.csv``) but no electromigration limit was applied to them.
