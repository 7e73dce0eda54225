# ----------------------------------------------------------------------------
# hold_nets.py  Routed DEF with every net but the changed ones held
# ----------------------------------------------------------------------------
"""Usage: hold_nets.py ROUTED.def CHANGED_NETS.txt TAP_LOADS.txt TOP_LAYER LEF... HELD.def

Writes a copy of a routed DEF in which every signal net that the change does
not route anew becomes a special net whose wires and vias are special
wiring, so that the router sees them as fixed shapes and cannot rip them up.
The changed nets without wiring stay regular nets, for the router to route.
A tapped net is held whole as well, and the branch to its new loads is a
net of its own: it joins the new load pins to a pin drawn on the tapped
net's wire nearest them, on a layer up to TOP_LAYER, which is left out of
the held wiring. Regular wires extend half their width past each end point,
special wires do not, so the end points are moved out by that much."""

import re
import sys

# ============================================================================
# Layer widths
# ============================================================================
def layer_widths(lef_paths, dbu):
    widths = {}
    for path in lef_paths:
        layer = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = int(round(float(words[1]) * dbu))
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return widths


def ndr_widths(text):
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if not section:
        return rules
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = block.split()[0]
        rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", block)}
    return rules


# ============================================================================
# Wiring
# ============================================================================
# A branch lands on the middle of a wire of at least SEGMENT_LEAST; the
# wire's ends stay held, PIN_GAP apart from the pin, so that no new wire
# passes where the old one stands.
SEGMENT_LEAST = 700
PIN_MARGIN = 220
PIN_GAP = 110

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def parse_path(tokens):
    """One routed path: layer, points and the via or patch at its end."""
    text = " ".join(tokens)
    return [match.group(0) for match in re.finditer(r"\([^)]*\)|RECT\s*\([^)]*\)|\S+", text)]


def special_path(layer, items, width, wires, rects):
    points = []
    last = None
    for item in items:
        if item.startswith("RECT"):
            dx1, dy1, dx2, dy2 = (int(value) for value in re.findall(r"-?\d+", item))
            x, y = last
            rects.append(f"      + RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
        elif item.startswith("("):
            match = POINT.match(item)
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            if match.group(3) is not None:
                raise SystemExit(f"hold_nets: extension values are not handled: {item}")
            last = (x, y)
            points.append(last)
        elif item in ("MASK", "TAPER", "VIRTUAL", "STYLE", "TAPERRULE"):
            raise SystemExit(f"hold_nets: {item} in regular wiring is not handled")
        else:
            x, y = last
            wires.append(f"{layer} 0 ( {x} {y} ) {item}")
    half = width // 2
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x1 == x2:
            low, high = sorted((y1, y2))
            wires.append(f"{layer} {width} ( {x1} {low - half} ) ( {x1} {high + half} )")
        elif y1 == y2:
            low, high = sorted((x1, x2))
            wires.append(f"{layer} {width} ( {low - half} {y1} ) ( {high + half} {y1} )")
        else:
            raise SystemExit(f"hold_nets: diagonal wire {(x1, y1)} {(x2, y2)}")


def above_top(block, top):
    """Whether a net has a wire or via above the top layer"""
    for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", block):
        if int(layer[1:]) > top:
            return True
    return any(int(low) >= top for low in re.findall(r"\bVIA(\d)\d\b", block))


def wire_segments(block, widths, rules, top):
    """Wires of a net on layers M2 to the top layer: (layer, x1, y1, x2, y2, width, path text)"""
    head, _, wiring = block.partition("+ ROUTED")
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    rule_widths = rules.get(rule.group(1), {}) if rule else {}
    found = []
    for path in re.split(r"\bNEW\b", wiring.rstrip().rstrip(";")):
        tokens = path.split()
        if not tokens or not re.fullmatch(r"M\d", tokens[0]):
            continue
        level = int(tokens[0][1:])
        if level < 2 or level > top or "TAPER" in tokens:
            continue
        points = POINT.findall(" ".join(tokens[1:]))
        if len(points) != 2 or re.search(r"[A-Za-z]", " ".join(tokens[1:]).replace("RECT", "")):
            continue
        (x1, y1, _), (x2, y2, _) = points
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        if abs(x2 - x1) + abs(y2 - y1) < SEGMENT_LEAST:
            continue
        found.append((tokens[0], x1, y1, x2, y2, rule_widths.get(tokens[0], widths[tokens[0]]), path.strip()))
    return found


def convert_net(block, widths, rules):
    """A regular net statement as a special one, or None if it has no wiring."""
    head, _, wiring = block.partition("+ ROUTED")
    if not wiring:
        return None
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    rule_widths = rules.get(rule.group(1), {}) if rule else {}
    head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
    wiring = wiring.rstrip().rstrip(";")
    wires, rects = [], []
    for path in re.split(r"\bNEW\b", wiring):
        tokens = path.split()
        if not tokens:
            continue
        layer = tokens[0]
        width = rule_widths.get(layer, widths[layer])
        # A tapered path of a net with its own rule has the layer's width.
        if tokens[1:2] == ["TAPER"]:
            width = widths[layer]
            tokens = tokens[1:]
        special_path(layer, parse_path(tokens[1:]), width, wires, rects)
    lines = []
    if wires:
        lines.append("      + ROUTED " + wires[0])
        lines += ["      NEW " + wire for wire in wires[1:]]
    lines += rects
    return head.rstrip() + "\n" + "\n".join(lines) + " ;"


# ============================================================================
# Main
# ============================================================================
def main():
    if len(sys.argv) < 7:
        raise SystemExit(__doc__)
    def_path, changed_path, loads_path, out_path = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[-1]
    top = int(re.sub(r"\D", "", sys.argv[4]))
    lef_paths = sys.argv[5:-1]
    text = open(def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = layer_widths(lef_paths, dbu)
    rules = ndr_widths(text)
    changed = {line.strip() for line in open(changed_path) if line.strip()}
    tap_loads = {}
    for line in open(loads_path):
        if line.split():
            net, inst, pin = line.split()
            tap_loads.setdefault(net, []).append((inst, pin))
    places = {name.replace("\\", ""): (int(x), int(y)) for name, x, y in
              re.findall(r"^    - (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M)}

    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    specials = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", text, re.S | re.M)
    blocks = re.split(r"(?m)^    - ", nets.group(2))[1:]

    kept, held, found, pins = [], [], set(), []
    for block in blocks:
        name = block.split()[0]
        statement = "    - " + block.rstrip()
        if name in tap_loads and not above_top(statement, top):
            found.add(name)
            kept.append(statement)
            continue
        if name in tap_loads:
            found.add(name)
            loads = tap_loads[name]
            for inst, pin in loads:
                pattern = r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)"
                if not re.search(pattern, statement.split("+", 1)[0]):
                    raise SystemExit(f"hold_nets: {inst}/{pin} is not on tapped net {name}")
                statement = re.sub(pattern, "", statement, count=1)
            # The tap lands on the net's wire nearest the new loads.
            x = sum(places[inst][0] for inst, _ in loads) / len(loads)
            y = sum(places[inst][1] for inst, _ in loads) / len(loads)
            segments = wire_segments(statement, widths, rules, top)
            if not segments:
                raise SystemExit(f"hold_nets: tapped net {name} has no wire on M2 to M{top}")

            def distance(segment):
                _, x1, y1, x2, y2, _, _ = segment
                dx = max(min(x1, x2) - x, 0, x - max(x1, x2))
                dy = max(min(y1, y2) - y, 0, y - max(y1, y2))
                return dx + dy - 0.1 * (abs(x2 - x1) + abs(y2 - y1))
            layer, x1, y1, x2, y2, width, path = min(segments, key=distance)
            # The wire itself becomes the branch's pin.
            for opener in ("NEW ", "+ ROUTED "):
                if opener + path in statement:
                    statement = statement.replace(opener + path, opener.strip(), 1)
                    break
            else:
                raise SystemExit(f"hold_nets: wire {path} of {name} not found")
            half = width // 2
            horizontal = y1 == y2
            start, end = sorted((x1, x2) if horizontal else (y1, y2))
            track = y1 if horizontal else x1
            pin_start, pin_end = start + PIN_MARGIN, end - PIN_MARGIN
            pieces = [(start, pin_start - PIN_GAP), (pin_end + PIN_GAP, end)]
            ends = " ".join(
                f"NEW {layer} ( {a} {track} ) ( {b} {track} )" if horizontal else f"NEW {layer} ( {track} {a} ) ( {track} {b} )"
                for a, b in pieces)
            statement = statement.rstrip().rstrip(";").rstrip() + "\n      " + ends + " ;"
            if horizontal:
                low_x, high_x, low_y, high_y = pin_start, pin_end, track - half, track + half
            else:
                low_x, high_x, low_y, high_y = track - half, track + half, pin_start, pin_end
            cx, cy = (low_x + high_x) // 2, (low_y + high_y) // 2
            tap = f"{name}__tap"
            pins.append(f"    - {tap} + NET {tap} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                        f"        + LAYER {layer} ( {low_x - cx} {low_y - cy} ) ( {high_x - cx} {high_y - cy} )\n"
                        f"        + FIXED ( {cx} {cy} ) N ;")
            kept.append(f"    - {tap} " + " ".join(f"( {inst} {pin} )" for inst, pin in loads) + f" ( PIN {tap} ) + USE SIGNAL ;")
            special = convert_net(statement, widths, rules)
            held.append(special)
            continue
        if name in changed:
            found.add(name)
            kept.append(statement)
            continue
        special = convert_net("    - " + block, widths, rules)
        if special is None:
            kept.append(statement)
        else:
            held.append(special)
    missing = changed - found
    if missing:
        raise SystemExit(f"hold_nets: {len(missing)} changed nets are not in the DEF, e.g. {sorted(missing)[:3]}")

    pin_section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS\n", text, re.S | re.M)
    special_count = int(specials.group(1)) + len(held)
    special_text = f"SPECIALNETS {special_count} ;\n{specials.group(2)}" + "\n".join(held) + "\nEND SPECIALNETS\n"
    net_text = f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n"
    pin_text = (f"PINS {int(pin_section.group(1)) + len(pins)} ;\n{pin_section.group(2)}"
                + "".join(pin + "\n" for pin in pins) + "END PINS\n")
    text = (text[:pin_section.start()] + pin_text + text[pin_section.end():specials.start()] + special_text
            + text[specials.end():nets.start()] + net_text + text[nets.end():])
    open(out_path, "w").write(text)
    print(f"hold_nets: {len(held)} nets held as special wiring, {len(kept)} regular nets left, "
          f"{len(found)} changed nets, {len(pins)} of them tapped by a branch of their own")


if __name__ == "__main__":
    main()
