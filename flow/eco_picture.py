#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py  Map of the release 1.1 ECO's cells on the block
# ----------------------------------------------------------------------------
"""eco_picture.py FINAL.def START.def OUT.png

Draws the L outline, the memories, every cell that the ECO added (red) and
every cell of the start layout that it sized down (orange) from the final
DEF, and renders the drawing with ImageMagick's convert."""

import re
import subprocess
import sys

ECO = re.compile(r"^(eco_late_|u_expire\.(now10_q|wl_seen))")
SCALE = 1.8
# Memory sizes in um, from the platform's abstracts; the orientations of the
# layout keep each footprint's width and height
MACROS = {"fakeram7_2048x39": (20.33, 166.6), "fakeram7_256x32": (8.36, 42.0)}

PLACE = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def components_of(text):
    return text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]


text = open(sys.argv[1]).read()
start = {name: master for name, master, x, y in PLACE.findall(components_of(open(sys.argv[2]).read()))}
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
points = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                         re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
width = max(x for x, y in points) / units
height = max(y for x, y in points) / units


def pixel(x, y):
    return x / units * SCALE + 10, (height - y / units) * SCALE + 10


draw = []
outline = " ".join("%.1f,%.1f" % pixel(x, y) for x, y in points)
draw.append(f"fill '#f2f2f2' stroke black polygon {outline}")
eco = 0
resized = 0
for raw, master, x, y in PLACE.findall(components_of(text)):
    name = raw.replace("\\", "")
    left, top = pixel(int(x), int(y))
    if master in MACROS:
        right, bottom = pixel(int(x) + MACROS[master][0] * units, int(y) + MACROS[master][1] * units)
        draw.append(f"fill '#9db4d6' stroke none rectangle {left:.1f},{bottom:.1f} {right:.1f},{top:.1f}")
    elif ECO.match(name):
        eco += 1
        draw.append(f"fill red stroke none circle {left:.1f},{top:.1f} {left + 1.6:.1f},{top:.1f}")
    elif raw in start and start[raw] != master and not master.startswith(("FILLER", "DECAP")):
        resized += 1
        draw.append(f"fill orange stroke none circle {left:.1f},{top:.1f} {left + 1.6:.1f},{top:.1f}")
size = f"{int(width * SCALE + 20)}x{int(height * SCALE + 20)}"
subprocess.run(["convert", "-size", size, "xc:white", "-draw", " ".join(draw), sys.argv[3]], check=True)
print(f"eco_picture: {eco} cells added and {resized} sized down drawn into {sys.argv[3]}")
