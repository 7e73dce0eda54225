#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_arcs.py  Liberty port arcs against the block's own port timing
# ----------------------------------------------------------------------------
"""Compares the tables that handoff_ports.tcl writes for the block and for
its Liberty view at one corner. Prints a PASS or FAIL line and a summary by
port group and check, and exits 1 where a figure is missing on one side or
differs by more than the tolerance.

    handoff_arcs.py CORNER BLOCK.tsv VIEW.tsv TOLERANCE_PS
"""

import re
import sys

GROUPS = [
    ("cmd", r"cmd_"),
    ("evt", r"evt_"),
    ("crd", r"crd_"),
    ("axi", r"axi_"),
    ("scan", r"scan_"),
]


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def read_table(path):
    table = {}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                continue
            port, check, edge, clock, value = fields
            table[(port, check, edge, clock)] = float(value)
    if not table:
        raise SystemExit(f"FAIL arcs no figures in {path}")
    return table


def main():
    corner, block_path, view_path, tolerance = sys.argv[1:5]
    tolerance = float(tolerance)
    block = read_table(block_path)
    view = read_table(view_path)

    only_block = sorted(set(block) - set(view))
    only_view = sorted(set(view) - set(block))
    over = []
    summary = {}
    for key in sorted(set(block) & set(view)):
        port, check, edge, clock = key
        difference = view[key] - block[key]
        entry = summary.setdefault((group_of(port), check), [0, 0.0, None])
        entry[0] += 1
        if entry[2] is None or abs(difference) > abs(entry[1]):
            entry[1] = difference
            entry[2] = f"{port} {edge}"
        if abs(difference) > tolerance:
            over.append((abs(difference), key, block[key], view[key]))

    print(f"{'group':<6} {'check':<6} {'figures':>7} {'view - block (ps)':>17}  at")
    for (group, check), (count, worst, where) in sorted(summary.items()):
        print(f"{group:<6} {check:<6} {count:>7} {worst:>+17.2f}  {where}")

    compared = len(set(block) & set(view))
    detail = (f"{corner}: {compared} figures compared, tolerance {tolerance:g} ps, "
              f"{len(over)} over, {len(only_block)} only in the block, {len(only_view)} only in the view")
    if over:
        worst = sorted(over, reverse=True)[:5]
        detail += "; worst: " + ", ".join(
            f"{port} {check} {edge} {clock} block {b:.2f} view {v:.2f}" for _, (port, check, edge, clock), b, v in worst)
    for name, missing in (("only in the block", only_block), ("only in the view", only_view)):
        if missing:
            detail += f"; first {name}: " + ", ".join(" ".join(key) for key in missing[:3])
    failed = bool(over or only_block or only_view or not compared)
    print(f"{'FAIL' if failed else 'PASS'} arcs {detail}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
