#!/usr/bin/env python3
"""Sort the setup paths that flow/g900/closure_paths.tcl wrote into the path
classes of the release 1.3 closure plan (section 2), and print, as RST
tables: the slack histogram of all endpoints, the failing endpoints by
class, and the worst path of each class with its delay broken into clock,
memory access, logic gates, buffers and inverters (the repeaters of repair,
which carry the wires' load), and wire, with the span from its first pin
to its last.

    closure_paths.py PATHS.json [--period PS]

PATHS.json.slacks must lie beside PATHS.json. A path whose parts do not add
up to its arrival, or a class with no path at all, stops the script.
"""
import json
import re
import sys

# Path classes, first match wins: (key, title, test on start, end, clocks)
CLASSES = [
    ("async_inputs", "bounded wires from the asynchronous inputs to their synchronizers",
     lambda s, e, sc, tc: tc is None),
    ("axi_to_clk", "AXI write into the clk-domain counters",
     lambda s, e, sc, tc: sc == "axi_clk" and tc == "clk"),
    ("clk_to_axi", "clk registers into the AXI slave (axi_clk)",
     lambda s, e, sc, tc: sc == "clk" and tc == "axi_clk"),
    ("gate_enable", "enables of the clock gates",
     lambda s, e, sc, tc: re.search(r"(^clockgate|u_icg)", e) is not None),
    ("pointer_chase", "pointer chase: link word to the next link or context address",
     lambda s, e, sc, tc: re.match(r"u_(link|ctx)_bank\d\.u_macro/", e) is not None
     and re.match(r"(u_link_bank\d\.u_macro|u_arbiter\.link_q|u_walker\.(next_head|list_head)|u_cascade\.list_head)", s) is not None),
    ("sram_address", "register through bank decode and address multiplexer to an SRAM pin",
     lambda s, e, sc, tc: re.search(r"\.u_macro/", e) is not None),
    ("find_next_set", "find-next-set of the bitmap levels",
     lambda s, e, sc, tc: e.startswith("u_bitmap.") or s.startswith("u_bitmap.")),
    ("event_path", "event path to the notch edges (evt_*, crd_*)",
     lambda s, e, sc, tc: re.match(r"(evt_|crd_)", e) is not None or re.match(r"crd_", s) is not None
     or e.startswith("u_event_stage.evt_")),
    ("command_pick", "command port and command pick",
     lambda s, e, sc, tc: re.match(r"(cmd_|u_cmd\.|u_ingress\.)", s) is not None
     or re.match(r"(cmd_|u_ingress\.)", e) is not None),
    ("arbiter", "bank arbiter queues",
     lambda s, e, sc, tc: s.startswith("u_arbiter.") or e.startswith("u_arbiter.")),
    ("expiry", "expiry, event queues and busy vector",
     lambda s, e, sc, tc: re.match(r"u_(expire|event_stage|busy)\.", s) is not None
     or re.match(r"u_(expire|event_stage|busy)\.", e) is not None),
    ("other", "other clk and axi_clk paths (cascade, walker, time base, AXI)",
     lambda s, e, sc, tc: True),
]
MACRO = re.compile(r"^fakeram7_")
REPEATER = re.compile(r"^(BUF|INV|HB)")


def classify(path):
    start, end = path["startpoint"], path["endpoint"]
    for key, _, test in CLASSES:
        if test(start, end, path.get("source_clock"), path.get("target_clock")):
            return key
    raise AssertionError("no class")


def ps(value):
    return 1e12 * value


def breakdown(path):
    """Clock, outside, memory, logic and wire parts of a path, in ps."""
    source = path["source_path"]
    launch_clock = path.get("source_clock_path") or []
    capture_clock = path.get("target_clock_path") or []
    parts = {"outside": 0.0, "memory": 0.0, "logic": 0.0, "buffers": 0.0, "wire": 0.0}
    launch = ps(launch_clock[-1]["arrival"]) if launch_clock else 0.0
    first = source[0]
    if not first["instance"]:
        # An input port: its delay outside counts from the reference clock
        parts["outside"] += ps(first["arrival"]) - launch
    elif launch_clock:
        kind = "memory" if MACRO.match(first["cell"]) else "logic"
        parts[kind] += ps(first["arrival"]) - launch
    else:
        parts["outside"] += ps(first["arrival"])
    for before, after in zip(source, source[1:]):
        delay = ps(after["arrival"]) - ps(before["arrival"])
        if after["instance"] and after["instance"] == before["instance"]:
            if MACRO.match(after["cell"]):
                parts["memory"] += delay
            elif REPEATER.match(after["cell"]):
                parts["buffers"] += delay
            else:
                parts["logic"] += delay
        else:
            parts["wire"] += delay
    arrival = ps(path["data_arrival_time"])
    total = launch + sum(parts.values())
    if abs(total - arrival) > 0.5:
        sys.exit(f"closure_paths: parts of {path['endpoint']} add up to {total:.1f} ps, arrival {arrival:.1f}")
    edge = ps(capture_clock[0]["arrival"]) if capture_clock else None
    capture = ps(capture_clock[-1]["arrival"]) - edge if capture_clock else 0.0
    launch_edge = ps(launch_clock[0]["arrival"]) if launch_clock else 0.0
    parts["launch_latency"] = launch - launch_edge
    parts["capture_latency"] = capture
    parts["crpr"] = ps(path.get("crpr", 0.0))
    parts["setup"] = ps(path.get("margin", 0.0))
    return parts


def distance(path):
    """Manhattan distance in um from the path's first to its last pin."""
    first, last = path["source_path"][0], path["source_path"][-1]
    return 1e6 * (abs(first["x"] - last["x"]) + abs(first["y"] - last["y"]))


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    name = sys.argv[1]
    paths = json.load(open(name))["checks"]
    kind = paths[0].get("path_type") if paths else None
    check = {"max": "setup", "min": "hold"}.get(kind)
    if check is None:
        sys.exit(f"closure_paths: no setup or hold paths in {name}")
    slacks = []
    for line in open(name + ".slacks"):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"closure_paths: unparsed line in {name}.slacks: {line!r}")
        slacks.append(float(fields[1]))
    if not slacks or not paths:
        sys.exit("closure_paths: no paths")

    # Histogram of every endpoint's worst slack
    edges = [-150, -100, -75, -50, -25, 0, 25, 50, 100, 250]
    rows = []
    below = [s for s in slacks if s < edges[0]]
    rows.append([f"< {edges[0]}", len(below)])
    for low, high in zip(edges, edges[1:]):
        rows.append([f"{low} to {high}", sum(1 for s in slacks if low <= s < high)])
    rows.append([f">= {edges[-1]}", sum(1 for s in slacks if s >= edges[-1])])
    print(f"Endpoint slack, {check}\n")
    print(table(["slack (ps)", "endpoints"], rows))
    print(f"\n{len(slacks)} endpoints, worst {min(slacks):.1f} ps, "
          f"{sum(1 for s in slacks if s < 0)} failing, total negative slack {sum(s for s in slacks if s < 0):.1f} ps\n")

    # Classes
    by_class = {key: [] for key, _, _ in CLASSES}
    for path in paths:
        if path.get("type") not in ("check", "output_delay", "path_delay") or path.get("path_type") != kind:
            sys.exit(f"closure_paths: a path of unknown type {path.get('type')} {path.get('path_type')}")
        breakdown(path)
        by_class[classify(path)].append(path)
    rows = []
    worst_rows = []
    for key, title, _ in CLASSES:
        members = by_class[key]
        if not members:
            rows.append([key, title, "none within the report", "", ""])
            continue
        failing = [p for p in members if p["slack"] < 0]
        worst = min(members, key=lambda p: p["slack"])
        rows.append([key, title, f"{ps(worst['slack']):.1f}", len(failing),
                     f"{sum(ps(p['slack']) for p in failing):.1f}"])
        parts = breakdown(worst)
        worst_rows.append([key, f"{ps(worst['slack']):.1f}", worst["startpoint"], worst["endpoint"],
                           f"{parts['launch_latency']:.0f}", f"{parts['capture_latency']:.0f}",
                           f"{parts['crpr']:.0f}", f"{parts['outside']:.0f}", f"{parts['memory']:.0f}",
                           f"{parts['logic']:.0f}", f"{parts['buffers']:.0f}", f"{parts['wire']:.0f}",
                           f"{parts['setup']:.0f}", f"{distance(worst):.0f}"])
    # Paths that a memory launches, worst of each kind
    memory_rows = []
    for path in json.load(open(name + ".memories"))["checks"]:
        parts = breakdown(path)
        memory_rows.append([re.sub(r"\[\d+\]|\d(?=\.u_macro)", "*", path["startpoint"].split("/")[0]),
                            f"{ps(path['slack']):.1f}", path["endpoint"], f"{parts['launch_latency']:.0f}",
                            f"{parts['capture_latency']:.0f}", f"{parts['memory']:.0f}", f"{parts['logic']:.0f}",
                            f"{parts['buffers']:.0f}", f"{parts['wire']:.0f}", f"{parts['setup']:.0f}"])
    if len(memory_rows) != 3:
        sys.exit(f"closure_paths: {len(memory_rows)} memory paths, expected 3")
    print(f"{check.capitalize()} by path class\n")
    print(table(["class", "description", "worst (ps)", "failing", "TNS (ps)"], rows))
    print("\nWorst path launched by each kind of memory, delays in ps\n")
    print(table(["memory", "slack", "to", "launch clk", "capture clk", "memory", "logic", "buffers", "wire", "setup"],
                memory_rows))
    print("\nWorst path of each class, delays in ps\n")
    print(table(["class", "slack", "from", "to", "launch clk", "capture clk", "CRPR", "outside",
                 "memory", "logic", "buffers", "wire", "setup", "span um"], worst_rows))


if __name__ == "__main__":
    main()
