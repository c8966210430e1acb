Wire RC fitted to the routed extraction
=======================================

The per-layer values of ``set_layer_rc`` and the placement values of ``set_wire_rc`` were fitted to the routed extraction of the fourth clean run's routed database (commit 9634545), at the slow corner in the func mode. The fitted values are in ``flow/rc_fitted.tcl``, which the flow does not source yet. They bring the global route's net totals closer to the extraction, but they do not bring its timing closer. On the 100 worst setup endpoints the global route estimate is 27.8 ps optimistic on average with the stock values and 32.7 ps with the fitted ones, against a goal of about 5 ps. The error lies in the clock arrivals and in the wire delay to single loads of a few large nets, which net totals cannot show.

Method
------

``flow/rc_fit.tcl`` collects one row per net in three passes. The routed database keeps the detailed router's updated guides rather than the global route's, and an estimate made from them gives +109.85 ps worst slack with 944 pins left without a route. So the global route's layer lengths, via counts and both estimates come from ``5_1_grt.odb``, which has the same netlist and placement, and the routed layer lengths and the extraction of ``5_2_route.spef`` come from ``5_2_route.odb``. The estimator drops its RC networks after reducing them, so each estimate is also written with ``estimate_parasitics -spef_file`` and read back to sum its resistors. Capacitance is taken from the live estimate, because the written SPEF leaves out the capacitors on pin nodes. The extraction is read as the ECO round reads it, with coupling capacitance grounded at full value. The table holds 74,394 signal nets and 2,134 clock nets, and every net of the global route found its routed record.

``flow/rc_fit.py`` fits the extracted capacitance of the signal nets against the global route's lengths on M2 to M7, by least squares without intercept. Resistance is fitted the same way after taking off the kit's via values times the global route's via counts and the pin access part. The latter is the resistance that the estimator adds from each pin to its gcell through M1 and a via stack, about 34 ohm per net at the median and 11.5% of the estimate, and it stays at the kit's values. A fit with free via values raised the coefficient of determination only from 0.9851 to 0.9872 and gave values that follow the via counts rather than the vias (V1 10.0 ohm, V3 43.3 ohm against 17.2). The kit's via values are kept.

The placement estimate is a Steiner length times one value per um, plus a fixed resistor at each pin. Its values are the ratio of the extracted total to the Steiner length, summed over the nets with more than one load. Those nets are where the Steiner tree falls short of the routed tree (capacitance 4% to 6% low), while the single-load nets already match within 3%. Weighting each net by its load count instead lets the nets above 16 loads set the resistance, which leaves the nets with 2 to 4 loads 32% high in resistance. The clock's values are the same ratio over all clock nets.

Fitted values
-------------

Resistance in kohm/um, capacitance in fF/um.

.. list-table::
   :header-rows: 1

   * - layer
     - stock R
     - fitted R
     - ratio
     - stock C
     - fitted C
     - ratio
   * - M2
     - 4.623e-02
     - 3.584e-02
     - 0.775
     - 0.1845
     - 0.1510
     - 0.818
   * - M3
     - 3.633e-02
     - 3.690e-02
     - 1.016
     - 0.1540
     - 0.1636
     - 1.063
   * - M4
     - 2.031e-02
     - 2.273e-02
     - 1.119
     - 0.1894
     - 0.1998
     - 1.055
   * - M5
     - 1.930e-02
     - 1.865e-02
     - 0.967
     - 0.1716
     - 0.1798
     - 1.048
   * - M6
     - 1.186e-02
     - 1.089e-02
     - 0.918
     - 0.1761
     - 0.1703
     - 0.967
   * - M7
     - 1.253e-02
     - 1.210e-02
     - 0.965
     - 0.1470
     - 0.1701
     - 1.157
   * - signal, placement
     - 3.232e-02
     - 4.142e-02
     - 1.282
     - 0.1733
     - 0.1824
     - 1.052
   * - clock, placement (stock is M5)
     - 1.930e-02
     - 2.733e-02
     - 1.416
     - 0.1716
     - 0.1823
     - 1.063

M2 comes out low because the global route puts 200.1 mm of wire on M2 where the router laid 122.4 mm, while M3 to M7 agree within 7%. The router also used 2.2 times the global route's V2 vias and 2.5 times its V3 vias. ``flow/cts.tcl`` and ``flow/repair.tcl`` set the clock to M5's values after the platform's file, so the fitted clock line only takes effect if it is sourced after them.

Net totals against extraction
-----------------------------

Percent is the error of the sum over the class. The global route's coefficient of determination rises from 0.9763 to 0.9792 for capacitance and from 0.9793 to 0.9851 for resistance. The spread of its residuals falls from 0.544 to 0.515 fF and from 91.7 to 85.8 ohm.

.. list-table::
   :header-rows: 1

   * - fanout
     - nets
     - global route C, stock
     - fitted
     - global route R, stock
     - fitted
     - placement C, stock
     - fitted
     - placement R, stock
     - fitted
   * - all
     - 74,394
     - +8.5%
     - +6.3%
     - +15.8%
     - +9.9%
     - -3.5%
     - +1.5%
     - -19.5%
     - 0.0%
   * - 1
     - 48,814
     - +27.6%
     - +22.9%
     - +42.1%
     - +34.2%
     - +2.6%
     - +7.9%
     - -17.7%
     - +0.1%
   * - 2 to 4
     - 20,041
     - +3.4%
     - +3.2%
     - +10.5%
     - +5.9%
     - -4.9%
     - 0.0%
     - -10.0%
     - +12.8%
   * - 5 to 16
     - 4,509
     - +4.9%
     - +2.4%
     - +8.0%
     - +2.0%
     - -4.4%
     - +0.6%
     - -23.7%
     - -4.4%
   * - above 16
     - 1,030
     - +2.8%
     - -0.7%
     - +2.9%
     - -2.9%
     - -6.4%
     - -1.5%
     - -35.5%
     - -20.2%

The single-load nets stay high on the global route because it counts a hop between neighbouring gcells where the router lays a much shorter wire, 25% more length over these nets. A value per um cannot remove that without making the longer nets low. The placement resistance tracks the extraction poorly with either value (determination 0.845 stock, 0.818 fitted). It has no vias, and the routed nets have many. On the clock nets the global route with the fitted layer values is +2.1% in capacitance and +15.6% in resistance, against +2.1% and +19.3% with the stock ones. The fitted placement clock values leave clock trees above 16 loads 28.8% low in resistance.

Timing against extraction
-------------------------

One session on ``5_1_grt.odb`` with the func constraints at the slow corner read the extraction of ``5_2_route.spef`` onto it, took the 100 worst setup endpoints, and timed them again with the global route estimate at the stock values and at the fitted ones. The stock estimate gave back the database's own worst slack of -2.46 ps, so the estimate replaced the extraction on every net. The routed database itself, timed with the same extraction, gives the same -21.13 ps as the session. The difference is the estimate's slack minus the extraction's, so a positive figure is an optimistic estimate.

.. list-table::
   :header-rows: 1

   * - values
     - worst slack (ps)
     - mean difference (ps)
     - largest (ps)
     - smallest (ps)
     - endpoints within 5 ps
   * - extraction
     - -21.13
     -
     -
     -
     -
   * - global route, stock
     - -2.46
     - 27.8
     - 55.7
     - 5.6
     - 0
   * - global route, fitted
     - -4.46
     - 32.7
     - 48.1
     - 3.6
     - 1

The fit does not reach the goal and makes the average worse. The per-endpoint figures are printed by ``flow/rc_fit.py`` with ``--endpoints``.

Cause on the worst paths
------------------------

On the 20 worst paths the stock estimate puts the launch clock 21.0 to 29.8 ps later than the extraction and the capture clock 22.8 to 36.1 ps later. That is a clock error of up to 7 ps in skew either way. The data path wires are 19 to 39 ps faster in the estimate on 18 of the 20 paths, and the cell arcs differ by -16 to +6 ps. The fitted values make the clock later still (launch 28.6 to 39.1 ps late) through the higher values on the clock's layers, and speed up the data nets that the global route puts on M2 through the lower M2 values.

Almost all of the data path error sits on seven buffered nets of 22 to 103 loads. The largest is ``net11599`` with 103 loads, on 9 of the 20 paths.

.. list-table::
   :header-rows: 1

   * - net
     - loads
     - paths
     - wire to the path's load, estimate / extracted (ps)
     - length, global / routed (um)
     - C, global / extracted (fF)
     - R, global / extracted (ohm)
     - vias, global / routed
   * - ``net11599``
     - 103
     - 9
     - 49 to 52 / 73 to 76
     - 119.8 / 106.9
     - 20.6 / 17.5
     - 9,701 / 9,573
     - 166 / 360
   * - ``net9754``
     - 76
     - 4
     - 75 / 96
     - 123.5 / 109.9
     - 21.3 / 18.4
     - 8,433 / 8,158
     - 129 / 282
   * - ``net8448``
     - 35
     - 1
     - 44 / 73
     - 172.7 / 172.2
     - 29.8 / 33.2
     - 7,753 / 8,766
     - 108 / 259
   * - ``net8667``
     - 29
     - 1
     - 54 / 76
     - 196.9 / 196.0
     - 34.0 / 38.9
     - 7,687 / 8,508
     - 113 / 238

Per cause, from these nets:

- Per-unit RC is not the cause. The totals of these nets are within 15% of the extraction, and ``net11599`` and ``net9754`` are faster in the estimate although their estimated C and R are higher.
- Detours are not the cause. The routed length is within 11% of the global route on every one of them, and shorter on the two largest.
- Layer assignment differs. The global route puts 59% of ``net11599`` and 49% of ``net9754`` on M2, and the router moves 44% and 38% of that to M3 and M4. The fit lowers M2 for that reason, which makes these nets faster still.
- The routed trees have 2.2 times the vias of the global route. The total resistance still matches, so the difference is where the resistance sits. The delay to one load follows the resistance on that load's own branch, and the extracted branches to the critical loads carry more of it than the estimate's. The per-load path resistance was not compared.
- Pin access stubs on the single-load nets of these paths (``_054378_``, ``_044408_``, ``_047815_``) show 4 to 10 ps of stage error while their own estimated C is higher than extracted. That error is the slew that arrives from the large net before them, not their own wire.
- Coupling is inside the extracted totals, grounded at full value. On the one net checked by hand it was 55% of the capacitance. It does not change the comparison of totals, and no signal integrity analysis was run.
- Via resistance at the kit's values fits the totals, and a free fit does not improve them enough to change the values.

Not checked
-----------

The fitted values were not run through the flow, so their effect on the repairs of the placement, clock tree and global route stages is not known. Only the slow corner and the func mode were timed, and hold was not looked at. The ECO round's estimate of rerouted nets was not compared. The fit rests on one design and one run, and the clock tree values were not tried in clock tree synthesis. The resistance along the path from driver to each load, which the analysis points to, was not measured.

Reproduction
------------

From the repository, with ``BUILD`` a folder that holds ``lib`` as a link to the run's ``lib`` folder::

  export THREADS=4 CORNERS=slow BUILD=/var/cache/hagetmau-ecu/rcfit VT_LIST="L R SL" SDC_DIR=constraints \
    MODES="func shift bist" PLACE_MODE=func CLOCK_PERIOD_PS=1000 RC_FIT_RELEASE=/var/cache/hagetmau-ecu/release4/flow
  RC_FIT_STAGE=routed openroad -no_init -no_splash -exit flow/rc_fit.tcl
  RC_FIT_STAGE=global openroad -no_init -no_splash -exit flow/rc_fit.tcl
  $PYTHON_EXE flow/rc_fit.py $BUILD/rc_fit.csv --output flow/rc_fitted.tcl --placement-output flow/rc_placement.tcl \
    --source "the fourth clean run's routed database (commit 9634545), 5_1_grt.odb and 5_2_route.spef"
  RC_FIT_STAGE=validate openroad -no_init -no_splash -exit flow/rc_fit.tcl
  $PYTHON_EXE flow/rc_fit.py $BUILD/rc_fit.csv --output flow/rc_fitted.tcl --placement-output flow/rc_placement.tcl \
    --source "the fourth clean run's routed database (commit 9634545), 5_1_grt.odb and 5_2_route.spef" \
    --endpoints $BUILD/rc_validate_endpoints.csv --paths $BUILD/rc_validate_paths.csv
