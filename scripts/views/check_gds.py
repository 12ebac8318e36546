# Read-back of a block's GDS in KLayout, its outline held to the LEF's; run
# with klayout -zz -rd block=NAME -rd views=FOLDER -r check_gds.py

import os
import re
import sys

import pya

block = globals().get("block") or ""
folder = globals().get("views") or ""
path = os.path.join(folder, f"{block}.gds")


def verdict(status, detail):
    print(f"VIEW {block} gds {os.path.basename(path)} {status} {detail}")
    sys.exit(0 if status == "PASS" else 1)


if not os.path.isfile(path):
    verdict("FAIL", "missing")
layout = pya.Layout()
try:
    layout.read(path)
except Exception as error:
    verdict("FAIL", str(error).replace("\n", " "))
if not layout.has_cell(block):
    verdict("FAIL", f"no cell {block}")
cell = layout.cell(block)
box = cell.dbbox()
if box.empty() or box.width() <= 0 or box.height() <= 0:
    verdict("FAIL", "empty cell")

# the outline of the LEF view
lef = os.path.join(folder, f"{block}.lef")
size = None
if os.path.isfile(lef):
    with open(lef) as handle:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.M)
if not size:
    verdict("FAIL", f"no SIZE in {os.path.basename(lef)} to compare the outline with")
width, height = float(size.group(1)), float(size.group(2))
if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
    verdict("FAIL", f"{box.width():.3f} x {box.height():.3f} um against the LEF's {width:.3f} x {height:.3f}")
verdict("PASS", f"{box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
