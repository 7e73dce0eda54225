#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_compare.py  Compares two abstracts of the block
# ----------------------------------------------------------------------------
"""lef_compare.py REFERENCE.lef CANDIDATE.lef

Prints a PASS or FAIL line for the outline, the notch and obstructions, the
signal pins and the supply straps, and exits 1 on any FAIL."""

import re
import sys


def parse(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL lef {path}: no MACRO")
    body = macro.group(2)
    view = {
        "outline": re.findall(r"^\s*(SIZE|ORIGIN|FOREIGN|CLASS|SYMMETRY)\s+([^;]*);", body, re.M),
        "pins": {},
        "straps": {},
        "notch": [],
    }
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]):
                shapes.append((layer, " ".join(words).rstrip(" ;")))
        attributes = tuple(re.findall(r"^\s*(DIRECTION|USE)\s+(\S+)", pin, re.M))
        kind = "straps" if ("USE", "POWER") in attributes or ("USE", "GROUND") in attributes else "pins"
        view[kind][name] = (attributes, sorted(shapes))
    obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.M | re.S)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words:
                view["notch"].append((layer, " ".join(words).rstrip(" ;")))
        view["notch"].sort()
    return view


reference = parse(sys.argv[1])
candidate = parse(sys.argv[2])
status = 0
for item in ("outline", "notch", "pins", "straps"):
    if reference[item] == candidate[item]:
        count = len(reference[item])
        print(f"PASS {item}: equal ({count} entries)")
        continue
    status = 1
    if isinstance(reference[item], dict):
        names = sorted(set(reference[item]) ^ set(candidate[item]))
        names += sorted(name for name in set(reference[item]) & set(candidate[item])
                        if reference[item][name] != candidate[item][name])
        print(f"FAIL {item}: {len(names)} differ, first {names[:4]}")
    else:
        print(f"FAIL {item}: {len(set(reference[item]) ^ set(candidate[item]))} entries differ")
sys.exit(status)
