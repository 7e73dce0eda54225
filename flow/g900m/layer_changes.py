# ----------------------------------------------------------------------------
# layer_changes.py  Wire and via changes by layer between two DEFs
# ----------------------------------------------------------------------------
"""Usage: layer_changes.py BEFORE.def AFTER.def [NETS.txt]

Compares the regular wiring of every net, or of the nets listed, and gives
for each metal layer the wire length removed and added, after collinear
pieces are merged, and for each via the cuts removed and added. A split of
one wire into two pieces is no change. A net of AFTER alone is a new net; a
net of BEFORE that AFTER lacks is an error (exit status 1)."""

import collections
import re
import sys


def net_wiring(path, names=None):
    text = open(path).read()
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = {}
    for block in re.split(r"(?m)^    - ", section.group(2))[1:]:
        name = block.split()[0]
        if names is not None and name not in names:
            continue
        nets[name] = shapes(block)
    return nets, units


def shapes(block):
    """Wires as {(layer, axis, track): [(low, high)]}, vias and patches"""
    wires = collections.defaultdict(list)
    vias = collections.Counter()
    patches = collections.Counter()
    _, _, wiring = block.partition("+ ROUTED")
    for path in re.split(r"\bNEW\b", wiring.rstrip().rstrip(";")):
        words = re.findall(r"RECT\s*\([^)]*\)|\([^)]*\)|\S+", path)
        if not words:
            continue
        layer = words[0]
        last = None
        points = []
        for word in words[1:]:
            if word.startswith("RECT"):
                patches[(layer, last, word)] += 1
            elif word.startswith("("):
                x, y = word.strip("() ").split()[:2]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
            elif word not in ("TAPER",):
                vias[(word, last)] += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2:
                wires[(layer, "x", x1)].append(tuple(sorted((y1, y2))))
            else:
                wires[(layer, "y", y1)].append(tuple(sorted((x1, x2))))
    return wires, vias, patches


def merged(intervals):
    out = []
    for low, high in sorted(intervals):
        if out and low <= out[-1][1]:
            out[-1] = (out[-1][0], max(out[-1][1], high))
        else:
            out.append((low, high))
    return out


def length(intervals):
    return sum(high - low for low, high in intervals)


def difference(first, second):
    """Length of the merged intervals of first that second does not cover"""
    total = 0
    second = merged(second)
    for low, high in merged(first):
        covered = 0
        for other_low, other_high in second:
            covered += max(0, min(high, other_high) - max(low, other_low))
        total += high - low - covered
    return total


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    names = None
    if len(sys.argv) == 4:
        names = {line.strip() for line in open(sys.argv[3]) if line.strip()}
    before, units = net_wiring(sys.argv[1], names)
    after, _ = net_wiring(sys.argv[2], names)
    missing = set(before) - set(after) if names is None else set()
    new = set(after) - set(before)
    if missing:
        print(f"layer_changes: {len(missing)} nets of the start are gone, e.g. {sorted(missing)[:3]}")
    print(f"layer_changes: {len(new)} new nets")
    removed = collections.Counter()
    added = collections.Counter()
    via_removed = collections.Counter()
    via_added = collections.Counter()
    changed_nets = collections.defaultdict(set)
    empty = (collections.defaultdict(list), collections.Counter(), collections.Counter())
    for name in set(before) | set(after):
        old_wires, old_vias, _ = before.get(name, empty)
        new_wires, new_vias, _ = after.get(name, empty)
        for key in set(old_wires) | set(new_wires):
            layer = key[0]
            gone = difference(old_wires.get(key, []), new_wires.get(key, []))
            came = difference(new_wires.get(key, []), old_wires.get(key, []))
            removed[layer] += gone
            added[layer] += came
            if gone or came:
                changed_nets[layer].add(name)
        for via, count in (old_vias - new_vias).items():
            via_removed[via[0]] += count
            changed_nets[via[0]].add(name)
        for via, count in (new_vias - old_vias).items():
            via_added[via[0]] += count
            changed_nets[via[0]].add(name)

    print(f"{'Layer':<24} {'removed um':>11} {'added um':>10} {'nets':>6}")
    for layer in sorted(set(removed) | set(added), key=lambda name: (len(name), name)):
        if removed[layer] or added[layer]:
            print(f"{layer:<24} {removed[layer] / units:>11.1f} {added[layer] / units:>10.1f} {len(changed_nets[layer]):>6}")
    print(f"{'Via':<24} {'removed':>11} {'added':>10} {'nets':>6}")
    for via in sorted(set(via_removed) | set(via_added)):
        print(f"{via:<24} {via_removed[via]:>11} {via_added[via]:>10} {len(changed_nets[via]):>6}")
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
