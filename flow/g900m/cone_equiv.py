# ----------------------------------------------------------------------------
# cone_equiv.py  Next-state cones of named registers in two netlists
# ----------------------------------------------------------------------------
"""Usage: cone_equiv.py GOLD.v GATE.v OUT_DIR LIBERTY_LIST REGISTER...

Cuts the next-state cone of each named register (its D net) out of both
netlists, stopping at register outputs, memory outputs, ports and tie cells,
and writes each as a module whose inputs are named after the cut points,
the register or memory instance and its pin, so that the two modules share
inputs. A cut point that one netlist has and the other lacks is an error.
The modules and, for each pair, a script for the open synthesis tool that
builds their miter and proves with its SAT solver that no input tells them
apart are written to OUT_DIR (cone_N.ys), with LIBERTY_LIST, a file of
Liberty paths, giving the cells' functions."""

import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
REGISTER = re.compile(r"^(DFF|SDF|ICG)")
MEMORY = re.compile(r"^fakeram")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^]]*\]\s*)?(\S+?)\s*;", text, re.M))
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if net and (pin in OUTPUTS or MEMORY.match(master) and pin.startswith("rd_out")):
                driver[net] = (name, pin)
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+);", text, re.M))
    return cells, driver, ports, aliases


def sanitize(text):
    return "c_" + re.sub(r"[^A-Za-z0-9_]", "_", text)


def cone(netlist, register):
    """Cells of the cone, the cut points by net, and the D net"""
    cells, driver, ports, aliases = netlist
    if register not in cells:
        raise SystemExit(f"cone_equiv: no register {register}")
    top = cells[register][1]["D"]
    inside = []
    cuts = {}
    seen = set()
    stack = [top]
    while stack:
        net = stack.pop()
        net = aliases.get(net, net)
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            continue
        if net not in driver:
            base = re.sub(r"\[\d+\]$", "", net)
            if net in ports or base in ports:
                cuts[net] = "port:" + net
                continue
            raise SystemExit(f"cone_equiv: net {net} in the cone of {register} has no driver")
        name, pin = driver[net]
        master, pins = cells[name]
        if REGISTER.match(master) or MEMORY.match(master):
            cuts[net] = f"{name}:{pin}"
            continue
        inside.append(name)
        stack.extend(value for key, value in pins.items() if key not in OUTPUTS and value)
    return inside, cuts, top


def module(netlist, register, module_name, inputs):
    cells, _, _, aliases = netlist
    inside, cuts, top = cone(netlist, register)
    names = {}
    lines = [f"module {module_name} ({', '.join(sanitize(point) for point in inputs)}, next_state);"]
    for point in inputs:
        lines.append(f"  input {sanitize(point)};")
    lines.append("  output next_state;")
    for net, point in cuts.items():
        names[net] = sanitize(point)
    for name in inside:
        for pin, net in cells[name][1].items():
            net = aliases.get(net, net)
            if net not in names and net not in ("1'b0", "1'b1"):
                names[net] = "n_" + re.sub(r"[^A-Za-z0-9_]", "_", net)
                lines.append(f"  wire {names[net]};")
    for index, name in enumerate(inside):
        master, pins = cells[name]
        connections = ", ".join(f".{pin}({names.get(aliases.get(net, net), net)})" for pin, net in pins.items() if net)
        lines.append(f"  {master} u{index} ({connections});")
    lines.append(f"  assign next_state = {names.get(top, top)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", set(cuts.values()), len(inside)


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    gold_path, gate_path, out_dir, lib_list = sys.argv[1:5]
    registers = sys.argv[5:]
    libraries = [line.strip() for line in open(lib_list) if line.strip()]
    gold = read_netlist(gold_path)
    gate = read_netlist(gate_path)
    script = []
    for index, register in enumerate(registers):
        _, gold_cuts, _ = cone(gold, register)
        _, gate_cuts, _ = cone(gate, register)
        gold_points = {value for value in gold_cuts.values()}
        gate_points = {value for value in gate_cuts.values()}
        if gold_points != gate_points:
            only = sorted(gold_points ^ gate_points)
            raise SystemExit(f"cone_equiv: the cones of {register} have other inputs, e.g. {only[:4]}")
        inputs = sorted(gold_points)
        gold_text, _, gold_cells = module(gold, register, f"gold_{index}", inputs)
        gate_text, _, gate_cells = module(gate, register, f"gate_{index}", inputs)
        open(f"{out_dir}/gold_{index}.v", "w").write(gold_text)
        open(f"{out_dir}/gate_{index}.v", "w").write(gate_text)
        script.append(f"{index} {register} {len(inputs)} {gold_cells} {gate_cells}")
        with open(f"{out_dir}/cone_{index}.ys", "w") as ys:
            ys.write("# generated by flow/g900m/cone_equiv.py\n")
            for library in libraries:
                ys.write(f"read_liberty -ignore_miss_func {library}\n")
            ys.write(f"read_verilog {out_dir}/gold_{index}.v {out_dir}/gate_{index}.v\n")
            ys.write("hierarchy -check\nflatten\nopt_clean\n")
            ys.write(f"miter -equiv -flatten -ignore_gold_x gold_{index} gate_{index} miter_{index}\n")
            ys.write(f"hierarchy -top miter_{index}\n")
            ys.write(f"sat -verify -prove trigger 0 miter_{index}\n")
        print(f"cone_equiv: {register}: {len(inputs)} inputs, {gold_cells} cells in {gold_path}, {gate_cells} in {gate_path}")
    open(f"{out_dir}/cones.txt", "w").write("\n".join(script) + "\n")


if __name__ == "__main__":
    main()
