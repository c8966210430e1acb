Static IR drop at peak load
===========================

The grid's static drop at peak load comes from the whole sign-off run of release 1.1 (:doc:`release_1_1`). That is the ``make signoff`` of commit fb1bc6e on the build folder of the eighth clean run, which had built every stage of commit c18241c in a fresh clone from an empty build folder (:doc:`eighth_clean_run`). The sign-off command ran with ``--record`` and ended in SIGNOFF PASS with 28 checks passed, among them power and ir. This record reads what that run wrote in ``build/signoff/full`` (``ir/``, ``power/`` and ``report.json``). No analysis was run again for it. The ninth clean run (:doc:`ninth_clean_run`), one ``make signoff`` of commit 850e22f from an empty build folder, made the same final database, and its sign-off run wrote the same files there apart from stamps, run times and folder names (compared with ``diff``); it compared its figures with ``runs/signoff.csv`` and ended in SIGNOFF PASS with 29 checks passed.

Peak load is the bench's ``sustained`` run, with reads at full rate and one line in 32/N carrying a single-device error, which at N = 4 is one line in 8, so that the MAC pipeline and the trial bank are both busy. Sign-off's power check took the switching activity of that run (4,942.72 ns of core time on the final netlist, in the ``func`` mode at the SS corner) and annotated all 271,992 pins from it. It added to each macro the power of the locked limits' ``[power] macro_mw``, which is 2.5 mW for each ``fakeram7_64x256``, 1.5 mW for each ``fakeregfile_64x64`` and 1.0 mW for the ``fakeram7_128x64``, or 18.0 mW in all. The macros' own Liberty copies charge no internal or leakage power, so the 0.31 mW above 18.0 mW is the switching of the nets at their pins.

The drop analysis is OpenROAD's static solver, one session for each rail, with each cell's power from the power check and the supplies ideal at the feed points of ``signoff/hagetmau_ecu.toml``. These are 68 points on the 17 VDD pins and 52 on the 13 VSS pins, four on each M9 strap under a pad. Sign-off sets the layers' sheet resistance itself (0.401 ohm per square on M7, M8 and M9). The limit is ``ir_drop_pct = 2.4`` at the workload's power, which is the specification's 3% at 1.25 times that power, since static drop is proportional to current. At 0.63 V the limit is 15.1 mV.

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - mW
   * - total, sustained run, ``func``, SS
     - 47.80
   * - macros (18.0 assumed, 0.31 on their pin nets)
     - 18.31
   * - combinational
     - 13.67
   * - sequential
     - 8.62
   * - clock tree
     - 7.19
   * - leakage, within the above
     - 1.05

The sustained run used 236.27 nJ in its 4,942.72 ns, which is 47.80 mW, or 75.9 mA at 0.63 V. The check's item reads ``47.8 mW on the run test=sustained, mode func, corner SS``. Power and drop rest on the assumed macro power and on activity from a run without cell delays (sign-off notes that glitch power is left out), and are estimates in those respects.

Drop
----

The solver's summaries read::

   Net              : VDD                        Net              : VSS
   Total power      : 4.78e-02 W                 Total power      : 4.78e-02 W
   Average IR drop  : 2.63e-03 V                 Average IR drop  : 3.86e-03 V
   Worstcase IR drop: 7.27e-03 V                 Worstcase IR drop: 7.40e-03 V
   Percentage drop  : 1.15 %                     Percentage drop  : 1.18 %
   Maximum current  : 1.98e-03 A                 Maximum current  : 2.16e-03 A

and the check's items::

   drop/VDD  pass  1.1533 % (at most 2.4), 7.27 mV at u_hold_0_clock_buffer (47.412, 149.85)
   drop/VSS  pass  1.1752 % (at most 2.4), 7.4 mV at u_hold_1_clock_buffer (82.134, 149.58)

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - share of 0.63 V
     - at 1.25 times the power
     - limit
     - where
   * - VDD
     - 7.27 mV
     - 1.15%
     - 1.44%
     - 2.4%, or 3% at 1.25 times
     - ``u_hold_0_clock_buffer`` (47.4, 149.9 um), in the north band between the VSS bump at x = 27 and the VDD bump at x = 77 of the top row
   * - VSS
     - 7.40 mV
     - 1.18%
     - 1.47%
     - 2.4%, or 3% at 1.25 times
     - ``u_hold_1_clock_buffer`` (82.1, 149.6 um), in the north band between the VSS bumps at x = 27 and x = 127 of the top row

Both rails pass, VSS with 7.7 mV to spare, so the grid would meet the limit up to 2.04 times this power with the same spread. The worst point of each rail is the clock buffer of a hold regfile, placed just east of its regfile near the top of the north band. The VDD point is about 34 um from the nearest VDD bump and the VSS point about 48 um from the nearest VSS bump. The band holds the hold regfiles, their clock buffers and the output stage, which all work at full rate. The lower-east quadrant, which lost its VSS bump to the sensor, reaches at most 6.90 mV on VSS (``clkbuf_leaf_193_core_clk`` just south of the keep-out at 136.1, 9.7 um) and 3.4 mV on VDD within 10 um of the keep-out. The full M7 straps there and the idle ring, log and BIST logic keep it below the north band. These two figures are read from the node voltages that the solver wrote.

The floorplan estimate of the first full pass (:doc:`first_full_pass`), which spread 49.7 mW evenly over the cells at a toggle rate of 0.2, had read 12.83 mV on VDD and 12.50 mV on VSS, with its worst points on the syndrome store's clock gates. In release 1.1's sustained run the store's named cells, its 8,064 clock-gated flip-flops and 1,034 clock gates, draw 0.91 mW, and the drop at about the same total power is a little over half as large.

Map
---

.. image:: ir_map.png

``runs/ir_map.png`` is generated by ``flow/ir_map.py`` from the node voltages that release 1.1's solver wrote (``VDD.voltage.csv`` and ``VSS.voltage.csv``, 193,910 nodes each, every one on an M1 rail), with ``python3 flow/ir_map.py build/signoff/full/ir runs/ir_map.png`` on that run's build folder. VDD is on the left and VSS on the right, north up, 2 pixels for each micron. Each 1 um square shows the worst drop of its nodes, from dark blue at 0 mV to dark red at the limit of 15.1 mV, with a tick on the bar below every 5 mV. Grey squares hold no node (the macros, their halos and the keep-out), the black rectangles are the keep-out and the sensor's pad square, and the white dots are the feed points of the rail.

Not covered
-----------

The drop is static. No dynamic or vectored analysis was run, and the bumps and the chip's grid above them are taken as ideal, so their drop comes on top of these figures and must fit the chip's share of the 3%. The macros' power is the assumed figure and not a model of their own, and it enters the grid at one node each. The branch currents were written (``VDD.current.csv``, ``VSS.current.csv``) but no electromigration limit was applied to them.
