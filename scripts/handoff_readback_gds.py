# ---------------------------------------------------------------
# handoff_readback_gds.py  Hand-off GDS read back in KLayout
# ---------------------------------------------------------------

import os
import re
import sys

import pya as db

views = os.environ["READBACK_DIR"]
top = os.environ["DESIGN_TOP"]
failures = 0


def verdict(name, problems, detail):
    global failures
    if problems:
        failures += 1
        print(f"FAIL {name}: {'; '.join(problems)}")
    else:
        print(f"PASS {name}: {detail}")


# ---------------------------------------------------------------
# Die from the abstract
# ---------------------------------------------------------------

# The abstract's SIZE is the die, with its origin at 0 0.
die = None
lef_path = os.path.join(views, f"{top}.lef")
if os.path.exists(lef_path):
    with open(lef_path) as handle:
        macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}$", handle.read(), re.S | re.M)
    if macro:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
        origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.M)
        if size and (not origin or (float(origin.group(1)) == 0 and float(origin.group(2)) == 0)):
            die = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------

gds_path = os.path.join(views, f"{top}.gds")
layout = db.Layout()
problems = []
try:
    layout.read(gds_path)
except Exception as error:
    problems.append(f"{gds_path} could not be read: {error}")
verdict("gds_read", problems, f"{layout.cells()} cells, database unit {layout.dbu} um")

names = [cell.name for cell in layout.top_cells()]
verdict("gds_top", [] if names == [top] else [f"top cells {names or 'none'}, expected {top} alone"], f"top cell {top}")

problems = []
box = None
if die is None:
    problems.append(f"{lef_path} gives no die (SIZE at origin 0 0)")
elif not layout.has_cell(top):
    problems.append(f"no cell {top}")
else:
    box = layout.cell(top).dbbox()
    tolerance = layout.dbu / 2
    edges = [box.left - die.left, box.bottom - die.bottom, box.right - die.right, box.top - die.top]
    if any(abs(edge) > tolerance for edge in edges):
        problems.append(f"bounding box {box} differs from the die {die}")
verdict("gds_box", problems, f"bounding box {box} equals the die")

print(f"READBACK {'FAIL' if failures else 'PASS'} gds")
sys.exit(1 if failures else 0)
