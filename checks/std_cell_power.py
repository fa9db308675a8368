#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a sign-off run with the power check")
parser.add_argument("--max-mw", type=float, required=True)
args = parser.parse_args()

try:
    with open(args.report) as file:
        figures = json.load(file)["figures"]
    total = float(figures["power_mw"])
    macros = float(figures["macro_power_mw"])
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"std_cell_power: cannot read power_mw and macro_power_mw from {args.report}: {error!r}")
    sys.exit(1)

# STANDARD CELLS
# The macros' part rests on the SRAM model, so the cells' part is held to a target of its own.
cells = total - macros
print(f"std_cell_power_mw {cells:.3f}")
print(f"std_cell_power_max_mw {args.max_mw:.3f}")
if cells > args.max_mw:
    print(f"std_cell_power: {cells:.3f} mW is over the target of {args.max_mw:.3f} mW")
    sys.exit(1)
