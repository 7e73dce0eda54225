#!/usr/bin/env python3
"""Power and cell area of a layout by group, from an instance power table.

    power_groups.py KINDS POWER LEF.. > table

KINDS is the cell census's table of every instance with its master and kind
(CENSUS_KINDS of flow/cell_census.tcl). POWER is a table of instance power
with columns instance, cell, internal_w, switching_w, leakage_w, total_w, as
the sign-off's power check writes it or as flow/power_estimate.tcl writes it
at a layout stage. The LEFs give each master's size.

Groups follow the usual split of a power report: clock network (the tree's
buffers and the design's clock gates), registers, combinational logic and
memories. Within the combinational logic the kinds that layout adds stand
on rows of their own: timing-driven placement buffers, hold delay cells,
setup repair, slew and load repair, port buffers and the rest. Taps and
fill draw no power here and are left out of the area.

An instance of the power table that the census does not name, or one of the
census that has no power row, fails the table: the two must come from the
same layout.
"""
import re
import sys

ROWS = [
    ("clock network", None),
    ("  clock tree buffers", "clock"),
    ("  clock gates", "gate"),
    ("registers", None),
    ("combinational logic", None),
    ("  synthesized logic", "logic"),
    ("  timing-driven placement buffers", "placing"),
    ("  hold delay cells", "hold"),
    ("  setup repair", "setup"),
    ("  slew and load repair", "slew"),
    ("  port buffers", "port"),
    ("  tie cells", "ties"),
    ("  scan additions", "scan"),
    ("  release 1.1 ECO", "late_eco"),
    ("  spare cells, flops aside", "spares"),
    ("memories", "memories"),
]
PARENTS = {"clock network": ["clock", "gate"],
           "registers": ["register"],
           "combinational logic": ["logic", "placing", "hold", "setup", "slew", "port", "ties", "scan", "late_eco",
                                   "spares"]}


def sizes(lefs):
    found = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    found[macro] = float(words[1]) * float(words[3])
    return found


def group_of(master, kind):
    if kind == "memories":
        return "memories"
    if kind in ("taps", "fill"):
        return None
    if kind == "clock":
        return "clock"
    if re.match(r"ICG", master):
        return "gate"
    if re.match(r"(SDF|DFF|DHL|DLL)", master):
        return "register"
    if kind == "synth":
        return "logic"
    return kind


def main(argv):
    if len(argv) < 4:
        print(__doc__.strip().splitlines()[2].strip(), file=sys.stderr)
        return 2
    kinds_path, power_path, lefs = argv[1], argv[2], argv[3:]
    area_of = sizes(lefs)
    kinds = {}
    with open(kinds_path) as handle:
        next(handle)
        for line in handle:
            name, master, kind = line.rstrip("\n").split("\t")
            kinds[name] = (master, kind)
    if not kinds:
        print("FAIL power_groups no instances in %s" % kinds_path)
        return 1

    totals = {}
    seen = set()
    with open(power_path) as handle:
        header = next(handle).rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            print("FAIL power_groups %s has no instance power header" % power_path)
            return 1
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                print("FAIL power_groups %s line %d unparsed" % (power_path, number))
                return 1
            name = fields[0].replace("\\", "")
            if name not in kinds:
                print("FAIL power_groups %s is in the power table but not in the census" % name)
                return 1
            seen.add(name)
            master, kind = kinds[name]
            group = group_of(master, kind)
            if group is None:
                continue
            if master not in area_of:
                print("FAIL power_groups no size for %s" % master)
                return 1
            row = totals.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
            row[0] += 1
            row[1] += area_of[master]
            for index in range(3):
                row[2 + index] += float(fields[2 + index])
            row[5] += float(fields[5])
    missing = set(kinds) - seen
    if missing:
        print("FAIL power_groups %d census instances have no power row, e.g. %s" % (len(missing), sorted(missing)[0]))
        return 1

    def summed(keys):
        row = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
        for key in keys:
            for index, value in enumerate(totals.get(key, [0] * 6)):
                row[index] += value
        return row

    print("%-36s %9s %11s %9s %9s %9s %9s" % ("group", "cells", "area_um2", "int_mW", "sw_mW", "leak_mW", "total_mW"))
    for label, key in ROWS:
        row = summed(PARENTS[label]) if label in PARENTS else summed([key])
        print("%-36s %9d %11.1f %9.3f %9.3f %9.4f %9.3f" % (label, row[0], row[1], row[2] * 1e3, row[3] * 1e3,
                                                            row[4] * 1e3, row[5] * 1e3))
    cells = summed([key for key in totals if key != "memories"])
    every = summed(list(totals))
    print("%-36s %9d %11.1f %9.3f %9.3f %9.4f %9.3f" % ("standard cells", cells[0], cells[1], cells[2] * 1e3,
                                                        cells[3] * 1e3, cells[4] * 1e3, cells[5] * 1e3))
    print("%-36s %9d %11.1f %9.3f %9.3f %9.4f %9.3f" % ("total", every[0], every[1], every[2] * 1e3,
                                                        every[3] * 1e3, every[4] * 1e3, every[5] * 1e3))
    print("PASS power_groups %d instances grouped, %.3f mW" % (len(kinds), every[5] * 1e3))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
