#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source", help="design.json of the patched copy")
parser.add_argument("prefix", help="the copy's folder, relative to the project's root")
parser.add_argument("out")
parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS", help="a clock's period in the copy")
parser.add_argument("--sdc", action="append", default=[], help="the copy's mode constraints, in place of the source's")
args = parser.parse_args()

with open(args.source) as file:
    design = json.load(file)


def moved(path):
    return f"{args.prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

for setting in args.clock:
    port, period = setting.split("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if not clocks:
        parser.error(f"no clock on port {port}")
    clocks[0]["period_ns"] = float(period)
    clocks[0]["target_ns"] = float(period)
if args.sdc:
    design["flow"]["sdc"] = args.sdc

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
