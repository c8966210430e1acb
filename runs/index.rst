Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Up to P3, timing is the worst setup slack at the SS corner with placement parasitics, before the clock tree, with the derates and uncertainty of the constraints.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - S1, eight engines
     - synthesis
     -
     -
     -
     -
     -
     - 61,214 cells flat
     - specification, section on the trial-engine count
   * - S2, four engines
     - synthesis
     -
     -
     -
     -
     -
     - 59,576 cells flat; 64,232 in the flow's synthesis, units kept
     - specification, section on the trial-engine count; :doc:`first_placement`
   * - P1, eight engines, 204 x 170 um
     - placement
     - func -11.4, shift 753.2, bist -238.7
     - func -11.4, bist -57,485
     - not run
     - not run
     - not run
     - 85,554 cells, 53.6%
     - :doc:`first_placement`
   * - P2, four engines, 197 x 165 um, repair in func only
     - placement
     - func -16.6, shift 765.7, bist -41.9
     - func -16.6, bist -2,309
     - not run
     - not run
     - not run
     - 69,709 cells, 53.7%
     - :doc:`first_placement`
   * - P3, four engines, 197 x 165 um, repair in every mode
     - placement
     - func -0.6, shift 753.7, bist -0.6
     - func -0.6, bist -0.6
     - not run
     - not run
     - not run
     - 69,674 cells, 53.8%
     - :doc:`first_placement`

   * - F1, four engines, 204 x 165 um, placement
     - placement, chains stitched
     - func 2.5, shift 606.5, bist 2.5
     - 0
     - not run
     - not run
     - not run
     - 69,779 cells, 52.2%
     - :doc:`first_full_pass`
   * - F1, clock tree and repair in every mode
     - clock tree
     - func -4.9
     - func -4.9
     - +5.0 (shift +4.7)
     - not run
     - not run
     - 18,494 um2, 88,651 cells
     - :doc:`first_full_pass`
   * - F1, global route and repair
     - global route
     - func -22.4
     - func -112.6
     - -11.8
     - 0
     - not run
     - 18,528 um2
     - :doc:`first_full_pass`
   * - F1, detailed route
     - first pass of detailed routing, stopped at 20% of the second
     - not extracted
     -
     -
     - 0
     - 27,089 router markers
     - 
     - :doc:`first_full_pass`
   * - F2, chains in tree order, delay cells for hold, clock tree and repair
     - clock tree
     - func -5.9
     - func -5.9
     - +5.1
     - not run
     - not run
     - 17,427 um2
     - :doc:`second_full_pass`
   * - F2, global route and repair
     - global route; detailed routing stopped 40% into its first pass
     - func -25.7
     - func -119.0
     - -36.6
     - 0
     - 7,301 markers at 40% of the first pass
     - 17,437 um2
     - :doc:`second_full_pass`
   * - F3, repair at the tree's clock wire estimate
     - clock tree
     - func -1.8
     - func -1.8
     - +5.0
     - not run
     - not run
     - 17,354 um2, 77,714 instances with taps, 1,294 delay cells
     - :doc:`second_full_pass`
   * - F3, global route, repair, every net routed again
     - global route
     - func -90.2
     - func -1,437
     - -99.4
     - 0
     - not run
     - 17,359 um2
     - :doc:`second_full_pass`
   * - F3, detailed route, two passes (``ROUTE_END_ITER=1``), fill, final views, GDS
     - GDS
     - not extracted
     -
     -
     - 0
     - 29,648 router markers after the first pass, 5,327 after the second
     - 53.8% (layout check), 72,759 cells
     - :doc:`second_full_pass`
   * - F3, whole sign-off run (``signoff run --record``)
     - sign-off: FAIL (routing, drc, lvs, slack, clocks, electrical), sdc open, 21 checks passed
     - setup -68.7 (SS)
     - 1.301 ns over 58 endpoints
     - -76.6 (FF)
     - 0
     - routing 32 rule items, drc 413 markers in 72 windows, lvs 140 shorts
     - cell area 11,868 um2, 735,150 um of wire, 45.05 mW
     - :doc:`second_full_pass`

From F1 on, slack after the clock tree is with propagated clocks at the SS and FF corners together, setup from SS and hold from FF, with the port budgets against the registers' mean arrival.

P3 was repeated by ``make ci`` in a fresh clone with an empty build folder, at four threads for the flow and eight jobs for the sign-off command, in 36 minutes: the same placed slack, cell count and utilization, the floorplan check passing, and the early sign-off run open only on the six sdc items in ``signoff/pending``.

F1's placement was repeated by ``.ci/run`` in a fresh clone with an empty build folder and an empty HOME: the same cell count, utilization and slack in all three modes, the layout check passing, and the early sign-off run open only on the sdc items in ``signoff/pending``.
