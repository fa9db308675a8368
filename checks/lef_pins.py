#!/usr/bin/env python3
"""Compare the signal pins of two abstracts: name, direction, use, layer and shapes."""
import re
import sys


def pins(path):
    text = open(path).read()
    table = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                shapes.append((layer, tuple(float(v) for v in line.rstrip(" ;").split()[1:5])))
        table[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    return table


def size(path):
    match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(path).read())
    return tuple(float(v) for v in match.groups()) if match else None


if len(sys.argv) != 3:
    sys.exit("usage: lef_pins.py REFERENCE.lef CANDIDATE.lef")
reference, candidate = sys.argv[1:]
ours = pins(candidate)
theirs = pins(reference)
if not theirs:
    sys.exit(f"no signal pin read from {reference}")
faults = 0
if size(reference) != size(candidate):
    print(f"size {size(candidate)} differs from {size(reference)}")
    faults += 1
for name in sorted(set(theirs) | set(ours)):
    if name not in ours:
        print(f"pin {name} is missing")
        faults += 1
    elif name not in theirs:
        print(f"pin {name} is not in {reference}")
        faults += 1
    elif ours[name] != theirs[name]:
        print(f"pin {name} differs: {ours[name]} against {theirs[name]}")
        faults += 1
print(f"lef pins: {len(ours)} signal pins compared with {reference}, {faults} differences")
sys.exit(1 if faults else 0)
