# Hagetmau-ECU

Hagetmau-ECU is the MAC-guided error correction unit of a server processor's memory encryption controller, one per DDR5 subchannel. It checks every 64-byte line against its 56-bit MAC (a polynomial hash over GF(2^64) with stored key powers, xored with an AES pad), and when the MAC fails it runs one trial per data device on the parity syndrome. A single matching trial names the failed device, which is corrected; anything else is poisoned. Lines leave in arrival order. A register ring on its own 100 MHz clock reaches the status, an error log and the memory BIST. The block is one flat ASAP7 design at 1.0 GHz (SS, 0.63 V, 100 C) with eleven SRAM macros, on a fixed outline of 204 x 165 um, delivered to the chip as a hard macro.

Release 1.0 was run from commit 905c0dc as one `make signoff` in a fresh clone with an empty build folder, then `make handoff` in the same clone (`runs/release_1_0.rst`). Every stage ran once with no manual step, but the run did not sign off. The whole sign-off run read SIGNOFF FAIL on one check, slack, where one register path misses setup at SS by 1.4 ps, and passed the other 28. Release 1.0 is therefore not signed off, and the views that `make handoff` built from that run's final database are those of the best routed database, not signed-off ones. A second clean run, of commit ca881b4, ended the same way at -5.5 ps (`runs/second_clean_run.rst`), a third, of commit 90e24c8, at -7.6 ps (`runs/third_clean_run.rst`), and a fourth, of commit 9634545, at -5.2 ps (`runs/fourth_clean_run.rst`), so the release run's database stays the best routed one. After four clean runs, each after a different change to the ECO round, the setup miss stands in `signoff/pending` with its best figure and cause.

| placement by unit | routed |
|---|---|
| ![placement by unit](runs/units.png) | ![routed layout](runs/routed.png) |

Both pictures are the release run's final database. On the left the standard cells are colored by the RTL unit that they were synthesized in (`make units`), with the cells that the flow added in grey, the eleven macros outlined and named, the sensor keep-out hatched and the 16 um bump pads dashed. On the right are the routed wires, with the keep-out hatched and the bump pads green.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| line rate at the sustained load | at most 2.0 cycles a line | 2.0 | bench, sustained |
| clean latency, last beat in to first beat out | at most 9 cycles | 8 with nothing ahead; every clean line within c+8 or two cycles after the first beat of the line before it | bench, latency |
| corrected line rate | 64/N cycles (16 at N = 4) | 16 | bench, dead_device |
| trial engines N | 4 or 8, nearest 50,000 cells | 4 (59,576 cells against 61,214 at N = 8, flat trial synthesis; 64,232 in the flow) | first synthesis |
| setup slack at SS, func, 1.0 GHz | 0 or more | -1.4 ps, one endpoint (`u_trial.finish_valid` to `u_trial.select_residual[20]`), in func and bist: MISS, pending (F8: +8.4 ps; fourth clean run: -5.2 ps on five endpoints) | release run, sign-off |
| hold slack, every mode | 0 or more | +5.0 ps at FF, +11.7 ps at TT, +18.9 ps at SS, the same in func, shift and bist | release run, sign-off |
| slew and capacitance | within the cells' limits | no pin over in any mode or corner; worst slew 0.279 ns against 0.32 ns | release run, sign-off |
| static IR drop at 1.25 times the workload's power | at most 3% (2.4% at the workload's power) | VDD 1.09%, VSS 1.29% at the sustained run's power (48.23 mW, macros 18.3 mW) | release run, sign-off |
| SLVT share | at most 25% of cells | 0.6% (411 of 74,592 cells) | release run, layout check |
| utilization | 52% | 52.2% placed, 54.5% in the final database with trees, split clock gates, test-enable trees and hold cells | release run, layout check |
| die area | at most 33,660 um2 (204 x 165 um) | 33,660 um2 | release run, sign-off (goals) |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | release run, sign-off |
| line and branch coverage | 90% | 100% of lines, 99.75% of branches | release run, sign-off |

The release run is commit 905c0dc's flow; its sign-off run read cell area 12,078 um2, 707,897 um of wire and 48.23 mW, within 2% of `runs/signoff.csv` (F8's figures).

Timing, power and drop rest on the macros' typical-only Liberty, with a 10% derate on the macros, and are estimates in that respect.

## State

The RTL is frozen. A later change to it needs a reason from a timing or layout report, a review or a failing test.

Closed: the specification, interface and review table (second review's cases S6 and S7 included, each with a directed test); the reference model; the RTL at full size; the testbench with twelve runs, mutants and coverage; constraints for func, shift and bist, under the lock's limits; the flow from synthesis to GDS in one `make signoff`, which the release run took through every stage with no manual step (synthesis and placement byte for byte as in run F1, test-enable trees by place, clock trees, repair in every mode, detailed routing to no marker, the ECO round, final views and GDS); the hand-off views (`make handoff`, every readback passing on the release run's database) and the integration notes (`doc/integration.rst`).

Open:
- Setup at SS misses in func and bist, so sign-off fails; the miss is the row `hagetmau_ecu:slack:setup/*/SS` in `signoff/pending`. Four clean runs, each after a different change to the ECO round, missed: by 1.4 ps on one endpoint in the release run (`u_trial.finish_valid` to `u_trial.select_residual[20]`, the best figure), by 5.5 ps on two in the second (a clock gate of the syndrome store), by 7.6 ps on five in the third and by 5.2 ps on five in the fourth (7.7 ps in all, `u_trial.finish_valid` to `u_trial.select_syndrome[3]`). Every miss lies on a path that the round timed at an estimate of a wire that routing made longer. The release run and the second clean run timed the round's new nets with no wire (EST-0027) and lost the swapped cells' wires at the incremental global route's end; the third timed the nets of cells swapped in threshold voltage at their placement estimate although their wires stay; the fourth reads those at the routed extraction, and missed where the round resized a load of a 27-load net, so that the net was routed again and came back longer than its estimate. The records say what a next attempt would change (`runs/fourth_clean_run.rst`).
- The closure target of +13.3 ps of setup at SS is not met (F8: +8.4 ps, the release run: -1.4 ps, the second clean run: -5.5 ps, the third: -7.6 ps, the fourth: -5.2 ps).
- The ECO round's router still walks the whole die in its first two passes (41 minutes of the release run's 76, 38 of the second clean run's 66, 38 of the third's 64, 34 of the fourth's 60), and its first session stops on a pin without an access point (DRT-1231), `u_store.gen_row[47].residual_row[15]` D, in every run on this routed database, though neither the cell, its neighbours nor its net changed. The pin crosses a boundary of the router's first-pass workers by 10 nm with its only access point beyond it, but so do 4,384 other pins that don't stop it, so its cause is not known (`runs/third_clean_run.rst`), and make starts the router again, as designed.
- `make signoff` from a clean checkout took 4 hours 55 minutes in the release run, with CI sharing the machine for half an hour, 4 hours 36 minutes (16,558 s) in the second clean run, with probe sessions sharing the machine before detailed routing and after it, 4 hours 38 minutes (16,697 s) in the third, with a probe session's router beside placement and the clock tree for 26 minutes, and 4 hours 2 minutes (14,523 s) in the fourth, with a probe session beside it until detailed routing began. All four are inside the 5 hours asked for.

## Hand-off views

`make handoff` builds the views from the final database into `build/handoff/` and reads each one back with a tool that uses it; the target fails when a readback fails. None of them is committed. `doc/integration.rst` tells the chip team how to use them.

| view | file in `build/handoff/` | read back by |
|---|---|---|
| GDS with fill | `hagetmau_ecu.gds` | KLayout: one top cell, and its placed cells against the database's |
| abstract LEF: signal pins as placed, VDD and VSS on M9 under the bumps, obstructions on M1 to M7 and over the keep-out | `hagetmau_ecu.lef` | OpenROAD: pins on the edges and equal to the netlist's ports, with the three Liberty models |
| Liberty timing model at SS, TT and FF, each written in a session of its own, in func with the routed parasitics and the port budgets | `hagetmau_ecu_SS.lib`, `_TT.lib`, `_FF.lib` | OpenSTA, with the abstract: pins and supplies against the abstract's |
| final netlist, and one with supply connections | `hagetmau_ecu.v`, `hagetmau_ecu_power.v` | OpenSTA, linked to the cell and macro libraries with the SPEF, timed in each mode; OpenROAD, every supply pin on VDD or VSS |
| SPEF of the final database (one model serves every corner, as the kit's extraction rules hold one) | `hagetmau_ecu.spef` | OpenSTA, with the netlist: no driven net unannotated |
| SDC of each mode, as sign-off reads it | `hagetmau_ecu_func.sdc`, `_shift.sdc`, `_bist.sdc` | OpenSTA, with the netlist and the SPEF |

## Use

The sign-off command `signoff` must be installed on the machine, with OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. The project's sign-off configuration is `signoff/hagetmau_ecu.toml`.

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, mutants, coverage and design checks, beside them the flow through placement with its own layout check, then an early sign-off run on the placed database (21 minutes in a fresh clone with an empty HOME, commit d8067fb) |
| `make signoff` | the flow from a clean checkout to GDS through the ECO round, the whole sign-off run, then the layout check, the scan shift simulation and the reset simulation on the final layout and netlist (release run: synthesis 4 minutes, floorplan and grid 3, placement 11, tree and repair 23, global route 14, detailed routing 101, extraction 1, the ECO round 8 and its router 76 in two sessions, final views and GDS under a minute, the sign-off run about 45 and the project's checks about 8; 4 hours 55 minutes in all; the target fails when any step fails) |
| `make handoff` | the hand-off views from the final database into `build/handoff/`: GDS with fill, abstract LEF, Liberty models at SS, TT and FF, netlists with and without supplies, SPEF and the SDC of each mode, each read back by a tool that uses it (`doc/integration.rst`) |
| `make units` | the placement picture by unit, `build/flow/reports/units.png`, from the final database |
| `make synth floorplan pdn place cts grt route eco final gds` | the flow stages, each saving a checkpoint under `build/flow/`; `ROUTE_END_ITER=N` (20 unless given) ends detailed routing after pass N, counted from 0, and `ECO_END_ITER` (12) the ECO round's router |
| `ROUTE_REGISTER_MARGIN`, `ROUTE_PORT_MARGIN` | the route gate's setup margins at global route (20 ps on register paths and on port paths unless given), which detailed routing waits for in every mode; a mode under either margin stops the flow before routing, with `build/flow/reports/route_gate_MODE.missed.txt` |
| `make final FINAL_FROM=5_2_route` | the final views from the routed database without the ECO round; by default they come from the ECO round (`5_3_eco`), which repairs slew, setup and hold on the routed database against its own extracted parasitics and routes again only the changed cells' nets |
| `make report` | timing of the placed design in each mode |
| `make check` | the layout check on the placed database, and the grid's feed points against the sign-off configuration |
| `make scan_shift reset_x NETLIST=...` | the two gate-level simulations on any netlist |
| `python3 -m unittest` | the reference model's self-tests |
| `flow/stage_slack.tcl`, `flow/stage_table.py` | the slack of every setup endpoint in one database, and the table of the worst endpoints from placement to sign-off (`runs/stage_table.rst`) |
| `flow/rc_fit.tcl`, `flow/rc_fit.py` | the estimates' wire values fitted to a routed extraction; they wrote `flow/rc_fitted.tcl` and `flow/rc_placement.tcl`, of which the flow sources the latter (`runs/rc_fit.rst`) |

`build/` may be a link to a folder elsewhere. A stage is rebuilt when the content of its inputs changes. The flow runs at four threads, and detailed routing and the ECO round at ten (`ROUTE_THREADS`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioral models of the three SRAM macros |
| `tb/` | the testbench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | the SDC of each mode |
| `flow/` | synthesis, floorplan, grid, placement, scan, clock tree, routing, ECO, final and check scripts |
| `checks/` | the scan shift and reset simulations |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | the table of runs and their records |
