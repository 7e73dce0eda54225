#!/usr/bin/env python3
"""Share of each threshold flavour by group of cells, from the census.

    vt_groups.py KINDS

KINDS is the cell census's table of every instance with its master and kind
(CENSUS_KINDS of flow/cell_census.tcl). Cells are grouped as in
flow/power_groups.py: registers, logic (synthesized and added by layout)
and the clock tree with its gates. Memories, taps, fill and tie cells have
no flavour here. The SLVT limit is judged by flow/vt_share.py, not here.
"""
import re
import sys
from collections import Counter

from power_groups import group_of

GROUPS = [("registers", {"register"}),
          ("logic", {"logic", "placing", "hold", "setup", "slew", "port", "scan", "late_eco"}),
          ("clock tree and gates", {"clock", "gate"})]
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip().splitlines()[2].strip(), file=sys.stderr)
        return 2
    counts = {name: Counter() for name, _ in GROUPS}
    with open(argv[1]) as handle:
        header = next(handle, "").rstrip("\n").split("\t")
        if header != ["instance", "master", "kind"]:
            print("FAIL vt_groups %s has no census header" % argv[1])
            return 1
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                print("FAIL vt_groups %s line %d unparsed" % (argv[1], number))
                return 1
            _, master, kind = fields
            group = group_of(master, kind)
            for name, members in GROUPS:
                if group in members:
                    match = FLAVOUR.search(master)
                    if not match:
                        print("FAIL vt_groups %s has no flavour" % master)
                        return 1
                    counts[name][match.group(1)] += 1
    total = Counter()
    for name, _ in GROUPS:
        total.update(counts[name])
    if not sum(total.values()):
        print("FAIL vt_groups no cells in %s" % argv[1])
        return 1
    print("%-22s %8s %7s %7s %7s" % ("group", "cells", "RVT", "LVT", "SLVT"))
    for name, count in [(name, counts[name]) for name, _ in GROUPS] + [("all", total)]:
        cells = sum(count.values())
        shares = [100.0 * count[flavour] / cells if cells else 0.0 for flavour in ("R", "L", "SL")]
        print("%-22s %8d %6.1f%% %6.1f%% %6.1f%%" % (name, cells, *shares))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
