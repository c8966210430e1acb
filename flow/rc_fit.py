import argparse
import csv

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]

# platform values, resistance in ohm/um and per via, capacitance in fF/um
STOCK_R = {"M2": 46.2311, "M3": 36.3251, "M4": 20.3083, "M5": 19.3005, "M6": 11.8619, "M7": 12.5311}
STOCK_C = {"M2": 0.184542, "M3": 0.153955, "M4": 0.189434, "M5": 0.171593, "M6": 0.176146, "M7": 0.147030}
STOCK_VIA = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2}
STOCK_SIGNAL = (32.3151, 0.173323)
STOCK_CLOCK = (STOCK_R["M5"], STOCK_C["M5"])

FANOUT_CLASSES = [("1", 1, 1), ("2-4", 2, 4), ("5-16", 5, 16), (">16", 17, 10**9)]


def read_table(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    table = {}
    for key in rows[0]:
        if key in ("net", "type"):
            table[key] = np.array([row[key] for row in rows])
        else:
            table[key] = np.array([float(row[key]) for row in rows])
    return table


def select(table, mask):
    return {key: value[mask] for key, value in table.items()}


def columns(table, prefix, names):
    return np.column_stack([table[prefix + name] for name in names])


# Dropping the most negative layer and fitting again is enough here. A
# negative value would come from a layer that carries almost no wire.
def fit_positive(x, y):
    keep = list(range(x.shape[1]))
    while True:
        coefficients, *_ = np.linalg.lstsq(x[:, keep], y, rcond=None)
        if coefficients.min() >= 0:
            break
        del keep[int(np.argmin(coefficients))]
    result = np.zeros(x.shape[1])
    result[keep] = coefficients
    return result


def determination(y, estimate):
    return 1.0 - np.sum((y - estimate) ** 2) / np.sum((y - y.mean()) ** 2)


def error_rows(label, fanout, y, estimate):
    rows = []
    for name, low, high in [("all", 0, 10**9)] + FANOUT_CLASSES:
        mask = (fanout >= low) & (fanout <= high)
        if not mask.any():
            continue
        error = estimate[mask] - y[mask]
        percent = 100.0 * error / y[mask]
        rows.append([label, name, int(mask.sum()), error.mean(), error.std(),
                     100.0 * error.sum() / y[mask].sum(), np.median(percent), percent.std()])
    return rows


def print_errors(title, unit, rows):
    print(f"\n{title}")
    print(f"{'estimate':<22}{'fanout':>7}{'nets':>8}{'mean ' + unit:>13}{'std ' + unit:>13}"
          f"{'total %':>10}{'median %':>10}{'std %':>9}")
    for label, name, count, mean, spread, total, median, percent_spread in rows:
        print(f"{label:<22}{name:>7}{count:>8}{mean:>13.3f}{spread:>13.3f}"
              f"{total:>10.1f}{median:>10.1f}{percent_spread:>9.1f}")


parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("--output", required=True)
parser.add_argument("--placement-output", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--endpoints")
parser.add_argument("--paths")
arguments = parser.parse_args()

table = read_table(arguments.table)
signal = select(table, table["type"] == "signal")
clock = select(table, table["type"] == "clock")
print(f"nets: {len(signal['net'])} signal, {len(clock['net'])} clock")

stock_c = np.array([STOCK_C[layer] for layer in LAYERS])
stock_r = np.array([STOCK_R[layer] for layer in LAYERS])
stock_via = np.array([STOCK_VIA[via] for via in VIAS])


# global route lengths and their stock estimate
def global_parts(nets):
    lengths = columns(nets, "grt_", LAYERS)
    vias = columns(nets, "grt_", VIAS)
    # The estimator also joins each pin to its gcell through M1 and a via
    # stack that the layer lengths do not count. That part stays at the
    # kit's M1 and via values, so it is carried over unchanged.
    access = nets["grt_r"] - lengths @ stock_r - vias @ stock_via
    return lengths, vias, access


lengths, vias, access = global_parts(signal)
print(f"pin access resistance outside the layer lengths: median {np.median(access):.1f} ohm, "
      f"{100.0 * access.sum() / signal['grt_r'].sum():.1f}% of the estimate")
print(f"capacitance outside the layer lengths: "
      f"{np.abs(signal['grt_c'] - lengths @ stock_c).max():.2e} fF at most")

print("\nwire length by layer, um")
print(f"{'layer':<7}{'global':>12}{'routed':>12}{'ratio':>8}")
for layer in ["M1"] + LAYERS:
    global_length = signal["grt_" + layer].sum()
    routed_length = signal["drt_" + layer].sum()
    ratio = f"{global_length / routed_length:8.3f}" if routed_length > 0 else f"{'-':>8}"
    print(f"{layer:<7}{global_length:>12.0f}{routed_length:>12.0f}{ratio}")
print(f"{'via':<7}{'global':>12}{'routed':>12}")
for via in VIAS:
    print(f"{via:<7}{signal['grt_' + via].sum():>12.0f}{signal['drt_' + via].sum():>12.0f}")


# per-layer capacitance
fit_c = fit_positive(lengths, signal["rcx_c"])
after_c = lengths @ fit_c


# per-layer resistance, vias at the kit's values
target_r = signal["rcx_r"] - access - vias @ stock_via
fit_r = fit_positive(lengths, target_r)
after_r = access + lengths @ fit_r + vias @ stock_via

free = fit_positive(np.column_stack([lengths, vias[:, :6]]), signal["rcx_r"] - access)
free_r = access + np.column_stack([lengths, vias[:, :6]]) @ free
print("\nvia resistance fitted freely, ohm per via (kit value)")
for index, via in enumerate(VIAS[:6]):
    print(f"{via:<7}{free[len(LAYERS) + index]:>10.2f}{STOCK_VIA[via]:>8.1f}")
print(f"determination with free vias {determination(signal['rcx_r'], free_r):.4f}, "
      f"with the kit's vias {determination(signal['rcx_r'], after_r):.4f}")

print("\nper-layer values, R in kohm/um and C in fF/um")
print(f"{'layer':<7}{'stock R':>12}{'fitted R':>12}{'ratio':>8}{'stock C':>12}{'fitted C':>12}{'ratio':>8}")
for index, layer in enumerate(LAYERS):
    print(f"{layer:<7}{stock_r[index] / 1000:>12.4e}{fit_r[index] / 1000:>12.4e}{fit_r[index] / stock_r[index]:>8.3f}"
          f"{stock_c[index]:>12.4e}{fit_c[index]:>12.4e}{fit_c[index] / stock_c[index]:>8.3f}")

print(f"\nglobal route, signal nets: determination C {determination(signal['rcx_c'], signal['grt_c']):.4f} stock, "
      f"{determination(signal['rcx_c'], after_c):.4f} fitted; "
      f"R {determination(signal['rcx_r'], signal['grt_r']):.4f} stock, {determination(signal['rcx_r'], after_r):.4f} fitted")
fanout = signal["fanout"]
print_errors("global route capacitance against extraction, signal nets", "fF",
             error_rows("stock", fanout, signal["rcx_c"], signal["grt_c"])
             + error_rows("fitted", fanout, signal["rcx_c"], after_c))
print_errors("global route resistance against extraction, signal nets", "ohm",
             error_rows("stock", fanout, signal["rcx_r"], signal["grt_r"])
             + error_rows("fitted", fanout, signal["rcx_r"], after_r))


# placement estimate
# The placement estimate is a Steiner length times one value per um, so the
# Steiner length is recovered from the stock capacitance. The values are the
# ratio of extracted total to Steiner length summed over the nets with more
# than one load. Those are the nets whose routed tree the Steiner tree falls
# short of, and the single-load nets already match on capacitance. Weighting
# each net by its load count instead lets the few nets above 16 loads set the
# resistance and leaves the nets with 2 to 4 loads 32% high.
steiner = signal["place_c"] / STOCK_SIGNAL[1]
several = fanout > 1

# The estimate puts a fixed resistor at each pin besides the wire, which
# does not scale with the value per um.
pins = signal["place_r"] - steiner * STOCK_SIGNAL[0]
place_r = (signal["rcx_r"] - pins)[several].sum() / steiner[several].sum()
place_c = signal["rcx_c"][several].sum() / steiner[several].sum()
print(f"\nplacement, signal nets: R {STOCK_SIGNAL[0] / 1000:.4e} stock, {place_r / 1000:.4e} fitted kohm/um; "
      f"C {STOCK_SIGNAL[1]:.4e} stock, {place_c:.4e} fitted fF/um")
print(f"  ratio over all nets: R {(signal['rcx_r'] - pins).sum() / steiner.sum() / 1000:.4e}, "
      f"C {signal['rcx_c'].sum() / steiner.sum():.4e}")
print(f"determination C {determination(signal['rcx_c'], signal['place_c']):.4f} stock, "
      f"{determination(signal['rcx_c'], steiner * place_c):.4f} fitted; "
      f"R {determination(signal['rcx_r'], signal['place_r']):.4f} stock, "
      f"{determination(signal['rcx_r'], pins + steiner * place_r):.4f} fitted")
print_errors("placement capacitance against extraction, signal nets", "fF",
             error_rows("stock", fanout, signal["rcx_c"], signal["place_c"])
             + error_rows("fitted", fanout, signal["rcx_c"], steiner * place_c))
print_errors("placement resistance against extraction, signal nets", "ohm",
             error_rows("stock", fanout, signal["rcx_r"], signal["place_r"])
             + error_rows("fitted", fanout, signal["rcx_r"], pins + steiner * place_r))


# clock nets
clock_lengths, clock_vias, clock_access = global_parts(clock)
clock_after_c = clock_lengths @ fit_c
clock_after_r = clock_access + clock_lengths @ fit_r + clock_vias @ stock_via
clock_fanout = clock["fanout"]
print_errors("global route capacitance against extraction, clock nets", "fF",
             error_rows("stock", clock_fanout, clock["rcx_c"], clock["grt_c"])
             + error_rows("signal fit", clock_fanout, clock["rcx_c"], clock_after_c))
print_errors("global route resistance against extraction, clock nets", "ohm",
             error_rows("stock", clock_fanout, clock["rcx_r"], clock["grt_r"])
             + error_rows("signal fit", clock_fanout, clock["rcx_r"], clock_after_r))

clock_steiner = clock["place_c"] / STOCK_CLOCK[1]
clock_pins = clock["place_r"] - clock_steiner * STOCK_CLOCK[0]
clock_r = (clock["rcx_r"] - clock_pins).sum() / clock_steiner.sum()
clock_c = clock["rcx_c"].sum() / clock_steiner.sum()
print(f"\nplacement, clock nets: R {STOCK_CLOCK[0] / 1000:.4e} stock (M5), {clock_r / 1000:.4e} fitted kohm/um; "
      f"C {STOCK_CLOCK[1]:.4e} stock (M5), {clock_c:.4e} fitted fF/um")
print_errors("placement capacitance against extraction, clock nets", "fF",
             error_rows("stock", clock_fanout, clock["rcx_c"], clock["place_c"])
             + error_rows("fitted", clock_fanout, clock["rcx_c"], clock_steiner * clock_c))
print_errors("placement resistance against extraction, clock nets", "ohm",
             error_rows("stock", clock_fanout, clock["rcx_r"], clock["place_r"])
             + error_rows("fitted", clock_fanout, clock["rcx_r"], clock_pins + clock_steiner * clock_r))


with open(arguments.output, "w") as stream:
    stream.write(f"# generated by flow/rc_fit.py from {arguments.source}\n")
    for index, layer in enumerate(LAYERS):
        stream.write(f"set_layer_rc -layer {layer} -resistance {fit_r[index] / 1000:.5E} "
                     f"-capacitance {fit_c[index]:.5E}\n")
    stream.write(f"set_wire_rc -signal -resistance {place_r / 1000:.5E} -capacitance {place_c:.5E}\n")
    stream.write(f"set_wire_rc -clock -resistance {clock_r / 1000:.5E} -capacitance {clock_c:.5E}\n")
print(f"\nwrote {arguments.output}")

# the signal line alone, which the flow sources
with open(arguments.placement_output, "w") as stream:
    stream.write(f"# generated by flow/rc_fit.py from {arguments.source}\n")
    stream.write(f"set_wire_rc -signal -resistance {place_r / 1000:.5E} -capacitance {place_c:.5E}\n")
print(f"wrote {arguments.placement_output}")


# timing against extraction on the worst endpoints
if arguments.endpoints:
    with open(arguments.endpoints) as stream:
        endpoints = list(csv.DictReader(stream))
    missing = [row["endpoint"] for row in endpoints if "NA" in (row["extracted"], row["stock"], row["fitted"])]
    if missing:
        raise SystemExit(f"no path found in some view for {len(missing)} endpoints, first {missing[0]}")
    extracted = np.array([float(row["extracted"]) for row in endpoints])
    print(f"\nsetup slack on the {len(endpoints)} worst endpoints of the extraction, estimate minus extraction, ps")
    print(f"{'values':<10}{'mean':>9}{'mean abs':>10}{'max':>9}{'min':>9}{'within 5':>10}")
    for label in ("stock", "fitted"):
        difference = np.array([float(row[label]) for row in endpoints]) - extracted
        print(f"{label:<10}{difference.mean():>9.2f}{np.abs(difference).mean():>10.2f}{difference.max():>9.2f}"
              f"{difference.min():>9.2f}{int((np.abs(difference) <= 5.0).sum()):>10}")
    print(f"\n{'endpoint':<60}{'extracted':>10}{'stock':>8}{'fitted':>8}")
    for row in endpoints:
        print(f"{row['endpoint']:<60}{float(row['extracted']):>10.2f}"
              f"{float(row['stock']) - float(row['extracted']):>8.2f}{float(row['fitted']) - float(row['extracted']):>8.2f}")

if arguments.paths:
    nets = {name: index for index, name in enumerate(table["net"])}
    with open(arguments.paths) as stream:
        points = list(csv.DictReader(stream))
    # Each stage goes with the net at its end point. A cell arc ends on the
    # output that drives that net, and a wire on one of its loads.
    by_net = {}
    for previous, point in zip(points, points[1:]):
        if previous["path"] != point["path"]:
            continue
        total = by_net.setdefault((int(point["path"]), point["net"]), {"extracted": 0.0, "stock": 0.0, "fitted": 0.0})
        for label in total:
            total[label] += float(point[label]) - float(previous[label])

    # launch clock, cell arcs, wires and required time per path
    extracted_slack = {index: float(row["extracted"]) for index, row in enumerate(endpoints)} if arguments.endpoints else {}
    print("\nper path, estimate minus extraction, ps: slack, launch clock arrival, cell arcs, wires, required time")
    print(f"{'path':>4} {'endpoint':<48}{'values':>8}{'slack':>8}{'launch':>8}{'cells':>8}{'wires':>8}{'required':>10}")
    for path in sorted({int(point["path"]) for point in points}):
        path_points = [point for point in points if int(point["path"]) == path]
        for label in ("stock", "fitted"):
            cells = wires = 0.0
            for previous, point in zip(path_points, path_points[1:]):
                delay = (float(point[label]) - float(previous[label])) - (float(point["extracted"]) - float(previous["extracted"]))
                if previous["pin"].rsplit("/", 1)[0] == point["pin"].rsplit("/", 1)[0]:
                    cells += delay
                else:
                    wires += delay
            launch = float(path_points[0][label]) - float(path_points[0]["extracted"])
            arrival = float(path_points[-1][label]) - float(path_points[-1]["extracted"])
            slack = float(endpoints[path][label]) - extracted_slack[path] if arguments.endpoints else float("nan")
            print(f"{path:>4} {path_points[-1]['pin'][:48]:<48}{label:>8}{slack:>8.1f}{launch:>8.1f}{cells:>8.1f}"
                  f"{wires:>8.1f}{slack + arrival:>10.1f}")

    print(f"\nstage delay by driven net on the worst {len({key[0] for key in by_net})} paths, estimate minus extraction, ps")
    print(f"{'path':>4} {'net':<40}{'stock':>7}{'fitted':>7}{'fo':>4}{'grt um':>8}{'drt um':>8}"
          f"{'grt fF':>8}{'rcx fF':>8}{'grt ohm':>9}{'rcx ohm':>9}{'vias g/d':>10}  layers global / routed")
    rows = []
    for (path, net), delay in by_net.items():
        index = nets.get(net)
        if index is None:
            continue
        rows.append((path, net, delay["stock"] - delay["extracted"], delay["fitted"] - delay["extracted"], index))
    for path, net, stock, fitted, index in sorted(rows, key=lambda row: row[2])[:40]:
        global_layers = " ".join(f"{layer}:{table['grt_' + layer][index]:.0f}" for layer in LAYERS if table["grt_" + layer][index] >= 0.5)
        routed_layers = " ".join(f"{layer}:{table['drt_' + layer][index]:.0f}" for layer in ["M1"] + LAYERS if table["drt_" + layer][index] >= 0.5)
        global_vias = sum(table["grt_" + via][index] for via in VIAS)
        routed_vias = sum(table["drt_" + via][index] for via in VIAS)
        print(f"{path:>4} {net[:40]:<40}{stock:>7.2f}{fitted:>7.2f}{table['fanout'][index]:>4.0f}"
              f"{sum(table['grt_' + layer][index] for layer in LAYERS):>8.1f}"
              f"{sum(table['drt_' + layer][index] for layer in ['M1'] + LAYERS):>8.1f}"
              f"{table['grt_c'][index]:>8.2f}{table['rcx_c'][index]:>8.2f}{table['grt_r'][index]:>9.0f}{table['rcx_r'][index]:>9.0f}"
              f"{global_vias:>5.0f}/{routed_vias:<4.0f}  {global_layers} / {routed_layers}")
    selected = np.array([row[4] for row in rows])
    stock_total = sum(row[2] for row in rows)
    print(f"\nover {len(rows)} path stages: stage delay stock minus extraction {stock_total:.1f} ps, "
          f"fitted {sum(row[3] for row in rows):.1f} ps")
    routed_length = sum(table["drt_" + layer][selected] for layer in ["M1"] + LAYERS)
    global_length = sum(table["grt_" + layer][selected] for layer in LAYERS)
    print(f"their nets: global length {global_length.sum():.0f} um, routed {routed_length.sum():.0f} um; "
          f"C global {table['grt_c'][selected].sum():.1f} fF, extracted {table['rcx_c'][selected].sum():.1f} fF; "
          f"R global {table['grt_r'][selected].sum():.0f} ohm, extracted {table['rcx_r'][selected].sum():.0f} ohm")
