# ----------------------------------------------------------------------------
# splice_routes.py  Changed nets' new wiring into the patched DEF
# ----------------------------------------------------------------------------
"""Usage: splice_routes.py PATCHED.def ROUTED.def CHANGED_NETS.txt TAP_LOADS.txt OUT.def

Takes the wiring of each changed net from the DEF that the router wrote
around the held nets, and puts it into the patched DEF. A changed net that
had no wiring there is taken whole. A tapped net keeps all its wiring and
gains that of its branch, the net NAME__tap of the routed DEF, which ends on
one of its wires; one without wiring above the change's layers was left to
the router with its wiring, and is taken from the routed DEF. Every other
line of the patched DEF is copied unchanged."""

import collections
import re
import sys


def net_blocks(text):
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    blocks = re.split(r"(?m)^    - ", section.group(2))[1:]
    return section, {block.split()[0]: "    - " + block.rstrip() for block in blocks}


def paths_of(statement):
    """Each path of a net's wiring with its points made absolute"""
    _, _, wiring = statement.partition("+ ROUTED")
    paths = []
    for path in re.split(r"\bNEW\b", wiring.rstrip().rstrip(";")):
        words = re.findall(r"\([^)]*\)|\S+", path)
        last = None
        out = []
        for word in words:
            if word.startswith("(") and not out[-1:] == ["RECT"]:
                x, y = word.strip("() ").split()[:2]
                x = last[0] if x == "*" else x
                y = last[1] if y == "*" else y
                last = (x, y)
                out.append(f"( {x} {y} )")
            else:
                out.append(word)
        if out:
            paths.append(" ".join(out))
    return collections.Counter(paths)


def pins_of(statement):
    head = statement.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    patched_path, routed_path, changed_path, loads_path, out_path = sys.argv[1:]
    tapped = {line.split()[0] for line in open(loads_path) if line.split()}
    patched = open(patched_path).read()
    _, routed_nets = net_blocks(open(routed_path).read())
    section, patched_nets = net_blocks(patched)
    changed = [line.strip() for line in open(changed_path) if line.strip()]

    replaced = {}
    branched = 0
    kept = 0
    for name in changed:
        if name not in patched_nets or (name not in routed_nets and f"{name}__tap" not in routed_nets):
            raise SystemExit(f"splice_routes: net {name} missing from the patched or the routed DEF")
        old = patched_nets[name]
        if name in tapped and f"{name}__tap" in routed_nets:
            branch = routed_nets[f"{name}__tap"]
            _, _, wiring = branch.partition("+ ROUTED")
            if not wiring.strip():
                raise SystemExit(f"splice_routes: the branch of tapped net {name} was not routed")
            if "+ ROUTED" not in old:
                raise SystemExit(f"splice_routes: tapped net {name} has no wiring in the patched DEF")
            new = old.rstrip().rstrip(";").rstrip() + "\n      NEW " + wiring.strip().rstrip(";").strip() + " ;"
            branched += 1
            replaced[name] = new
            continue
        new = routed_nets[name]
        if name in tapped:
            # A tapped net that the router took whole, wiring and all, since
            # none of it lies above the change's layers
            if "+ ROUTED" not in new:
                raise SystemExit(f"splice_routes: tapped net {name} lost its wiring")
            kept += 1
        elif "+ ROUTED" in old:
            raise SystemExit(f"splice_routes: net {name} still has wiring in the patched DEF")
        if pins_of(old) != pins_of(new):
            raise SystemExit(f"splice_routes: net {name} joins other pins in the routed DEF")
        pins = pins_of(new)
        if len(pins) > 1 and "+ ROUTED" not in new:
            raise SystemExit(f"splice_routes: net {name} of {len(pins)} pins was not routed")
        replaced[name] = new

    lines = []
    for name, statement in patched_nets.items():
        lines.append(replaced.get(name, statement))
    body = f"NETS {len(patched_nets)} ;\n" + "\n".join(lines) + "\nEND NETS\n"
    open(out_path, "w").write(patched[:section.start()] + body + patched[section.end():])
    print(f"splice_routes: {len(replaced)} nets spliced; of the tapped nets, {kept} routed by the router with their "
          f"wiring and {branched} held with a branch of their own")


if __name__ == "__main__":
    main()
