#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_summary.py  Timing summary document from the sessions' figures
# ----------------------------------------------------------------------------
"""Assembles the records that timing_summary.tcl writes for each mode and
corner into one reStructuredText document. Stops with a FAIL line where a
section has no figures.

    timing_summary.py --run RUN --commit COMMIT --build FLOW_DIR FIGURES_DIR OUT.rst
"""

import argparse
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
CHECK_CORNERS = {"setup": ["SS"], "hold": ["SS", "FF"]}
CLOCKS = ["clk", "axi_clk"]
PORT_GROUPS = ["cmd_*", "evt_*", "crd_*", "axi_*", "scan"]


def fail(text):
    print(f"FAIL timing summary: {text}")
    sys.exit(1)


def read_session(folder, mode, corner):
    path = os.path.join(folder, f"{mode}_{corner}.txt")
    if not os.path.exists(path):
        fail(f"no figures for {mode} at {corner} ({path})")
    records = []
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields and fields[0]:
                records.append(fields)
    return records


def table(header, rows):
    """A simple table, columns as wide as their longest entry."""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ps(value):
    return f"{float(value):+.1f}"


def derate_rows(lines):
    rows = []
    for line in lines:
        words = line.split()
        factor = next(word for word in words[1:] if re.match(r"^[0-9.]+$", word))
        side = "late" if "-late" in words else "early"
        if "-cell_delay" in words:
            kind = "cell delays"
        elif "-net_delay" in words:
            kind = "wire delays"
        else:
            kind = "cell and wire delays"
        match = re.search(r"get_lib_cells \{([^}/]+)/", line)
        scope = f"``{match.group(1)}``" if match else "every cell and wire"
        rows.append([scope, kind, side, f"{float(factor):.3f}"])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("figures")
    parser.add_argument("out")
    args = parser.parse_args()

    sessions = {(mode, corner): read_session(args.figures, mode, corner) for mode in MODES for corner in CORNERS}

    def records(kind, mode, corner):
        return [fields[1:] for fields in sessions[(mode, corner)] if fields[0] == kind]

    # Clocks and derates
    derates = {}
    clock_lines = {}
    for mode in MODES:
        lines = [fields[0] for fields in records("derate", mode, "SS")]
        if not lines:
            fail(f"no derates in the {mode} session")
        derates[mode] = lines
        clock_lines[mode] = [fields[0] for fields in records("constraint", mode, "SS")]
    if derates["func"] != derates["shift"]:
        fail("the modes apply different derates, which this summary does not show apart")

    clock_rows = []
    for mode in MODES:
        for clock in CLOCKS:
            period = setup = hold = None
            for line in clock_lines[mode]:
                if line.startswith("create_clock") and re.search(rf"-name {clock} ", line):
                    period = re.search(r"-period ([0-9.]+)", line).group(1)
                match = re.match(rf"set_clock_uncertainty -(setup|hold) ([0-9.]+) {clock}$", line)
                if match:
                    if match.group(1) == "setup":
                        setup = match.group(2)
                    else:
                        hold = match.group(2)
            if None in (period, setup, hold):
                fail(f"no period or uncertainty of {clock} in {mode}")
            clock_rows.append([f"``{clock}``", mode, f"{float(period):g}", f"{float(setup):g}", f"{float(hold):g}"])

    # Slack by clock and by port group
    slack_tables = {}
    for kind, names, title in (("clock", CLOCKS, "Clock"), ("ports", PORT_GROUPS, "Ports")):
        rows = []
        for check, corners in CHECK_CORNERS.items():
            for mode in MODES:
                for corner in corners:
                    found = {fields[1]: fields[2:] for fields in records(kind, mode, corner) if fields[0] == check}
                    for name in names:
                        if name not in found:
                            fail(f"no {check} figures for {name} in {mode} at {corner}")
                    for name in names + sorted(set(found) - set(names)):
                        worst, tns, failing = found[name]
                        rows.append([check, mode, corner, f"``{name}``", ps(worst), f"{float(tns):.1f}", failing])
        slack_tables[kind] = rows

    # Worst setup paths
    path_tables = {}
    for mode in MODES:
        paths = records("path", mode, "SS")
        if len(paths) < 10:
            fail(f"{len(paths)} worst setup paths in {mode}, expected 10")
        rows = []
        for rank, (slack, start, end, launch, capture, arrival) in enumerate(paths[:10], 1):
            clocks = f"{launch} to {capture}" if capture != "none" else f"{launch}, max delay"
            rows.append([rank, ps(slack), clocks, f"``{start}``", f"``{end}``"])
        path_tables[mode] = rows

    # Clock latency
    latency_rows = []
    for clock in CLOCKS:
        for mode in MODES:
            for corner in CORNERS:
                found = {fields[0]: fields[1:] for fields in records("latency", mode, corner)}
                if clock not in found:
                    fail(f"no latency of {clock} in {mode} at {corner}")
                early, late, skew = found[clock]
                latency_rows.append([f"``{clock}``", mode, corner, f"{float(early):.1f}",
                                     f"{float(late):.1f}", f"{float(skew):.1f}"])

    setup_worst = min(float(row[4]) for row in slack_tables["clock"] if row[0] == "setup")
    hold_worst = min(float(row[4]) for row in slack_tables["clock"] if row[0] == "hold")
    failing = sum(int(row[6]) for row in slack_tables["clock"])

    text = f"""\
.. ----------------------------------------------------------------------------
.. {os.path.basename(args.out)}  Aging-derated timing of the final layout
.. ----------------------------------------------------------------------------
.. Generated by make timing-summary (flow/timing_summary.tcl and
.. flow/timing_summary.py) from run {args.run}, commit {args.commit}, layout
.. {args.build}. Regenerate it rather than edit it.

=============================================
Denebola-TW timing summary, run {args.run}
=============================================

This summary gives the timing of ``timer_wheel`` at its ports and clocks as
the router reads the final database and its extracted parasitics. It is
generated by ``make timing-summary`` from run {args.run} (commit {args.commit},
layout in ``{args.build}``). The sign-off's own figures, which the README
quotes against the targets, are the signed figures: where the two differ,
the sign-off's figures stand.

Over both modes, the worst setup slack is {setup_worst:+.1f} ps and the worst hold
slack {hold_worst:+.1f} ps, with {failing} failing endpoints.

1. Conditions
=============

Setup is read at SS, hold at SS and FF, and clock latency at SS, TT and FF.
Each mode and corner is timed in a session of its own, which reads the
parasitics for that corner and the mode's constraints in full, driving cells
included. All times are in ps.

The clocks are defined as follows.

{table(["Clock", "Mode", "Period", "Setup uncertainty", "Hold uncertainty"], clock_rows)}

Both modes apply the derates below. The late cell derate holds 5% of
on-chip variation and 4% for aging (1.05 x 1.04), and the memories, which
have typical views only, take 10% with aging on top.

{table(["Scope", "Delays", "Side", "Factor"], derate_rows(derates["func"]))}

2. Slack by clock
=================

Paths are grouped by the clock that captures them. The paths that a
``set_max_delay`` bounds (the tick and reset inputs into their
synchronizers) form a group of their own. TNS is the sum of the negative
slacks of the failing endpoints, each endpoint taken at its worst path.

{table(["Check", "Mode", "Corner", "Clock", "Worst slack", "TNS", "Failing endpoints"], slack_tables["clock"])}

3. Slack by port group
======================

A port group covers the paths from its inputs and the paths to its outputs.
The ``scan`` group holds ``scan_in`` and ``scan_out``; ``scan_en`` and
``scan_mode`` are held by case analysis in both modes.

{table(["Check", "Mode", "Corner", "Ports", "Worst slack", "TNS", "Failing endpoints"], slack_tables["ports"])}

4. Worst setup paths at SS
==========================

The ten worst setup paths of each mode are listed below, one for each endpoint.

4.1 Mode ``func``
-----------------

{table(["Rank", "Slack", "Clocks", "Startpoint", "Endpoint"], path_tables["func"])}

4.2 Mode ``shift``
------------------

{table(["Rank", "Slack", "Clocks", "Startpoint", "Endpoint"], path_tables["shift"])}

5. Clock latency and skew
=========================

Latency is that of the rising edge at the registers, from the clock port,
the earliest with the early derates and the latest with the late ones.
Skew is the spread between the two as the router reports it, so it holds
the derates' variation on top of the tree's own spread.

{table(["Clock", "Mode", "Corner", "Earliest", "Latest", "Skew"], latency_rows)}
"""
    with open(args.out, "w") as out:
        out.write(text)
    print(f"timing summary: run {args.run}, worst setup {setup_worst:+.1f} ps, worst hold {hold_worst:+.1f} ps, "
          f"{failing} failing endpoints, written to {args.out}")


if __name__ == "__main__":
    main()
