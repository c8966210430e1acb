#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from scan_shift import BUILD, REPO, CheckError, cell_models, compile_and_run, read_netlist

CHECKED = ["rd_credit", "key_ready", "line_valid", "line_last", "line_corrected", "line_poison", "line_data", "ring_out_valid"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--folder", type=Path, default=BUILD / "reset_x")
    parser.add_argument("--reset-length", type=float, default=50.0, help="ns, both resets together")
    parser.add_argument("--timeout", type=int, default=1200)
    options = parser.parse_args()

    try:
        modules, instances, _ = read_netlist(options.netlist)
        models = cell_models(set(instances.values()) - set(modules), options.folder)
        log = compile_and_run(REPO / "checks" / "reset_x_tb.sv", options.netlist, models, options.folder,
                              [f"+reset_length={options.reset_length}"], options.timeout)
        if not re.search(r"^done$", log, re.M):
            raise CheckError(f"the bench did not finish, see {options.folder / 'sim.log'}")

        window = re.search(r"^reset asserted (\S+) ns to (\S+) ns, checked to (\S+) ns$", log, re.M)
        if not window:
            raise CheckError(f"no reset line in {options.folder / 'sim.log'}")
        print(window.group(0))
        results = {}
        for match in re.finditer(r"^output (\w+) (\w+) samples (\d+) unknown (\d+) last_unknown_ns (\S+)$", log, re.M):
            name, clock, samples, unknown, last = match.groups()
            results[name] = (int(samples), int(unknown), float(last))
            known = "never unknown" if float(last) < 0 else f"last unknown at {float(last):.2f} ns"
            print(f"{name:15} {clock}  samples {samples:4}  unknown {unknown:4}  {known}")
        for line in re.findall(r"^(?:unchecked|after reset) .*$", log, re.M):
            print(line)

        absent = [name for name in CHECKED if name not in results]
        if absent:
            raise CheckError("no result for " + " ".join(absent))
        unsampled = [name for name in CHECKED if results[name][0] == 0]
        if unsampled:
            raise CheckError("never sampled " + " ".join(unsampled))
        faults = [f"{name} unknown in {results[name][1]} of {results[name][0]} cycles, last at {results[name][2]:.2f} ns"
                  for name in CHECKED if results[name][1]]
        if faults:
            raise CheckError("; ".join(faults))
    except CheckError as error:
        print(f"FAIL reset_x {error}")
        return 1
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL reset_x {type(error).__name__}: {error}")
        return 1

    print(f"PASS reset_x outputs {len(CHECKED)} known from {float(window.group(2)):.2f} ns to {float(window.group(3)):.2f} ns"
          f" after a {options.reset_length:g} ns reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
