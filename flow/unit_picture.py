import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import odb

build = os.environ["BUILD"]
database = os.path.join(build, "6_final.odb")
netlist = os.path.join(build, "1_synth.v")
rerun = os.path.join(build, "unit_names", "1_synth.v")
rerun_names = os.path.join(build, "unit_names", "1_synth_names.v")
picture = os.path.join(build, "reports", "units.png")

for path in (database, netlist, rerun, rerun_names):
    if not os.path.isfile(path):
        sys.exit(f"FAIL {path} is missing")

# legend order, each unit with its color and the top's instances it holds
units = [
    ("u_ingress", 0x1f77b4, ["u_ingress"]),
    ("u_keys", 0xff7f0e, ["u_keys"]),
    ("u_mac", 0x2ca02c, ["u_mac"]),
    ("u_store", 0xd62728, ["u_store"]),
    ("u_trial", 0x9467bd, ["u_trial"]),
    ("u_select", 0xe377c2, ["u_select"]),
    ("u_hold", 0x17becf, ["u_hold"]),
    ("u_ring", 0x8c564b, ["u_ring"]),
    ("u_event_log", 0xbcbd22, ["u_event_log"]),
    ("u_bist", 0x393b79, ["u_bist"]),
    ("macro wrappers", 0xf0c040, ["u_key_hi", "u_key_lo", "u_log"] + [f"u_hold_{i}" for i in range(8)]),
    ("top and syncs", 0x000000, ["(top)", "u_core_reset_sync", "u_ring_reset_sync",
                                  "u_core_reset_ring_sync", "u_ring_reset_core_sync"]),
    ("added by the flow", 0xa0a0a0, []),
]
flow_added = "added by the flow"
unit_of_instance = {instance: name for name, _, instances in units for instance in instances}


# netlist cells in file order, as (master, name)
def read_cells(path):
    pattern = re.compile(r"^\s+(\w+) (\\\S+|\w+) +\($")
    with open(path) as text:
        return [match.groups() for match in map(pattern.match, text) if match]


def netlist_name(name):
    return name[1:] if name.startswith("\\") else name


# The flow's netlist numbers the cells with internal names (_058965_), which
# drops the unit that flattening put in them. The rerun writes the same
# netlist twice, numbered and with yosys's own names, in the same order.
with open(netlist) as first, open(rerun) as second:
    if first.read() != second.read():
        sys.exit(f"FAIL {rerun} differs from {netlist}, so its names do not apply")
numbered = read_cells(rerun)
named = read_cells(rerun_names)
if len(numbered) != len(named) or any(a[0] != b[0] for a, b in zip(numbered, named)):
    sys.exit(f"FAIL the cells of {rerun_names} do not pair with those of {rerun}")

synthesized = {}
for (_, number), (_, name) in zip(numbered, named):
    name = netlist_name(name)
    if name.startswith("$flatten\\"):
        instance = name[len("$flatten\\"):].split(".")[0]
    elif not name.startswith("$") and "." in name:
        instance = name.split(".")[0]
    else:
        instance = "(top)"
    synthesized[netlist_name(number)] = instance

# cells the flow added: tree, repair, hold, port, scan-enable, test-tree and
# macro clock buffers
flow_names = re.compile(
    r"(place|hold|input|output|wire|load_slew|rebuffer|clone|fanout|clkload|gate_delay_buffer|skew_buffer)\d+"
    r"|clkbuf_\w+|delaybuf_\d+_\w+|eco_(port_hold|slew)_\d+"
    r"|(scan_in_\d+|scan_en|test_mode)_buffer\d*|u_\w+_clock_buffer"
    r"|(scan_en|test_mode|test_enable)_tree_\d+_\d+")
macro_masters = ("fakeram7_64x256", "fakeregfile_64x64", "fakeram7_128x64")

database_handle = odb.dbDatabase.create()
odb.read_db(database_handle, database)
block = database_handle.getChip().getBlock()
if block is None:
    sys.exit(f"FAIL {database} holds no block")

cells = {name: [] for name, _, _ in units}
macros = []
physical = {"fill": 0, "tap": 0}
unknown = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    name = re.sub(r"\\(.)", r"\1", inst.getName())
    box = inst.getBBox()
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if master.startswith(("FILLER", "DECAP")):
        physical["fill"] += 1
        continue
    if master.startswith("TAPCELL"):
        physical["tap"] += 1
        continue
    base = re.sub(r"_(clone)?\d+$", "", name)
    if name in synthesized:
        instance = synthesized[name]
    elif master.startswith("ICG") and re.search(r"_clone\d+$", name) and base in synthesized:
        # clones of a unit's clock gates stay with that unit
        instance = synthesized[base]
    elif master.startswith("TIE") and base in synthesized:
        instance = None
    elif flow_names.fullmatch(name):
        instance = None
    else:
        unknown.append(name)
        continue
    if instance is None:
        unit = flow_added
    elif instance in unit_of_instance:
        unit = unit_of_instance[instance]
    else:
        unknown.append(name)
        continue
    if master in macro_masters:
        macros.append((instance, rect))
    else:
        cells[unit].append(rect)

if unknown:
    sys.exit(f"FAIL {len(unknown)} cells without a known unit, the first: {' '.join(unknown[:5])}")
if len(macros) != 11:
    sys.exit(f"FAIL expected 11 macros, found {len(macros)}")

# keep-out from the placement blockage, sensor pad from the M9 obstruction
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
sensor_pads = [obstruction.getBBox() for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer().getName() == "M9"]
if len(blockages) != 1 or len(sensor_pads) != 1:
    sys.exit(f"FAIL expected one keep-out and one sensor pad, found {len(blockages)} and {len(sensor_pads)}")
keepout = blockages[0]
sensor_pad = sensor_pads[0]

# The bump sites are not stored, only their supply pins (the M9 straps under
# each pad), so the 16 um pads are drawn on the floorplan's 50 um grid and
# must hold the pins of their own net.
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
pad = 8 * micron
columns = int((die.dx() - 2 * pad) // (50 * micron)) + 1
rows = int((die.dy() - 2 * pad) // (50 * micron)) + 1
sites = {}
for j in range(rows):
    for i in range(columns):
        x = die.xMin() + die.dx() // 2 + (2 * i - columns + 1) * 25 * micron
        y = die.yMin() + die.dy() // 2 + (2 * j - rows + 1) * 25 * micron
        sites[(x, y)] = "VSS" if (i + j) % 2 == 0 else "VDD"
sensor_site = ((sensor_pad.xMin() + sensor_pad.xMax()) // 2, (sensor_pad.yMin() + sensor_pad.yMax()) // 2)
if sites.get(sensor_site) != "VSS" or sensor_pad.getDX() != 2 * pad or sensor_pad.getDY() != 2 * pad:
    sys.exit("FAIL the sensor pad is not a 16 um pad on a VSS bump site")
sites[sensor_site] = "SENSOR"
for net in ("VDD", "VSS"):
    bterm = block.findBTerm(net)
    if bterm is None:
        sys.exit(f"FAIL no {net} pin")
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            owners = [site for site, owner in sites.items() if owner == net
                      and abs(box.xMin() + box.xMax() - 2 * site[0]) <= 2 * pad - box.getDX()
                      and abs(box.yMin() + box.yMax() - 2 * site[1]) <= 2 * pad - box.getDY()]
            if len(owners) != 1:
                sys.exit(f"FAIL a {net} pin at {box.xMin() / micron} {box.yMin() / micron} lies on no {net} pad")

# picture: die at the left, legend at the right, layers with higher numbers
# drawn on top
layout = db.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("units")
style = {}


def layer(number, frame, fill, dither, width=1, line=0):
    style[number] = (frame, fill, dither, width, line)
    return top.shapes(layout.layer(number, 0))


def label(text, x, y, centered=True):
    shape = db.Text(text, db.Trans(db.Vector(x, y)))
    shape.halign = db.Text.HAlignCenter if centered else db.Text.HAlignLeft
    shape.valign = db.Text.VAlignCenter
    texts.insert(shape)


texts = layer(24, 0x000000, 0x000000, 0)
pads = layer(23, 0x000000, 0x000000, 1, 2, 2)
keepouts = layer(22, 0x000000, 0x000000, 5, 2)
macro_shapes = layer(21, 0x000000, 0xffffff, 0, 2)
layer(20, 0x404040, 0xffffff, 1).insert(db.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
for number, (name, color, _) in enumerate(units, start=1):
    shapes = layer(number, color, color, 0)
    for rect in cells[name]:
        shapes.insert(db.Box(*rect))

keepouts.insert(db.Box(keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax()))
for (x, y), owner in sites.items():
    pads.insert(db.Box(x - pad, y - pad, x + pad, y + pad))
    label(owner.lower() if owner == "SENSOR" else owner, x, y - pad - 5 * micron // 2)

# The view draws its own text upright only, so the macro names are drawn
# as polygons, turned along the narrow hold regfiles.
font = db.TextGenerator.default_generator()
names = layer(25, 0x000000, 0x000000, 0)
for instance, rect in sorted(macros):
    macro_shapes.insert(db.Box(*rect))
    name = font.text(instance.replace("u_", "", 1).replace("_", " "), layout.dbu, 3.5)
    if rect[3] - rect[1] > 2 * (rect[2] - rect[0]):
        name.transform(db.Trans.R90)
    middle = db.Box(*rect).center() - name.bbox().center()
    names.insert(name.moved(middle))

step = 5 * micron
swatch = 3 * micron // 2
legend_x = die.xMax() + 6 * micron
legend_y = die.yMax() - 2 * micron
label("standard cells by unit", legend_x, legend_y, centered=False)
for number, (name, color, _) in enumerate(units, start=1):
    legend_y -= step
    top.shapes(layout.layer(number, 0)).insert(
        db.Box(legend_x, legend_y - swatch, legend_x + 2 * swatch, legend_y + swatch))
    label(f"{name:<18}{len(cells[name]):>7,}", legend_x + 5 * micron, legend_y, centered=False)
legend_y -= step
label(f"{'total':<18}{sum(len(rects) for rects in cells.values()):>7,}",
      legend_x + 5 * micron, legend_y, centered=False)
legend_y -= 2 * step
label("not drawn", legend_x, legend_y, centered=False)
for name, count in physical.items():
    legend_y -= step
    label(f"{name:<18}{count:>7,}", legend_x + 5 * micron, legend_y, centered=False)
legend_y -= step
for shapes, text in ((macro_shapes, f"{len(macros)} SRAM macros"), (keepouts, "sensor keep-out"),
                     (pads, "16 um bump pads")):
    legend_y -= step
    shapes.insert(db.Box(legend_x, legend_y - swatch, legend_x + 2 * swatch, legend_y + swatch))
    label(text, legend_x + 5 * micron, legend_y, centered=False)

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.add_missing_layers()
properties = view.begin_layers()
while not properties.at_end():
    current = properties.current()
    frame, fill, dither, width, line = style[current.source_layer]
    current.frame_color = frame
    current.fill_color = fill
    current.dither_pattern = dither
    current.width = width
    current.line_style = line
    view.set_layer_properties(properties, current)
    properties.next()
view.max_hier()

margin = 2 * micron
frame = db.Box(die.xMin() - margin, die.yMin() - margin, legend_x + 68 * micron, die.yMax() + margin)
width = 900
height = round(width * frame.height() / frame.width())
os.makedirs(os.path.dirname(picture), exist_ok=True)
view.save_image_with_options(picture, width, height, 0, 2, 0, frame.to_dtype(layout.dbu), False)

for name, _, _ in units:
    print(f"{name:<18}{len(cells[name]):>7}")
print(f"macros {len(macros)}, fill {physical['fill']}, tap {physical['tap']}, picture {width} x {height}")
