# ----------------------------------------------------------------------------
# now_points.py  Nets of the base that the NOW guard taps and cuts
# ----------------------------------------------------------------------------
"""Reads a routed netlist and writes the nets of the NOW write guard as a Tcl
script: the register outputs that the guard reads, the D-side nets of the
MOVER_BUSY sample and of the three request registers that announce a write
to NOW, the net that loads now and P, and the D-side nets of resp_error and
cmd_ready. Each net's function is checked by evaluating its cone.

    now_points.py NETLIST POINTS.tcl"""

import collections
import random
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


# ============================================================================
# Netlist
# ============================================================================
def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, driver, dict(loads)


if len(sys.argv) != 3:
    sys.exit(__doc__)
cells, driver, loads = read_netlist(sys.argv[1])


def fail(text):
    sys.exit(f"now_points: {text}")


def is_register(master):
    return master.startswith(("DFF", "SDF", "fakeram", "ICG"))


def register(pattern):
    found = [n for n in cells if re.fullmatch(pattern, n) and is_register(cells[n][0])]
    if len(found) != 1:
        fail(f"{len(found)} registers match {pattern}")
    return found[0]


def inverted_output(name):
    net = cells[name][1].get("QN")
    if not net:
        fail(f"{name} has no inverted output")
    return net


# ============================================================================
# Cone evaluation
# ============================================================================
def cell_value(master, pins, value):
    kind = master.split("_")[0]
    kind = re.sub(r"(x\d+|xp\d+)$", "", kind)
    ins = {p: value(n) for p, n in pins.items() if p not in OUTPUTS}
    if kind.startswith(("INV", "HB", "BUF")):
        out = ins["A"]
        return (1 - out) if kind.startswith("INV") else out
    match = re.fullmatch(r"X(N?)OR2", kind)
    if match:
        out = ins["A"] ^ ins["B"]
        return 1 - out if match.group(1) else out
    match = re.fullmatch(r"(N?)(AND|OR)(\d)", kind)
    if match:
        bits = [ins[p] for p in "ABCDE"[:int(match.group(3))]]
        out = int(all(bits)) if match.group(2) == "AND" else int(any(bits))
        return 1 - out if match.group(1) else out
    match = re.fullmatch(r"(AO|OA)(\d+)(I?)", kind)
    if match:
        groups = []
        for index, size in enumerate(match.group(2)):
            letter = "ABCD"[index]
            names = [letter] if int(size) == 1 and letter in ins else [f"{letter}{k + 1}" for k in range(int(size))]
            groups.append([ins[n] for n in names])
        if match.group(1) == "AO":
            out = int(any(all(g) for g in groups))
        else:
            out = int(all(any(g) for g in groups))
        return 1 - out if match.group(3) else out
    fail(f"no model of {master}")


def evaluate(net, assignment):
    """Value of net with the register outputs and ports in assignment"""
    memo = {}

    def value(n):
        if n in assignment:
            return assignment[n]
        if n in memo:
            return memo[n]
        if n not in driver:
            fail(f"net {n} is outside the assignment")
        name, _ = driver[n]
        master, pins = cells[name]
        if is_register(master):
            fail(f"register net {n} of {name} is outside the assignment")
        memo[n] = cell_value(master, pins, value)
        return memo[n]

    return value(net)


def check(net, inputs, reference, trials=4000):
    """inputs: {key: (net, inverted)}; reference: function of a dict of bits"""
    keys = list(inputs)
    for trial in range(trials):
        bits = {k: random.getrandbits(1) for k in keys}
        if trial < 2:
            bits = {k: trial for k in keys}
        assignment = {inputs[k][0]: (1 - b if inputs[k][1] else b) for k, b in bits.items()}
        if evaluate(net, assignment) != reference(bits):
            fail(f"net {net} differs from its function at {bits}")


def before_delay_cells(net):
    """The net ahead of any chain of hold delay cells that drives net: the
    same value a little earlier, from a stronger driver"""
    while net in driver and cells[driver[net][0]][0].startswith("HB"):
        net = cells[driver[net][0]][1]["A"]
    return net


random.seed(1)
points = {}

# ============================================================================
# Taps
# ============================================================================
taps = {"in_valid": r"u_ingress\.out_valid\$\S*"}
for stage in ("a_valid", "b_valid", "c_valid", "x_valid", "ins_busy", "ins_expire"):
    taps[stage] = rf"u_cmd\.{stage}\$\S*"
for level in range(4):
    taps[f"next_valid{level}"] = rf"u_bitmap\.next_valid\[{level}\]\$\S*"
for source in range(2):
    taps[f"hold_valid{source}"] = rf"u_arbiter\.hold_valid\[{source}\]\$\S*"
for bank in range(2):
    for bit in range(3):
        taps[f"count{bank}_{bit}"] = rf"u_arbiter\.lq_count\[{bank}\]\[{bit}\]\$\S*"
for queue in range(16):
    taps[f"valid{queue}"] = rf"u_expire\.wl_valid\[{queue}\]\$\S*"
for key, pattern in taps.items():
    name = register(pattern)
    points[key] = (inverted_output(name), -1, name)

# MOVER_BUSY sample: its D-side net is core_rst_n && mover_busy
status = register(r"u_regfile\.status\[0\]\$\S*")
mover = cells[status][1]["D"]
movers = {k: r for k, r in {
    "reset": r"u_core_reset\.u_sync\.q\$\S*",
    "w_list": r"u_walker\.list_valid\$\S*", "w_next": r"u_walker\.next_valid\$\S*",
    "w_flight": r"u_walker\.flight\$\S*", "w_det": r"u_walker\.det_data\$\S*",
    "c_flight": r"u_cascade\.flight\$\S*",
    **{f"c_list{k}": rf"u_cascade\.list_valid\[{k}\]\$\S*" for k in range(4)},
    **{f"c_s{k}": rf"u_cascade\.s{k}_valid\$\S*" for k in range(4)},
    **{f"fill{s}_{b}": rf"u_expire\.fill\[{s}\]\[{b}\]\$\S*" for s in range(3) for b in range(2)},
}.items()}
inputs = {k: (inverted_output(register(r)), True) for k, r in movers.items()}
check(mover, inputs, lambda v: int(v["reset"] and any(x for k, x in v.items() if k != "reset")))
points["mover_busy"] = (before_delay_cells(mover), +1, f"{status} D")

# ============================================================================
# Cut nets
# ============================================================================
sources = {
    "op_valid": register(r"u_regfile\.op_valid\$\S*"),
    "op_write": register(r"u_regfile\.op_write\$\S*"),
    "op_bad": register(r"u_regfile\.op_bad\$\S*"),
    "op_reset": register(r"u_regfile\.op_reset\$\S*"),
    "select": register(r"u_regfile\.op_select_low\[4\]\$\S*"),
    "reset": register(r"u_core_reset\.u_sync\.q\$\S*"),
}
source_nets = {inverted_output(n) for n in sources.values()}


def cone_registers(net):
    found = set()
    seen = set()
    stack = [net]
    while stack:
        n = stack.pop()
        if n in seen:
            continue
        seen.add(n)
        if n not in driver:
            found.add(n)
            continue
        name, out = driver[n]
        master, pins = cells[name]
        if is_register(master):
            found.add(n)
            continue
        stack.extend(v for p, v in pins.items() if p != out and v)
    return found


def reached_registers(net):
    found = set()
    seen = set()
    stack = [net]
    while stack:
        n = stack.pop()
        for name, pin in loads.get(n, []):
            master, pins = cells[name]
            if is_register(master):
                found.add(re.sub(r"\[\d+\]", "[]", name.split("$")[0]) + "." + pin)
            elif name not in seen:
                seen.add(name)
                stack.extend(v for p, v in pins.items() if p in OUTPUTS and v)
    return found


# The now_load net: made of the six sources alone, reaching now, P and the
# clock gates of their banks only, and the first such net from the sources
allowed = {"u_timebase.now[].D", "u_walker.position[].D", "clockgate.ENA"}
candidates = []
for net in driver:
    name, _ = driver[net]
    if is_register(cells[name][0]) or cone_registers(net) != source_nets:
        continue
    if not reached_registers(net) <= allowed:
        continue
    candidates.append(net)
roots = [n for n in candidates
         if not any(v in candidates for p, v in cells[driver[n][0]][1].items() if p not in OUTPUTS)]
if len(roots) != 1:
    fail(f"{len(roots)} root nets of now_load: {roots}")
load = roots[0]
inputs = {k: (inverted_output(r), True) for k, r in sources.items()}
write = lambda v: int(v["op_valid"] and v["op_write"] and not v["op_bad"] and not v["op_reset"]  # noqa: E731
                      and v["select"] and v["reset"])
check(load, inputs, lambda v: 1 - write(v), trials=64)
points["now_load_n"] = (load, -1, f"{driver[load][0]} {len(loads[load])} loads")

# ============================================================================
# Command port hold
# ============================================================================
# The D-side nets of op_valid, op_write and op_select_low[4]: their AND is
# high in the cycle before a write to NOW reaches the core.
axi = {
    "axi_reset": register(r"u_axi_reset\.u_sync\.q\$\S*"),
    "toggle": register(r"u_regfile\.u_axi\.req_toggle\$\S*"),
    "seen": register(r"u_regfile\.req_seen\$\S*"),
    "write": register(r"u_regfile\.u_axi\.req_write\$\S*"),
    "op_write": register(r"u_regfile\.op_write\$\S*"),
    "select": sources["select"],
    **{f"word{b}": register(rf"u_regfile\.u_axi\.req_word\[{b}\]\$\S*") for b in range(10)},
}
inputs = {k: (inverted_output(r), True) for k, r in axi.items()}
fresh = lambda v: v["toggle"] != v["seen"]  # noqa: E731
word = lambda v: sum(v[f"word{b}"] << b for b in range(10))  # noqa: E731
nexts = {
    "op_valid_next": (sources["op_valid"], lambda v: int(v["axi_reset"] and fresh(v))),
    "op_write_next": (sources["op_write"], lambda v: v["write"] if fresh(v) else v["op_write"]),
    "select_next": (sources["select"], lambda v: int(word(v) == 4) if fresh(v) else v["select"]),
}
for key, (name, function) in nexts.items():
    net = cells[name][1]["D"]
    check(net, inputs, function)
    points[key] = (before_delay_cells(net), +1, f"{name} D")

ready = register(r"u_ingress\.cmd_ready\$\S*")
points["cmd_ready"] = (cells[ready][1]["D"], +1, f"{ready} D")

response = register(r"u_regfile\.resp_error\$\S*")
points["resp_error"] = (cells[response][1]["D"], +1, f"{response} D")

# ============================================================================
# Points of the patch
# ============================================================================
# Patch ports that read a net of the base, and the cut nets with the pair of
# ports on either side of the cut. A cut moves every load of its net to the
# patch, so each D-side net must have its register alone as load, and the
# load net of now and P reaches nothing else (checked above).
for key in ("resp_error", "cmd_ready"):
    net = points[key][0]
    if len(loads.get(net, [])) != 1:
        fail(f"{key} D-side net {net} has {len(loads.get(net, []))} loads")

ports = {"in_valid_n": "in_valid", "mover_busy": "mover_busy", "op_valid_next": "op_valid_next",
         "op_write_next": "op_write_next", "select_next": "select_next"}
for index, stage in enumerate(("a_valid", "b_valid", "c_valid", "x_valid", "ins_busy", "ins_expire")):
    ports[f"command_n[{index}]"] = stage
for level in range(4):
    ports[f"next_valid_n[{level}]"] = f"next_valid{level}"
for source in range(2):
    ports[f"hold_valid_n[{source}]"] = f"hold_valid{source}"
for bank in range(2):
    for bit in range(3):
        ports[f"count{bank}_n[{bit}]"] = f"count{bank}_{bit}"
for queue in range(16):
    ports[f"valid_n[{queue}]"] = f"valid{queue}"
cuts = {"now_keep_out": ("now_keep_in", "now_load_n"), "resp_error_out": ("resp_error_in", "resp_error"),
        "cmd_ready_out": ("cmd_ready_in", "cmd_ready")}

with open(sys.argv[2], "w") as out:
    out.write(f"# generated by flow/g900m/now_points.py from {sys.argv[1]}\n")
    out.write("set now_taps {\n")
    for port, key in ports.items():
        out.write(f"    {{{port}}} {{{points[key][0]}}}\n")
    out.write("}\nset now_cuts {\n")
    for port, (in_port, key) in cuts.items():
        out.write(f"    {port} {{{in_port} {{{points[key][0]}}}}}\n")
    out.write("}\n")
for key, (net, polarity, origin) in points.items():
    drive = driver.get(net)
    master = cells[drive[0]][0] if drive else "port"
    print(f"now_points: {key:<13} {net:<12} {polarity:+d}  {master:<24} {origin}")
