# ----------------------------------------------------------------------------
# spare_picture.py  Map of the spares that the release 1.4 ECO used
# ----------------------------------------------------------------------------
"""Usage: spare_picture.py FINAL.def SPARES.tsv SPARES_USED.txt OUT.png

Draws the L outline, the memories, every spare group of the base (grey), the
spares that the ECO joined (red) and the cells whose outputs it taps or
whose nets it cuts (blue), from the final DEF, and renders the drawing with
ImageMagick's convert."""

import re
import subprocess
import sys

SCALE = 1.8
# Memory sizes in um, from the platform's abstracts; the orientations of the
# layout keep each footprint's width and height
MACROS = {"fakeram7_2048x39": (20.33, 166.6), "fakeram7_256x32": (8.36, 42.0)}

PLACE = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                             re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    width = max(x for x, y in points) / units
    height = max(y for x, y in points) / units

    def pixel(x, y):
        return x * SCALE + 10, (height - y) * SCALE + 10

    groups = {}
    with open(sys.argv[2]) as table:
        next(table)
        for line in table:
            group, x, y, _, _ = line.rstrip("\n").split("\t")
            groups[group] = (float(x), float(y))
    used = {line.split()[0] for line in open(sys.argv[3]) if line.split()}

    # Cells on the change's nets that are not spares: the taps and the cuts
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    touched = set()
    for block in re.split(r"(?m)^    - ", nets)[1:]:
        head = block.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head)
        if any(pin.replace("\\", "") in used for pin in pins):
            touched.update(pin.replace("\\", "") for pin in pins if not pin.startswith("spare_") and pin != "PIN")

    draw = []
    outline = " ".join("%.1f,%.1f" % pixel(x / units, y / units) for x, y in points)
    draw.append(f"fill '#f2f2f2' stroke black polygon {outline}")
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for raw, master, x, y in PLACE.findall(components):
        name = raw.replace("\\", "")
        places[name] = (int(x) / units, int(y) / units)
        if master in MACROS:
            left, top = pixel(int(x) / units, int(y) / units)
            right, bottom = pixel(int(x) / units + MACROS[master][0], int(y) / units + MACROS[master][1])
            draw.append(f"fill '#9db4d6' stroke none rectangle {left:.1f},{bottom:.1f} {right:.1f},{top:.1f}")
    for x, y in groups.values():
        left, top = pixel(x, y)
        draw.append(f"fill '#b0b0b0' stroke none rectangle {left - 1.5:.1f},{top - 1.5:.1f} {left + 1.5:.1f},{top + 1.5:.1f}")
    for name in sorted(touched):
        if name in places:
            left, top = pixel(*places[name])
            draw.append(f"fill '#1f5fbf' stroke none circle {left:.1f},{top:.1f} {left + 1.4:.1f},{top:.1f}")
    for name in sorted(used):
        left, top = pixel(*places[name])
        draw.append(f"fill red stroke none circle {left:.1f},{top:.1f} {left + 1.8:.1f},{top:.1f}")
    size = f"{int(width * SCALE + 20)}x{int(height * SCALE + 20)}"
    subprocess.run(["convert", "-size", size, "xc:white", "-draw", " ".join(draw), sys.argv[4]], check=True)
    print(f"spare_picture: {len(groups)} groups, {len(used)} spares used and {len(touched)} cells of the base "
          f"on their nets drawn into {sys.argv[4]}")


if __name__ == "__main__":
    main()
