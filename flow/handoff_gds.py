import collections
import sys

import klayout.db as db

gds, counts_file = sys.argv[1:3]
with open(counts_file) as counts_in:
    expected = dict(line.split() for line in counts_in)

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["hagetmau_ecu"]:
    sys.exit(f"handoff: {gds} has top cells {tops}, where hagetmau_ecu is expected")
top = layout.top_cell()
print(f"top cell {top.name}, {top.dbbox()} um, {layout.cells()} cells")

# placed cells, without the vias that the DEF import makes cells of
placed = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if "_ASAP7_75t_" in name or name.startswith("fake"):
        placed[name] += instance.size() if instance.is_regular_array() else 1
instances = sum(placed.values())
fill = sum(count for name, count in placed.items() if name.startswith(("FILLER", "DECAP")))
macros = sum(count for name, count in placed.items() if name.startswith("fake"))
print(f"{instances} placed cells, {fill} of them fill and decap, {macros} macros")
cover = 100.0 * int(expected["cell_area"]) / int(expected["row_area"])
print(f"cells cover {cover:.3f}% of the row area in the database")

# The kit's macros have no layout, so their cells stay empty.
empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
print(f"empty cells: {' '.join(empty) or 'none'}")

problems = []
if instances != int(expected["instances"]):
    problems.append(f"{instances} placed cells against {expected['instances']} in the database")
if fill != int(expected["fill"]) or fill == 0:
    problems.append(f"{fill} fill cells against {expected['fill']} in the database")
if int(expected["cell_area"]) < int(expected["row_area"]):
    problems.append("the cells leave part of the rows empty, so the fill is incomplete")
if macros != int(expected["macros"]):
    problems.append(f"{macros} macros against {expected['macros']} in the database")
if any(not name.startswith("fake") for name in empty):
    problems.append("standard cells without layout")
if problems:
    sys.exit("handoff: " + "; ".join(problems))
