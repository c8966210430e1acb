# Hagetmau-ECU

Hagetmau-ECU is the MAC-guided error correction unit of a server processor's memory encryption controller, one per DDR5 subchannel. It checks every 64-byte line against its 56-bit MAC (a polynomial hash over GF(2^64) with stored key powers, xored with an AES pad), and when the MAC fails it runs one trial per data device on the parity syndrome. A single matching trial names the failed device, which is corrected; anything else is poisoned. Lines leave in arrival order. A register ring on its own 100 MHz clock reaches the status, an error log and the memory BIST. The block is one flat ASAP7 design at 1.0 GHz (SS, 0.63 V, 100 C) with eleven SRAM macros, on a fixed outline of 204 x 165 um.

| placement by unit | routed |
|---|---|
| ![placement by unit](runs/units.png) | ![routed layout](runs/routed.png) |

Both pictures are the final database of run F8 (flow of commit 37a3435). On the left the standard cells are colored by the RTL unit that they were synthesized in (`make units`), with the cells that the flow added in grey, the eleven macros outlined and named, the sensor keep-out hatched and the 16 um bump pads dashed. On the right are the routed wires, with the keep-out hatched and the bump pads green. `runs/placed.png` is the placed design of run F1.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| line rate at the sustained load | at most 2.0 cycles a line | 2.0 | bench, sustained |
| clean latency, last beat in to first beat out | at most 9 cycles | 8 with nothing ahead; every clean line within c+8 or two cycles after the first beat of the line before it | bench, latency |
| corrected line rate | 64/N cycles (16 at N = 4) | 16 | bench, dead_device |
| trial engines N | 4 or 8, nearest 50,000 cells | 4 (59,576 cells against 61,214 at N = 8, flat trial synthesis; 64,232 in the flow) | first synthesis |
| setup slack at SS, func, 1.0 GHz | 0 or more | +8.4 ps (func and bist, a port path into the key-load register; F7: +13.3 ps) | F8, whole sign-off runs (SIGNOFF PASS) |
| hold slack, every mode | 0 or more | +5.1 ps at FF, +11.5 ps at TT, +15.7 ps at SS, the same in func, shift and bist (F7: +0.4 ps at FF in shift) | F8, whole sign-off run |
| slew and capacitance | within the cells' limits | no pin over in any mode or corner; worst slew 0.2936 ns against 0.32 ns (F7: 8 to 18 test-enable pins over) | F8, whole sign-off run |
| static IR drop at 1.25 times the workload's power | at most 3% (2.4% at the workload's power) | VDD 1.09%, VSS 1.29% at the sustained run's power (48.24 mW, macros 18.3 mW) | F8, whole sign-off run |
| SLVT share | at most 25% of cells | 0.5% (404 of 74,599 cells) | F8, final database, layout check |
| hold cells | as few as the margins allow | 1,257 delay cells, 91 of them from the ECO round (F1: 17,254 buffers) | F8, final netlist |
| utilization | 52% | 52.2% placed (F1, repeated in F3 to F8), 54.5% in the final database with trees, split clock gates, test-enable trees and hold cells | F8, layout check |
| die area | at most 33,660 um2 (204 x 165 um) | 33,660 um2 | F8, whole sign-off run (goals) |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants, CI |
| line and branch coverage | 90% | 100% of lines, 99.75% of branches | sign-off coverage |

Timing, power and drop rest on the macros' typical-only Liberty, with a 10% derate on the macros, and are estimates in that respect. The slack, slew, drop and power figures come from the whole sign-off runs of F8 (the second one SIGNOFF PASS), on the final database of commit 37a3435's flow (`runs/fifth_full_pass.rst`).

## State

The RTL is frozen. A later change to it needs a reason from a timing or layout report, a review or a failing test.

Closed: the specification, interface and review table (second review's cases S6 and S7 included, each with a directed test); the reference model; the RTL at full size; the testbench with eleven runs, mutants and coverage; constraints for func, shift and bist, under the lock's limits; the flow through global routing with scan chains (stitched again in the clock trees' order), test-enable trees by place, clock trees and repair at both corners in every mode; the outline at 204 x 165 um; detailed routing to no marker; an ECO round on the routed database that repairs slew, setup and hold in every mode and reroutes only the changed cells' nets; the hand-off views (`make handoff`) and the integration notes (`doc/integration.rst`).

Open: the design is not signed off by the project's own rule, which asks for one `make signoff` from a clean checkout. The whole sign-off run on F8's final database passes: SIGNOFF PASS with 28 checks passed, after the first run had failed only on electrical's pending row for slew misses that F8 no longer has; that row is removed and `signoff/pending` is empty, and `runs/signoff.csv` is renewed from the passing run (`runs/fifth_full_pass.rst`). The layout check, the scan shift and the reset simulation pass on F8's final database and netlist. Setup at SS is +8.4 ps, below F7's +13.3 ps, on a port path that took a delay cell for hold. Since F8, `flow/test_tree.tcl` names the trees' nets apart from their buffers and joins the buffers to the supplies itself, which F8's final stage did for it; that change has not been through a run. `make signoff` has not yet run from a clean checkout in one session: F8 started from F1's placement in a kept build folder, and its ECO round and final stage each ran twice. The ECO round still walks the whole die in the router's first two passes (42 minutes in F8), and its router stopped once on a pin without an access point (DRT-1231), whose cause is not known.

## Use

The sign-off command `signoff` must be installed on the machine, with OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. The project's sign-off configuration is `signoff/hagetmau_ecu.toml`.

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, mutants, coverage and design checks, the flow through placement with its own layout check, and an early sign-off run on the placed database |
| `make signoff` | the flow from a clean checkout to GDS through the ECO round, the whole sign-off run, then the layout check, the scan shift simulation and the reset simulation on the final layout and netlist (run F8 from its placed database: tree and repair 25 minutes, global route 12, detailed routing 94, extraction 1, the ECO round 5 and its router 58 in two sessions, final views and GDS under a minute, the sign-off run 43 minutes and the project's checks about 5; with synthesis, floorplan, grid and placement, about 16 minutes in F1, that comes to about 4.3 hours; from a clean checkout it has not run to the end in one session) |
| `make handoff` | the hand-off views from the final database into `build/handoff/`: GDS with fill, abstract LEF, Liberty models at SS, TT and FF, netlists with and without supplies, SPEF and the SDC of each mode, each read back by a tool that uses it (`doc/integration.rst`) |
| `make units` | the placement picture by unit, `build/flow/reports/units.png`, from the final database |
| `make synth floorplan pdn place cts grt route eco final gds` | the flow stages, each saving a checkpoint under `build/flow/`; `ROUTE_END_ITER=N` (20 unless given) ends detailed routing after pass N, counted from 0, and `ECO_END_ITER` (12) the ECO round's router |
| `make final FINAL_FROM=5_2_route` | the final views from the routed database without the ECO round; by default they come from the ECO round (`5_3_eco`), which repairs slew, setup and hold on the routed database against its own extracted parasitics and routes again only the changed cells' nets |
| `make report` | timing of the placed design in each mode |
| `make check` | the layout check on the placed database, and the grid's feed points against the sign-off configuration |
| `make scan_shift reset_x NETLIST=...` | the two gate-level simulations on any netlist |
| `python3 -m unittest` | the reference model's self-tests |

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
