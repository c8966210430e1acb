# Hagetmau-ECU

Hagetmau-ECU is the MAC-guided error correction unit of a server processor's memory encryption controller, one per DDR5 subchannel. It checks every 64-byte line against its 56-bit MAC (a polynomial hash over GF(2^64) with stored key powers, xored with an AES pad), and when the MAC fails it runs one trial per data device on the parity syndrome. A single matching trial names the failed device, which is corrected; anything else is poisoned. Lines leave in arrival order. A register ring on its own 100 MHz clock reaches the status, an error log and the memory BIST. The block is one flat ASAP7 design at 1.0 GHz (SS, 0.63 V, 100 C) with eleven SRAM macros, on a fixed outline of 204 x 165 um.

![routed layout](runs/routed.png)

The picture is the final database of run F7 after its second ECO round (the routed database repaired for slew, setup and hold, and routed again with no router marker; the sensor keep-out hatched, bump pads green). `runs/placed.png` is the placed design of run F1.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| line rate at the sustained load | at most 2.0 cycles a line | 2.0 | bench, sustained |
| clean latency, last beat in to first beat out | at most 9 cycles | 8 | bench, latency |
| corrected line rate | 64/N cycles (16 at N = 4) | 16 | bench, dead_device |
| trial engines N | 4 or 8, nearest 50,000 cells | 4 (59,576 cells against 61,214 at N = 8, flat trial synthesis; 64,232 in the flow) | first synthesis |
| setup slack at SS, func, 1.0 GHz | 0 or more | +13.3 ps (func and bist; -27.0 ps before the ECO round) | F7 after its second ECO round, whole sign-off run |
| hold slack, every mode | 0 or more | +0.4 ps at FF in shift, +1.2 ps at FF in func, +9.2 ps at TT, +16.9 ps at SS (-14.5 ps at FF before the ECO round) | F7 after its second ECO round, whole sign-off run |
| static IR drop at 1.25 times the workload's power | at most 3% (2.4% at the workload's power) | VDD 1.09%, VSS 1.29% at the sustained run's power (48.18 mW, macros 18.3 mW) | F7 after its second ECO round, whole sign-off run |
| SLVT share | at most 25% of cells | 0.5% (391 of 73,428 cells) | F7 after its second ECO round, final database, layout check |
| hold cells | as few as the margins allow | 1,226 delay cells, 61 of them from the ECO round (F1: 17,254 buffers) | F7 after its second ECO round, final netlist |
| utilization | 52% | 52.2% placed (F1, repeated in F3, F5 and F7), 54.3% in the final database with trees, split clock gates and hold cells | F7 after its second ECO round, layout check |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants, CI |
| line and branch coverage | 90% | passed | sign-off coverage, CI |

Timing, power and drop rest on the macros' typical-only Liberty, with a 10% derate on the macros, and are estimates in that respect. The slack, drop and power figures come from the whole sign-off run of F7 after its second ECO round, on the final database of commit a686670's flow (`runs/fourth_full_pass.rst`).

## State

The RTL is frozen. A later change to it needs a reason from a timing or layout report, a review or a failing test.

Closed: the specification, interface and review table; the reference model; the RTL at full size; the testbench with eleven runs, mutants and coverage; constraints for func, shift and bist; the flow through global routing with scan chains (stitched again in the clock trees' order), clock trees and repair at both corners in every mode (delay cells for hold); the outline at 204 x 165 um; detailed routing, and an ECO round on the routed database after which sign-off finds setup and hold met in every mode and corner, no router marker, lvs and drc clean and every clock pin within the slew limit (F7 after its second ECO round); the scripts of the later stages and of the project's own checks.

Open: the design is not signed off. The whole sign-off run of F7 after its second ECO round ends in SIGNOFF FAIL: 26 checks pass, among them slack (setup and hold met in every mode and corner), lvs, drc, clocks, ir, power, gatesim (the BIST runs on the final netlist), crossings, equiv, rtl and record; routing found no marker, no open and no short, and failed only because its pending row for the marker beside the sensor keep-out had nothing left under it, and that row is now removed; electrical is open on 8 (SS) to 18 (FF) test-enable pins of the syndrome store's split clock gates, up to 0.3262 ns against 0.32 ns, all on one net behind a buffer that the ECO round's `repair_design` inserted by its own estimate of the new wire; sdc is open on the locked limits' rows. Each of them stands in `signoff/pending` with its reason. Hold at FF in shift is met by 0.4 ps only, since the ECO round repairs hold in func. The layout check, the scan shift and the reset simulation pass on the final database and netlist (`runs/fourth_full_pass.rst`).

## Use

The sign-off command `signoff` must be installed on the machine, with OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. The project's sign-off configuration is `signoff/hagetmau_ecu.toml`.

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, mutants, coverage and design checks, the flow through placement with its own layout check, and an early sign-off run on the placed database |
| `make signoff` | the flow from a clean checkout to GDS through the ECO round, the whole sign-off run, then the layout check, the scan shift simulation and the reset simulation on the final layout and netlist (run F7 ran it in stages: about three and a half hours from its tree database to the routed one, 2.9 hours for its second ECO round with four router sessions, and an hour for the final views, the sign-off run and the project's checks; from a clean checkout it has not run to the end in one session) |
| `make synth floorplan pdn place cts grt route eco final gds` | the flow stages, each saving a checkpoint under `build/flow/`; `ROUTE_END_ITER=N` (20 unless given) ends detailed routing after pass N, counted from 0, and `ECO_END_ITER` (12) the ECO round's router |
| `make final FINAL_FROM=5_2_route` | the final views from the routed database without the ECO round; by default they come from the ECO round (`5_3_eco`), which repairs slew, setup and hold on the routed database against its own extracted parasitics and routes again only the touched nets and their neighbours' |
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
| `doc/` | specification, interface and review table |
| `runs/` | the table of runs and their records |
