#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source", help="design.json of the patched copy")
parser.add_argument("prefix", help="the copy's folder, relative to the project's root")
parser.add_argument("out")
args = parser.parse_args()

with open(args.source) as file:
    design = json.load(file)


def moved(path):
    return f"{args.prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
