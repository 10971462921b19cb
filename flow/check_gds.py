import re
import sys

import klayout.db as db

# ASAP7 layer map of the platform's .lyt
VIA_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0)}
ALLOWED_EMPTY = ("fakeram", "fakeregfile")

path, top_name = sys.argv[1:3]
layout = db.Layout()
layout.read(path)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"GDS {path} has no cell {top_name}")

# SIGNAL VIAS
# The router places the technology LEF's vias (VIA12 and up), which KLayout turns into VIA_ cells
# from the LEFs named in the .lyt. A .lyt that misses the LEFs leaves them out with only a warning,
# while the power grid's own DEF vias (VIA45_1_2_58_58 and the like) survive, so only the LEF
# vias are counted.
counts = {}
for name, (number, datatype) in VIA_LAYERS.items():
    index = layout.find_layer(number, datatype)
    total = 0
    if index is not None:
        for inst in top.each_inst():
            child = inst.cell
            if re.fullmatch(r"VIA_VIA\d+", child.name):
                total += child.shapes(index).size() * inst.size()
    counts[name] = total

# EMPTY CELLS
empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty()})
unexpected = [name for name in empty if not name.startswith(ALLOWED_EMPTY)]

print("GDS vias " + ", ".join(f"{name} {count}" for name, count in counts.items()))
print("GDS empty cells " + (" ".join(empty) if empty else "none"))
missing = [name for name, count in counts.items() if count == 0]
if missing or unexpected:
    sys.exit(f"GDS check failed: no vias on {missing}, unexpected empty cells {unexpected}")
