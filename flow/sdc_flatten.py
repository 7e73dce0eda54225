#!/usr/bin/env python3
"""Print an SDC file with each of its relative 'source' lines replaced by
the file that it names, so that the result reads alone from any folder.

Only the form that the grades' constraints use is resolved:
    source [file join [file dirname [info script]] PART ...]
Other source lines (absolute paths) are kept as they stand. A relative
source line of any other form stops the script, so that no file is left
out silently.
"""
import os
import re
import sys

RELATIVE = re.compile(r'^\s*source\s+\[file\s+join\s+\[file\s+dirname\s+\[info\s+script\]\]\s+([^\]]+)\]\s*$')


def flatten(path, depth=0):
    if depth > 8:
        sys.exit(f"sdc_flatten: sources nested too deep at {path}")
    lines = []
    with open(path) as handle:
        for line in handle:
            match = RELATIVE.match(line)
            if match:
                target = os.path.join(os.path.dirname(path), *match.group(1).split())
                lines.append(f"# from {os.path.normpath(target)}\n")
                lines.extend(flatten(os.path.normpath(target), depth + 1))
                continue
            if re.match(r'^\s*source\s', line) and not re.match(r'^\s*source\s+/', line):
                sys.exit(f"sdc_flatten: {path}: relative source line of an unknown form: {line.strip()}")
            lines.append(line)
    return lines


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit("usage: sdc_flatten.py FILE.sdc")
    sys.stdout.write(''.join(flatten(sys.argv[1])))
