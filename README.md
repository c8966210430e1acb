# Hagetmau-ECU

Hagetmau-ECU is the MAC-guided error correction unit of a server processor's memory encryption controller, one per DDR5 subchannel. It checks every 64-byte line against its 56-bit MAC (a polynomial hash over GF(2^64) with stored key powers, xored with an AES pad), and when the MAC fails it runs one trial per data device on the parity syndrome. A single matching trial names the failed device, which is corrected; anything else is poisoned. Lines leave in arrival order. A register ring on its own 100 MHz clock reaches the status, an error log and the memory BIST. The block is one flat ASAP7 design at 1.0 GHz (SS, 0.63 V, 100 C) with eleven SRAM macros, on a fixed outline of 204 x 165 um, delivered to the chip as a hard macro.

Release 1.1 is the layout of commit 850e22f, made by one `make signoff` in a fresh clone with an empty build folder, which ran every stage once with no manual step, and `make handoff` after it in the same clone (`runs/ninth_clean_run.rst`). The sign-off command read SIGNOFF PASS, with 29 checks passed and none failed, its record check among them, which compared the run's figures with `runs/signoff.csv`. The project's checks after it (the layout check, the scan shift simulation and the reset simulation) passed, and `make handoff` read every view back. Commit 850e22f's flow, constraints and RTL are those of commit fb1bc6e, and the commits after 850e22f change only documents, pictures and run records.

| placement by unit | routed |
|---|---|
| ![placement by unit](runs/units.png) | ![routed layout](runs/routed.png) |

Both pictures are release 1.1's final database. On the left the standard cells are colored by the RTL unit that they were synthesized in (`make units`), with the cells that the flow added in grey, the eleven macros outlined and named, the sensor keep-out hatched and the 16 um bump pads dashed. On the right are the routed wires, with the keep-out hatched and the bump pads green. The ninth clean run drew both again from its final database, and they came out as the same files.

## Targets and results

Measured figures are those of the ninth clean run, which made release 1.1, from the sign-off command unless the last column says otherwise.

| target | specification | measured | from |
|---|---|---|---|
| line rate at the sustained load | at most 2.0 cycles a line | 2.0 | bench, sustained |
| clean latency, last beat in to first beat out | at most 9 cycles | 8 with nothing ahead; every clean line within c+8 or two cycles after the first beat of the line before it | bench, latency |
| corrected line rate | 64/N cycles (16 at N = 4) | 16 | bench, dead_device |
| trial engines N | 4 or 8, nearest 50,000 cells | 4 (59,576 cells against 61,214 at N = 8 in the flat trial synthesis; 64,210 in the flow's synthesis) | trial synthesis, flow |
| setup slack at 1.0 GHz, every mode | 0 or more | +41.9 ps at SS in func and bist (`u_mac.residual[9]` to a clock-gate clone of the syndrome store), +755.7 ps in shift; +154.5 ps at TT and +204.0 ps at FF | sign-off |
| hold slack, every mode | 0 or more | +4.4 ps at FF (`key_data[102]` to `u_keys.hold_data[102]`), +6.9 ps at TT, +5.8 ps at SS, the same in func, shift and bist | sign-off |
| slew and capacitance | within the cells' limits | no pin over in any mode or corner; worst slew 0.272 ns against 0.32 ns, worst clock-pin slew 53.0 ps at TT against 60 ps | sign-off |
| static IR drop at 1.25 times the workload's power | at most 3% (2.4% at the workload's power) | VDD 1.15%, VSS 1.18% at the sustained run's power (47.80 mW, macros 18.31 mW), so 1.44% and 1.47% at 1.25 times | sign-off |
| SLVT share | at most 25% of cells | 0.2% (138 of 76,308 cells) | layout check |
| utilization | 52% | 54.6% in the final database with trees, split clock gates, test-enable trees, fanout buffers and hold cells (51% at placement, as the placer reports it) | layout check |
| die area | at most 33,660 um2 (204 x 165 um) | 33,660 um2 | sign-off (goals) |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off |
| line and branch coverage | 90% | 100% of lines, 99.75% of branches | sign-off |

The sign-off run read cell area 12,121 um2, 76,308 cells and 725,145 um of wire. Timing, power and drop rest on the macros' typical-only Liberty, with a 10% derate on the macros, and are estimates in that respect.

## State

The RTL is frozen. Release 1.1's RTL is that of commit 7b3dce9, which no later commit has changed. A later change to it needs a reason from a timing or layout report, a review or a failing test.

Closed: the specification, interface and review table; the reference model; the RTL at full size; the testbench with its runs, mutants and coverage; constraints for func, shift and bist, under the lock's limits; the flow from synthesis to GDS in one `make signoff`, with a route gate that holds detailed routing until global route meets its margins; release 1.1's sign-off with SIGNOFF PASS from one clean `make signoff`; the hand-off views (`make handoff`, every readback passing on release 1.1's final database) and the integration notes (`doc/integration.rst`).

Open:
- The ECO round, which times the slow and fast corners together before it reroutes the nets that it changed, read the hold of `key_data[200]` to `u_keys.hold_data[200]` at least 5.3 ps better than the routed result and left it unrepaired, and which of the path's nets or clock branches moved was not read (`runs/eighth_clean_run.rst`). The hold check after the round covers it, and reads no setup itself.
- The ECO round's router walks the whole die in its first two passes, 36 of its 46 minutes in the ninth clean run.
- No test patterns were generated, and capture at speed is not timed.
- DRC sets aside 93,320 markers in the rules that stock blocks break too, and LVS traces metal and vias to the cells' pins without extracting devices, since the kit has no LVS deck.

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
| `make ci` | the test command: the bench, mutants, coverage and design checks, beside them the flow through placement with its own layout check, then an early sign-off run on the placed database (22 minutes in a fresh clone with an empty HOME, commit 4bdc9bf, beside the sign-off command of release 1.1) |
| `make signoff` | the flow from a clean checkout to GDS through the ECO round and the hold check, the whole sign-off run, then the layout check, the scan shift simulation and the reset simulation on the final layout and netlist (ninth clean run: synthesis 3 minutes, floorplan and grid 2, placement 8, tree and repair 20, global route and the route gate 12, detailed routing 92, extraction 1, the ECO round 12 and its router 46, the hold check 7, final views and GDS under a minute, the sign-off run and the project's checks 62; 4 hours 25 minutes in all; the target fails when any step fails) |
| `make handoff` | the hand-off views from the final database into `build/handoff/`: GDS with fill, abstract LEF, Liberty models at SS, TT and FF, netlists with and without supplies, SPEF and the SDC of each mode, each read back by a tool that uses it (`doc/integration.rst`) |
| `make units` | the placement picture by unit, `build/flow/reports/units.png`, from the final database |
| `make synth floorplan pdn place cts grt route eco hold final gds` | the flow stages, each saving a checkpoint under `build/flow/`; `ROUTE_END_ITER=N` (20 unless given) ends detailed routing after pass N, counted from 0, and `ECO_END_ITER` (12) the ECO round's router |
| `ROUTE_REGISTER_MARGIN`, `ROUTE_PORT_MARGIN` | the route gate's setup margins at global route (20 ps on register paths and on port paths unless given), which detailed routing waits for in every mode; a mode under either margin stops the flow before routing, with `build/flow/reports/route_gate_MODE.missed.txt` |
| `make hold`, `HOLD_MARGIN` | the hold check after the ECO round (`5_4_hold`): hold at the fast corner alone, one mode a session, on the ECO round's extraction, where a cell on a path under the margin (3 ps unless given) takes a slower implant and keeps its wires |
| `make final FINAL_FROM=5_3_eco` | the final views from another database: by default they come from the hold check (`5_4_hold`), after the ECO round (`5_3_eco`), which repairs slew, setup and hold on the routed database (`5_2_route`) against its own extracted parasitics and routes again only the changed cells' nets |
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
