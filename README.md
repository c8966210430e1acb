# Hagetmau-ECU

Hagetmau-ECU is the MAC-guided error correction unit of a server processor's memory encryption controller, one per DDR5 subchannel. It checks every 64-byte line against its 56-bit MAC (a polynomial hash over GF(2^64) with stored key powers, xored with an AES pad), and when the MAC fails it runs one trial per data device on the parity syndrome. A single matching trial names the failed device, which is corrected; anything else is poisoned. Lines leave in arrival order. A register ring on its own 100 MHz clock reaches the status, an error log and the memory BIST. The block is one flat ASAP7 design at 1.0 GHz (SS, 0.63 V, 100 C) with eleven SRAM macros, on a fixed outline of 204 x 165 um.

![routed layout](runs/routed.png)

The picture is the routed final database of run F7 after 21 passes of detailed routing, with one router marker left (the sensor keep-out hatched, bump pads green). `runs/placed.png` is the placed design of run F1.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| line rate at the sustained load | at most 2.0 cycles a line | 2.0 | bench, sustained |
| clean latency, last beat in to first beat out | at most 9 cycles | 8 | bench, latency |
| corrected line rate | 64/N cycles (16 at N = 4) | 16 | bench, dead_device |
| trial engines N | 4 or 8, nearest 50,000 cells | 4 (59,576 cells against 61,214 at N = 8, flat trial synthesis; 64,232 in the flow) | first synthesis |
| setup slack at SS, func, 1.0 GHz | 0 or more | -27.0 ps (25 endpoints; +15.1 ps after repair at global route, no repair after routing) | F7, whole sign-off run |
| hold slack, every mode | 0 or more | -14.5 ps at FF, -9.9 ps at TT, -6.0 ps at SS (input-port and scan-in paths, every mode; +5.1 ps at global route) | F7, whole sign-off run |
| static IR drop at 1.25 times the workload's power | at most 3% (2.4% at the workload's power) | VDD 1.09%, VSS 1.29% at the sustained run's power (48.18 mW, macros 18.3 mW) | F7, whole sign-off run |
| SLVT share | at most 25% of cells | 0.5% (373 of 73,323 cells) | F7, final database, layout check |
| hold cells | as few as the margins allow | 1,165 delay cells (F1: 17,254 buffers) | F7, final netlist |
| utilization | 52% | 52.2% placed (F1, repeated in F3, F5 and F7), 54.3% in the final database with trees, split clock gates and hold cells | F7, layout check |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants, CI |
| line and branch coverage | 90% | passed | sign-off coverage, CI |

Timing, power and drop rest on the macros' typical-only Liberty, with a 10% derate on the macros, and are estimates in that respect. The slack, drop and power figures come from the whole sign-off run of F7 on its routed database, before any repair after routing (`runs/fourth_full_pass.rst`).

## State

The RTL is frozen. A later change to it needs a reason from a timing or layout report, a review or a failing test.

Closed: the specification, interface and review table; the reference model; the RTL at full size; the testbench with eleven runs, mutants and coverage; constraints for func, shift and bist; the flow through global routing with scan chains (stitched again in the clock trees' order), clock trees and repair at both corners in every mode (delay cells for hold); the outline at 204 x 165 um; detailed routing to a single router marker, with lvs and drc clean and every clock pin within the slew limit in sign-off (F7); the scripts of the later stages and of the project's own checks.

Open: the design is not signed off. The whole sign-off run of F7 ends in SIGNOFF FAIL: 21 checks pass, among them ir, power, gatesim (the BIST runs on the final netlist), crossings, equiv and rtl; lvs, drc and clocks fail only because nothing fails any more under their pending rows, which are now removed; routing fails on one router marker beside the sensor keep-out; record fails on the count of timed endpoints, which the split clock gates raised (94,065 against 91,113 recorded from F5); slack, electrical and sdc are open on the rows of `signoff/pending`. The setup (-27.0 ps) and hold (-14.5 ps) misses and the slew misses (up to 0.37 ns against 0.32, on the loads of one repair buffer and on the split gates' test enables) are what routing added to a design that met them at global route: the ECO round that would repair them on the routed database has not yet finished a run (F7's tries stopped on pins without an access point; the round now routes in a session of its own and starts again). The layout check, the scan shift and the reset simulation pass on F7's final database and netlist (`runs/fourth_full_pass.rst`). `signoff/pending` lists the sign-off items that are known to fail, with their reasons.

## Use

The sign-off command `signoff` must be installed on the machine, with OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. The project's sign-off configuration is `signoff/hagetmau_ecu.toml`.

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, mutants, coverage and design checks, the flow through placement with its own layout check, and an early sign-off run on the placed database |
| `make signoff` | the flow from a clean checkout to GDS, the whole sign-off run, then the layout check, the scan shift simulation and the reset simulation on the final layout and netlist (run F7 ran it from its tree database on, with `ROUTE_END_ITER=20`, in about three and a half hours; from a clean checkout it has not run to the end in one session) |
| `make synth floorplan pdn place cts grt route final gds` | the flow stages, each saving a checkpoint under `build/flow/`; `ROUTE_END_ITER=N` ends detailed routing after pass N, counted from 0 |
| `make final FINAL_FROM=5_3_eco` | an ECO round on the routed database against its own extracted parasitics, with only the touched nets and their neighbours' routed again, and the final views from it (F7's tries did not finish; see `runs/fourth_full_pass.rst`) |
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
