# Hagetmau-ECU

Hagetmau-ECU is the MAC-guided error correction unit of a server processor's memory encryption controller, one per DDR5 subchannel. It checks every 64-byte line against its 56-bit MAC (a polynomial hash over GF(2^64) with stored key powers, xored with an AES pad), and when the MAC fails it runs one trial per data device on the parity syndrome. A single matching trial names the failed device, which is corrected; anything else is poisoned. Lines leave in arrival order. A register ring on its own 100 MHz clock reaches the status, an error log and the memory BIST. The block is one flat ASAP7 design at 1.0 GHz (SS, 0.63 V, 100 C) with eleven SRAM macros, on a fixed outline of 204 x 165 um, delivered to the chip as a hard macro.

This is release 1.0, the release run of commit 905c0dc: one `make signoff` in a fresh clone with an empty build folder, then `make handoff` in the same clone (`runs/release_1_0.rst`). That run did not sign off: the whole sign-off run read SIGNOFF FAIL on one check, slack, where one register path misses setup at SS by 1.4 ps, and passed every other check. The block is therefore not signed off, release 1.0 is not made, and the views that `make handoff` built from that run's final database are the best routed database's, not signed-off ones.

| placement by unit | routed |
|---|---|
| ![placement by unit](runs/units.png) | ![routed layout](runs/routed.png) |

Both pictures are the release run's final database. On the left the standard cells are colored by the RTL unit that they were synthesized in (`make units`), with the cells that the flow added in grey, the eleven macros outlined and named, the sensor keep-out hatched and the 16 um bump pads dashed. On the right are the routed wires, with the keep-out hatched and the bump pads green.

## Targets and results

TARGETS_TABLE

Timing, power and drop rest on the macros' typical-only Liberty, with a 10% derate on the macros, and are estimates in that respect.

## State

CLOSED_OPEN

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
| `make ci` | the test command: the bench, mutants, coverage and design checks, beside them the flow through placement with its own layout check, then an early sign-off run on the placed database (about 24 minutes in a fresh clone with another flow running at four threads) |
| `make signoff` | the flow from a clean checkout to GDS through the ECO round, the whole sign-off run, then the layout check, the scan shift simulation and the reset simulation on the final layout and netlist (MAKE_SIGNOFF_TIMES) |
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
