# ----------------------------------------------------------------------------
# handoff_gds.py  Merged GDS read back against the layout's outline
# ----------------------------------------------------------------------------
# klayout -zz -r flow/handoff_gds.py -rd gds=GDS -rd def_file=DEF -rd top=NAME
# Prints a PASS or FAIL line for each item and exits 1 on any failure.

import re
import sys

import pya


def die_outline(path):
    units = None
    with open(path) as text:
        for line in text:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                return [(int(x) / units, int(y) / units) for x, y in points]
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"FAIL gds no DIEAREA in {path}")


failures = 0


def verdict(item, ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item} {text}")
    if not ok:
        failures += 1


layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
verdict("top", tops == [top], f"top cells {' '.join(tops)}, expected {top}")
cell = layout.cell(top)
if cell is None:
    sys.exit(1)

# Outline: the bounding box of the die, less the notch
outline = die_outline(def_file)
xs = [x for x, _ in outline]
ys = [y for _, y in outline]
box = pya.DBox(min(xs), min(ys), max(xs), max(ys))
die = pya.Region(pya.Polygon(pya.DPolygon([pya.DPoint(x, y) for x, y in outline]).to_itype(layout.dbu)))
notch = pya.Region(box.to_itype(layout.dbu)) - die

bbox = cell.dbbox()
verdict("outline", bbox == box,
        f"layout {bbox.width():.3f} x {bbox.height():.3f} um from ({bbox.left:.3f} {bbox.bottom:.3f}), "
        f"die {box.width():.3f} x {box.height():.3f} um")

# Notch: no shape of any layer, at any depth of the hierarchy
found = []
notch_box = notch.bbox()
for layer in layout.layer_indexes():
    shapes = pya.Region(cell.begin_shapes_rec_overlapping(layer, notch_box))
    inside = shapes & notch
    if not inside.is_empty():
        info = layout.get_info(layer)
        found.append(f"{info.layer}/{info.datatype} {inside.area() * layout.dbu ** 2:.3f} um2")
verdict("notch", not found, f"{len(found)} layers with shapes in the notch{': ' + ', '.join(found[:5]) if found else ''}")

print(f"handoff gds: {'all passed' if not failures else f'{failures} items failed'}")
sys.exit(1 if failures else 0)
