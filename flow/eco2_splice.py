#!/usr/bin/env python3
import argparse
import re
import sys


def sections(text):
    """The DEF split around its NETS section: head, net blocks by name, tail."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit("no NETS section")
    blocks = {}
    order = []
    for match in re.finditer(r"^    - (\S+) .*?;\n(?=    - |\Z)", text[start.end():end.start()], re.M | re.S):
        blocks[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return text[:start.end()], blocks, order, text[end.start():]


def vias(text):
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS\n", text, re.M | re.S)
    return match.group(1) if match else ""


def segment(statement):
    """A plain wire statement as (layer, x0, y0, x1, y1) with x0 <= x1 and y0 <= y1, or None for vias and patches."""
    match = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", statement.strip())
    if not match:
        return None
    layer, x0, y0, x1, y1 = match.groups()
    x0, y0 = int(x0), int(y0)
    x1 = x0 if x1 == "*" else int(x1)
    y1 = y0 if y1 == "*" else int(y1)
    return layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def uncovered(new, olds):
    """The parts of a new wire that no old wire of the same layer and track covers, as statements."""
    layer, x0, y0, x1, y1 = new
    along = 0 if y0 == y1 else 1
    start, end = (x0, x1) if along == 0 else (y0, y1)
    track = y0 if along == 0 else x0
    pieces = [(start, end)]
    for old_layer, ox0, oy0, ox1, oy1 in olds:
        if old_layer != layer or (oy0 == oy1) != (along == 0) or (oy0 if along == 0 else ox0) != track:
            continue
        old_start, old_end = (ox0, ox1) if along == 0 else (oy0, oy1)
        cut = []
        for a, b in pieces:
            if old_end < a or old_start > b:
                cut.append((a, b))
                continue
            if a < old_start:
                cut.append((a, old_start))
            if old_end < b:
                cut.append((old_end, b))
        pieces = cut
    if along == 0:
        return [f"{layer} ( {a} {track} ) ( {b} * )" for a, b in pieces]
    return [f"{layer} ( {track} {a} ) ( * {b} )" for a, b in pieces]


def statements(wiring):
    return [part.strip() for part in re.split(r"\s*\bNEW\s+", wiring) if part.strip()]


def routing(block):
    """The routing statements of a net block, from + ROUTED to the closing semicolon."""
    match = re.search(r"\+ ROUTED (.*?)\s*;\n$", block, re.S)
    return match.group(1) if match else None


parser = argparse.ArgumentParser()
parser.add_argument("patched")
parser.add_argument("scratch")
parser.add_argument("taps")
parser.add_argument("out", help="the new wiring, a net line and its statements, for the final step")
args = parser.parse_args()

patched_text = open(args.patched).read()
scratch_text = open(args.scratch).read()
if vias(patched_text) != vias(scratch_text):
    sys.exit("the router made vias that the patched DEF does not define")

_, blocks, _, _ = sections(patched_text)
_, scratch_blocks, _, _ = sections(scratch_text)

nets = 0
dropped = 0
with open(args.out, "w") as out:
    for line in open(args.taps):
        kind, name = line.split()[:2]
        if kind == "open":
            continue
        if kind not in ("tap", "new", "whole"):
            sys.exit(f"unknown line in the tap list: {line.strip()}")
        if name not in blocks or name not in scratch_blocks:
            sys.exit(f"net {name} is missing from a DEF")
        new_wiring = routing(scratch_blocks[name])
        if new_wiring is None:
            sys.exit(f"the router left {name} unrouted")
        old_wiring = routing(blocks[name])

        # A tapped net keeps every wire and via that it had. New pieces that the router laid along the old wire,
        # where it ends on it, are dropped or cut: the old wire is there.
        if kind == "tap":
            if old_wiring is None:
                sys.exit(f"tapped net {name} has no wiring to keep")
            olds = [wire for wire in map(segment, statements(old_wiring)) if wire]
            added = []
            for part in statements(new_wiring):
                wire = segment(part)
                if wire is None:
                    added.append(part)
                    continue
                pieces = uncovered(wire, olds)
                if pieces != [part]:
                    dropped += 1
                added.extend(pieces)
        else:
            if old_wiring is not None:
                sys.exit(f"net {name} still has wiring")
            added = statements(new_wiring)
        length = sum(wire[3] - wire[1] + wire[4] - wire[2] for wire in map(segment, added) if wire)
        print(f"new wire of {name}: {length / 1000:.3f} um")
        out.write(f"net {name} {kind}\n")
        out.write("".join(f"  {part}\n" for part in added))
        nets += 1
print(f"new wiring of {nets} nets in {args.out}, {dropped} pieces along old wires dropped or cut")
