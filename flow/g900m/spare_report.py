# ----------------------------------------------------------------------------
# spare_report.py  Spares used and left by kind and region
# ----------------------------------------------------------------------------
"""Usage: spare_report.py SPARES.tsv SPARES_USED.txt

SPARES.tsv is the base's list of spares (group, centre, instance, master);
SPARES_USED.txt the ECO's list of the spares it joined (instance, master,
patch cell, place). Prints a table of spares used and left by kind, in each
of the three parts of the L: west (the lower left part), east (the lower
right part, under the notch) and north (the part above the notch's edge)."""

import collections
import re
import sys

NOTCH_X = 131.76
NOTCH_Y = 121.5


def region(x, y):
    if y >= NOTCH_Y:
        return "north"
    return "west" if x < NOTCH_X else "east"


def kind(master):
    return re.sub(r"(x\d+|xp\d+)?_ASAP7_75t_\w+$", "", master)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    spares = {}
    with open(sys.argv[1]) as table:
        next(table)
        for line in table:
            group, x, y, name, master = line.rstrip("\n").split("\t")
            if master.startswith("TIE"):
                continue
            spares[name] = (kind(master), region(float(x), float(y)))
    used = set()
    for line in open(sys.argv[2]):
        if line.split():
            name = line.split()[0]
            if name not in spares:
                raise SystemExit(f"spare_report: {name} is not a spare of the base")
            used.add(name)

    regions = ["west", "east", "north"]
    totals = collections.Counter()
    taken = collections.Counter()
    for name, (cell_kind, part) in spares.items():
        totals[(cell_kind, part)] += 1
        if name in used:
            taken[(cell_kind, part)] += 1

    kinds = sorted({cell_kind for cell_kind, _ in totals})
    print(f"{'Kind':<8}" + "".join(f"{part + ' used/left':>18}" for part in regions) + f"{'all used/left':>18}")
    for cell_kind in kinds:
        row = f"{cell_kind:<8}"
        for part in regions:
            row += f"{taken[(cell_kind, part)]:>11}/{totals[(cell_kind, part)] - taken[(cell_kind, part)]:<6}"
        used_all = sum(taken[(cell_kind, part)] for part in regions)
        total_all = sum(totals[(cell_kind, part)] for part in regions)
        print(row + f"{used_all:>11}/{total_all - used_all:<6}")
    used_all = sum(taken.values())
    print(f"{'total':<8}" + "".join(
        f"{sum(taken[(k, part)] for k in kinds):>11}/{sum(totals[(k, part)] - taken[(k, part)] for k in kinds):<6}"
        for part in regions) + f"{used_all:>11}/{len(spares) - used_all:<6}")


if __name__ == "__main__":
    main()
