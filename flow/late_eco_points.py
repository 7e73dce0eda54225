#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# late_eco_points.py  Finds the nets that the late ECO taps and cuts
# ----------------------------------------------------------------------------
"""Reads the routed netlist of release 1.0 and writes, as a Tcl file, the
nets of the waiting-list age ECO: register outputs that it reads, the late
nets into the staging FIFOs and the due nets into the waiting lists, which it
cuts, and the clock nets of the registers beside which the new ones go. The
polarity of each cut net goes into a package for the patch's synthesis.

    late_eco_points.py NETLIST POINTS.tcl POLARITY.sv

Every point is found from register names of the RTL. A point that is not
found, or not found exactly once, stops the ECO."""

import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
QUEUES = 16


def fail(text):
    sys.exit(f"late_eco_points: {text}")


def load(path):
    text = open(path).read()
    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip()
                for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, driver, loads


def is_register(master):
    return master.startswith(("DFF", "SDF", "fakeram", "ICG"))


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def sense(master):
    """+1 or -1 for a unate cell, 0 for a binate one"""
    if master.startswith(("XOR", "XNOR", "MAJ", "FA", "HA")):
        return 0
    if master.startswith(("INV", "NAND", "NOR", "AOI", "OAI", "A2O1A1I", "O2A1O1I", "O2A1O1A1I")):
        return -1
    if master.startswith(("BUF", "HB", "AND", "OR", "AO", "OA", "A2O1A1O1I")):
        return 1
    return 0


cells, driver, loads = load(sys.argv[1])


def register(pattern):
    found = [name for name in cells if re.fullmatch(pattern, name) and is_register(cells[name][0])]
    if len(found) != 1:
        fail(f"{len(found)} registers match {pattern}")
    return found[0]


def output_net(name):
    """Net and polarity (+1 Q, -1 QN) of a register's output"""
    master, pins = cells[name]
    if pins.get("QN"):
        return pins["QN"], -1
    if pins.get("Q"):
        return pins["Q"], 1
    fail(f"{name} has no output net")


def fanin(net, depth=12):
    """Nets of the combinational cone of net, with their distance"""
    seen = {}
    frontier = [(net, 0)]
    while frontier:
        net, distance = frontier.pop()
        if net in seen and seen[net] <= distance:
            continue
        seen[net] = distance
        if net not in driver or distance >= depth:
            continue
        name, out = driver[net]
        master, pins = cells[name]
        if is_register(master):
            continue
        for pin, source in pins.items():
            if pin != out and source:
                frontier.append((source, distance + 1))
    return seen


def fanout_registers(net, depth=16):
    """Register pins that net reaches through logic"""
    reached = set()
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, distance = frontier.pop()
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if is_register(master):
                reached.add((name, pin))
                continue
            if name in seen or distance >= depth:
                continue
            seen.add(name)
            for out, sink in pins.items():
                if out in OUTPUTS and sink:
                    frontier.append((sink, distance + 1))
    return reached


def path_sense(net, target_pin, depth=8):
    """Product of cell senses from net to a register pin, or 0"""
    frontier = [(net, 1, 0)]
    while frontier:
        net, polarity, distance = frontier.pop()
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if (name, pin) == target_pin:
                return polarity
            if is_register(master) or distance >= depth or sense(master) == 0:
                continue
            for out, sink in pins.items():
                if out in OUTPUTS and sink:
                    frontier.append((sink, polarity * sense(master), distance + 1))
    return 0


def root(net):
    """First driver behind a chain of buffers and inverters, and the polarity
    of net against it"""
    polarity = 1
    while net in driver:
        name, out = driver[net]
        master, pins = cells[name]
        if is_buffer(master):
            net = pins["A"]
        elif master.startswith("INV"):
            net = pins["A"]
            polarity = -polarity
        else:
            return net, polarity
    fail(f"net {net} has no driver")


points = {}
lines = []

# ============================================================================
# Registers read by the ECO
# ============================================================================
taps = {
    "head_drain": r"u_expire\.entry\[0\]\[0\]\[37\]\$\S*",
    "flight": r"u_walker\.flight\$\S*",
    "phase": r"phase\$\S*",
    "flight_drain": r"u_walker\.flight_drain\$\S*",
}
for bit in range(32):
    taps[f"now{bit}"] = rf"u_timebase\.now\[{bit}\]\$\S*"
for source in range(3):
    for bit in range(2):
        taps[f"fill{source}_{bit}"] = rf"u_expire\.fill\[{source}\]\[{bit}\]\$\S*"
    for bit in range(23):
        taps[f"head_due{source}_{bit}"] = rf"u_expire\.entry\[{source}\]\[0\]\[{38 + 9 + bit}\]\$\S*"
for bit in range(4):
    taps[f"head_queue{bit}"] = rf"u_expire\.entry\[0\]\[0\]\[{71 + bit}\]\$\S*"
    taps[f"flight_queue{bit}"] = rf"u_walker\.flight_queue\[{bit}\]\$\S*"
for queue in range(QUEUES):
    taps[f"valid{queue}"] = rf"u_expire\.wl_valid\[{queue}\]\$\S*"

# The patch reads every register through its inverted output
for key, pattern in taps.items():
    name = register(pattern)
    net, polarity = output_net(name)
    if polarity != -1:
        fail(f"{name} has no inverted output")
    points[key] = (net, polarity, name)

# ============================================================================
# Late nets into the staging FIFOs
# ============================================================================
# Bits 51 to 44 of every FIFO entry; all 32 entries of a bit share one
# driver behind the buffers.
for bit in range(8):
    entries = [name for name in cells
               if re.fullmatch(rf"u_event_stage\.g_queue\[\d+\]\.g_entry\[\d\]\.word\[{44 + bit}\]\$\S*", name)]
    if len(entries) != 32:
        fail(f"late bit {bit}: {len(entries)} FIFO registers")
    roots = {root(cells[name][1]["D"]) for name in entries}
    if len(roots) != 1:
        fail(f"late bit {bit}: {len(roots)} drivers")
    net, polarity = roots.pop()
    reached = {name for name, pin in fanout_registers(net, depth=6)}
    if not reached >= set(entries):
        fail(f"late bit {bit}: {net} misses FIFO registers")
    points[f"late{bit}"] = (net, polarity, f"{len(entries)} FIFO registers")

# ============================================================================
# Due nets into the waiting lists
# ============================================================================
# The nearest net common to the twelve-bit head copies of all sixteen lists
# that carries the due bit of all three request queues is the deferral's
# due bit, which also feeds the link write of the joining node.
for bit in range(12):
    heads = [register(rf"u_expire\.wl_due\[{queue}\]\[{bit}\]\$\S*") for queue in range(QUEUES)]
    cones = [fanin(cells[name][1]["D"]) for name in heads]
    common = set(cones[0]).intersection(*cones[1:])
    sources = [output_net(register(rf"u_expire\.entry\[{source}\]\[0\]\[{38 + bit}\]\$\S*"))[0]
               for source in range(3)]
    candidates = []
    for net in common:
        cone = fanin(net)
        if all(source in cone for source in sources):
            candidates.append((max(cone_of[net] for cone_of in cones), net))
    if not candidates:
        fail(f"due bit {bit}: no common net")
    allowed = [rf"u_expire\.wl_due\[\d+\]\[{bit}\]\$\S*", r"u_arbiter\.(back|hold)_word0\[\d+\]\[\d+\]\$\S*"]
    chosen = []
    for distance, net in sorted(candidates):
        reached = {name for name, pin in fanout_registers(net)}
        if any(not any(re.fullmatch(p, name) for p in allowed) for name in reached):
            continue
        if reached >= set(heads) and any(name.startswith("u_arbiter.back_word0") for name in reached) \
                and any(name.startswith("u_arbiter.hold_word0") for name in reached):
            chosen.append((distance, net, reached))
    if not chosen:
        fail(f"due bit {bit}: no net reaches the head copies and the link write alone")
    distance, net, reached = chosen[0]
    if len([c for c in chosen if c[0] == distance]) != 1:
        fail(f"due bit {bit}: several nets at distance {distance}")
    polarity = {path_sense(net, (name, "D")) for name in heads}
    if polarity not in ({1}, {-1}):
        fail(f"due bit {bit}: polarity {polarity}")
    points[f"due{bit}"] = (net, polarity.pop(), f"{len(reached)} registers at depth {distance}")

# ============================================================================
# Clock nets
# ============================================================================
# The age registers of a queue take the clock net of that queue's list
# valid register, and the step register that of queue 0.
for queue in range(QUEUES):
    name = points[f"valid{queue}"][2]
    points[f"clock{queue}"] = (cells[name][1]["CLK"], 1, name)

# Polarity of the cut nets, for the patch's synthesis
late_true = "".join("1" if points[f"late{bit}"][1] > 0 else "0" for bit in reversed(range(8)))
due_true = "".join("1" if points[f"due{bit}"][1] > 0 else "0" for bit in reversed(range(12)))
with open(sys.argv[3], "w") as out:
    out.write("// generated by flow/late_eco_points.py from " + sys.argv[1] + "\n")
    out.write("package tw_late_polarity_pkg;\n")
    out.write(f"  localparam logic [7:0]  LATE_TRUE = 8'b{late_true};\n")
    out.write(f"  localparam logic [11:0] DUE_TRUE  = 12'b{due_true};\n")
    out.write("endpackage\n")

with open(sys.argv[2], "w") as out:
    out.write("# generated by flow/late_eco_points.py from " + sys.argv[1] + "\n")
    out.write("# key {net polarity origin}\n")
    out.write("set late_eco_points {\n")
    for key, (net, polarity, origin) in points.items():
        out.write(f"    {key:<14} {{{{{net}}} {polarity:+d} {{{origin}}}}}\n")
    out.write("}\n")
for key, (net, polarity, origin) in points.items():
    print(f"late_eco_points: {key:<14} {net:<28} {polarity:+d}  {origin}")
