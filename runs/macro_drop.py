#!/usr/bin/env python3
"""Worst static drop at each macro's supply pins and over all cells, from the sign-off run's IR voltage tables."""
import csv
import sys

folder, supply_mv = sys.argv[1], float(sys.argv[2])
for net in ("VDD", "VSS"):
    worst_macro = {}
    worst_all = (0.0, "")
    with open(f"{folder}/{net}.voltage.csv") as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = (supply_mv / 1000.0 - volts) if net == "VDD" else volts
            instance = row["Instance"]
            if drop > worst_all[0]:
                worst_all = (drop, instance)
            if instance.startswith("u_") and instance.endswith(".u_ram"):
                worst_macro[instance] = max(worst_macro.get(instance, 0.0), drop)
    if not worst_macro:
        sys.exit(f"no macro pin in {folder}/{net}.voltage.csv")
    print(f"{net}: worst {worst_all[0] * 1000:.2f} mV ({100 * worst_all[0] * 1000 / supply_mv:.2f}%) at {worst_all[1]}")
    for instance, drop in sorted(worst_macro.items(), key=lambda item: -item[1]):
        print(f"{net}: {instance} {drop * 1000:.2f} mV ({100 * drop * 1000 / supply_mv:.2f}%)")
