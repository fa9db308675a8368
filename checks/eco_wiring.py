#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter


def net_wiring(path):
    """Each net's routing statements in a DEF, as written."""
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"{path}: no NETS section")
    wiring = {}
    for match in re.finditer(r"^    - (\S+) (.*?);\n(?=    - |\Z)", text[start.end():end.start()], re.M | re.S):
        routed = re.search(r"\+ ROUTED (.*)$", match.group(2), re.S)
        parts = re.split(r"\s*\bNEW\s+", routed.group(1)) if routed else []
        wiring[match.group(1)] = Counter(part.strip() for part in parts if part.strip())
    return wiring


parser = argparse.ArgumentParser()
parser.add_argument("start", help="the start layout's DEF")
parser.add_argument("final", help="the ECO's DEF")
parser.add_argument("taps", help="the stage's tap list: nets routed whole or left open may lose their wiring")
args = parser.parse_args()

start = net_wiring(args.start)
final = net_wiring(args.final)
may_lose = set()
for line in open(args.taps):
    kind, name = line.split()[:2]
    if kind in ("whole", "open"):
        may_lose.add(name)

# EXISTING NETS
# Every net of the start layout keeps every wire and via, but for those that the stage routes whole or leaves open.
faults = []
kept = 0
gained = 0
for name, statements in start.items():
    if name not in final:
        faults.append(f"net {name} is missing from the ECO's layout")
        continue
    lost = statements - final[name]
    if lost and name not in may_lose:
        faults.append(f"net {name} lost {sum(lost.values())} wire or via statements, such as: {next(iter(lost))}")
    elif not lost:
        kept += 1
    if final[name] - statements:
        gained += 1
new = [name for name in final if name not in start]

print(f"eco_nets_kept {kept}")
print(f"eco_nets_gained_wiring {gained}")
print(f"eco_nets_new {len(new)}")
print(f"eco_nets_routed_again {len(may_lose)}")
for fault in faults:
    print(fault)
sys.exit(1 if faults else 0)
