#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_reach.py  Reach of the spare cells from Liberty and wire RC
# ----------------------------------------------------------------------------
"""Usage: spare_reach.py [--platform DIR] [--aim PS] [--period PS]
                       [--layers M2,M3,M4,M5] COUNT*MASTER..

For the cells of one spare group prints each cell's area, input capacitance,
leakage at TT with every input low and with every input high (the tie column
gives the lower), and, at SS, the longest wire on the given layers that its
output can drive to one input of the same cell while the slew there stays
within the aim, with its own input at the aim. The wire is distributed RC
with the layers' mean resistance and capacitance per um (the platform's
setRC.tcl, which the flow loads). The far-end slew is the cell's own
transition at the whole load combined with the wire's Elmore term (PERI);
the delay is the cell delay plus ln 2 times the Elmore delay. The group
reach is the shortest reach of a logic spare less half the group's width,
since a spare may stand at either end of its group."""

import argparse
import gzip
import math
import os
import re
import sys

SETS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block(text, start):
    """Text of the brace block that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def table(body, name):
    match = re.search(r"\b" + name + r"\s*\([^)]*\)\s*\{", body)
    if not match:
        return None
    content = block(body, match.start())
    index_1 = numbers(re.search(r"index_1\s*\(\"([^\"]*)\"", content).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(\"([^\"]*)\"", content).group(1))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", content, re.S).group(1))
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return index_1, index_2, rows


def segment(axis, value):
    """Index of the grid segment used for value, extrapolating at the ends."""
    for index in range(len(axis) - 2):
        if value < axis[index + 1]:
            return index
    return len(axis) - 2


def lookup(lut, slew, load):
    index_1, index_2, rows = lut
    i = segment(index_1, slew)
    j = segment(index_2, load)
    x0, x1 = index_1[i], index_1[i + 1]
    y0, y1 = index_2[j], index_2[j + 1]
    tx = (slew - x0) / (x1 - x0)
    ty = (load - y0) / (y1 - y0)
    return ((1 - tx) * (1 - ty) * rows[i][j] + tx * (1 - ty) * rows[i + 1][j]
            + (1 - tx) * ty * rows[i][j + 1] + tx * ty * rows[i + 1][j + 1])


class Cell:
    def __init__(self, name, text):
        self.name = name
        self.area = float(re.search(r"\barea\s*:\s*([0-9.]+)", text).group(1))
        self.leakage_pw = 0.0
        self.states = {}
        for value, when, supply in re.findall(
                r"leakage_power\s*\(\)\s*\{\s*value\s*:\s*([0-9.e-]+)\s*;\s*(?:when\s*:\s*\"([^\"]*)\"\s*;\s*)?related_pg_pin\s*:\s*(\w+)", text):
            if supply != "VDD":
                continue
            if when:
                self.states[when] = float(value)
            else:
                self.leakage_pw = float(value)
        self.inputs = {}
        self.arcs = []
        for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = block(text, match.start())
            pin = match.group(1)
            direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
            if direction == "input":
                capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.]+)", body)
                self.inputs[pin] = float(capacitance.group(1)) if capacitance else 0.0
            elif direction == "output":
                for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
                    arc = block(body, timing.start())
                    kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
                    if kind and kind.group(1) not in ("combinational", "rising_edge", "falling_edge"):
                        continue
                    for edge in ("rise", "fall"):
                        delay = table(arc, "cell_" + edge)
                        slew = table(arc, edge + "_transition")
                        if delay and slew:
                            self.arcs.append((delay, slew))

    def tied_leakage(self, level):
        """Leakage in pW with every input at level, or None."""
        for when, value in self.states.items():
            terms = [term.strip() for term in when.strip("()").split("*")]
            levels = {term.lstrip("!"): not term.startswith("!") for term in terms}
            if all(levels.get(pin) == bool(level) for pin in self.inputs):
                return value
        return None

    def worst(self, slew_in, load):
        """Worst output transition and delay over every arc, in ps."""
        return (max(lookup(slew, slew_in, load) for delay, slew in self.arcs),
                max(lookup(delay, slew_in, load) for delay, slew in self.arcs))


def find_cell(libs, name):
    for text in libs:
        match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
        if match:
            return Cell(name, block(text, match.start()))
    sys.exit(f"spare_reach: {name} is in no library")


LIBRARIES = {}


def libraries(platform, flavour, corner):
    if (flavour, corner) not in LIBRARIES:
        folder = os.path.join(platform, "lib", "NLDM")
        vt = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[flavour]
        LIBRARIES[flavour, corner] = [
            read_text(os.path.join(folder, name)) for name in sorted(os.listdir(folder))
            if any(name.startswith(f"asap7sc7p5t_{kind}_{vt}_{corner}_nldm_") for kind in SETS)]
    return LIBRARIES[flavour, corner]


def layer_rc(platform, layers):
    text = open(os.path.join(platform, "setRC.tcl")).read()
    values = {}
    for layer, resistance, capacitance in re.findall(
            r"set_layer_rc\s+-layer\s+(\w+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text):
        values[layer] = (float(resistance), float(capacitance))
    return values, [values[layer] for layer in layers]


def widths(platform):
    """Cell widths in um from the kit's LEF, by master."""
    found = {}
    folder = os.path.join(platform, "lef")
    for name in os.listdir(folder):
        if name.startswith("asap7sc7p5t_") and name.endswith(".lef"):
            for master, width in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY", open(os.path.join(folder, name)).read(), re.S):
                found[master] = float(width)
    return found


def far_end(cell, slew_in, length, r_um, c_um, pin_cap):
    """Slew and delay at the far end of a wire of length um, in ps."""
    wire_c = c_um * length
    slew, delay = cell.worst(slew_in, wire_c + pin_cap)
    elmore = r_um * length * (wire_c / 2 + pin_cap)
    return math.hypot(slew, math.log(9) * elmore), delay + math.log(2) * elmore


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--aim", type=float, default=80.0)
    parser.add_argument("--period", type=float, default=1111.0)
    parser.add_argument("--layers", default="M2,M3,M4,M5")
    parser.add_argument("cells", nargs="+", help="COUNT*MASTER, one group's cells")
    args = parser.parse_args()

    layers = args.layers.split(",")
    every, chosen = layer_rc(args.platform, layers)
    r_um = sum(value[0] for value in chosen) / len(chosen)
    c_um = sum(value[1] for value in chosen) / len(chosen)

    print(f"# Generated by flow/g900s/spare_reach.py, slew aim {args.aim:.0f} ps at SS, leakage at TT")
    print("Wire RC of the patch layers (platform setRC.tcl, ohm/um and fF/um)")
    for layer in layers:
        print(f"  {layer:<4} {1000 * every[layer][0]:7.1f} {every[layer][1]:7.3f}")
    print(f"  mean {1000 * r_um:7.1f} {c_um:7.3f}")
    print()
    print(f"{'cell':<22} {'count':>5} {'area':>7} {'pin fF':>7} {'reach um':>9} {'slew ps':>8} {'delay ps':>9}"
          f" {'wire ps':>8} {'leak 0':>7} {'leak 1':>7} {'tie':>4}")
    shortest = None
    group = {"cells": 0, "area": 0.0, "leakage": 0.0, "width": 0.0}
    cell_widths = widths(args.platform)
    for word in args.cells:
        count, master = word.split("*") if "*" in word else ("1", word)
        count = int(count)
        flavour = master.rsplit("_", 1)[1]
        cell = find_cell(libraries(args.platform, flavour, "SS"), master)
        typical = find_cell(libraries(args.platform, flavour, "TT"), master)
        low, high = typical.tied_leakage(0), typical.tied_leakage(1)
        combinational = bool(cell.inputs) and low is not None and high is not None and not master.startswith("SDF")
        if combinational:
            tie = "1" if high < low else "0"
            leakage = min(low, high)
        else:
            tie = "-"
            leakage = typical.leakage_pw
        group["cells"] += count
        group["area"] += count * cell.area
        group["leakage"] += count * leakage
        group["width"] += count * cell_widths[master]
        nanowatts = lambda value: f"{value / 1000:7.3f}" if value is not None else f"{'-':>7}"
        if not cell.inputs:
            print(f"{master:<22} {count:>5} {cell.area:7.4f} {'-':>7} {'-':>9} {'-':>8} {'-':>9} {'-':>8}"
                  f" {nanowatts(leakage):>7} {'-':>7} {tie:>4}")
            continue
        pin_cap = max(cell.inputs.values())
        length = 0.0
        while length < 500 and far_end(cell, args.aim, length + 0.5, r_um, c_um, pin_cap)[0] <= args.aim:
            length += 0.5
        slew, delay = far_end(cell, args.aim, length, r_um, c_um, pin_cap)
        wire = math.log(2) * r_um * length * (c_um * length / 2 + pin_cap)
        print(f"{master:<22} {count:>5} {cell.area:7.4f} {pin_cap:7.3f} {length:9.1f} {slew:8.1f} {delay:9.1f} {wire:8.2f}"
              f" {nanowatts(low)} {nanowatts(high)} {tie:>4}")
        # buffers, delay cells and flops may take the group's buffer beyond their own reach
        if combinational and not master.startswith(("BUF", "HB")):
            if shortest is None or length < shortest[0]:
                shortest = (length, master, delay)

    length, master, delay = shortest
    print()
    print(f"group: {group['cells']} cells, {group['area']:.4f} um2, {group['width']:.3f} um wide, "
          f"{group['leakage'] / 1000:.3f} nW at TT")
    print(f"shortest reach of a logic spare: {length:.1f} um ({master}), {delay:.1f} ps "
          f"or {100 * delay / args.period:.1f}% of the {args.period:.0f} ps period")
    print(f"group reach: {length - group['width'] / 2:.2f} um from the group centre")


if __name__ == "__main__":
    main()
