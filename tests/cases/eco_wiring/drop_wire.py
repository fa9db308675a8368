#!/usr/bin/env python3
# Writes a copy of a DEF in which one NEW statement of the named net is removed, for the wiring check's failing case.
import re
import sys

source, net, out = sys.argv[1:4]
text = open(source).read()
block = re.search(r"^    - " + re.escape(net) + r" .*?;\n", text, re.M | re.S)
if not block:
    sys.exit(f"no net {net} in {source}")
spoiled, count = re.subn(r"\n\s+NEW [^\n]*", "", block.group(0), count=1)
if count != 1:
    sys.exit(f"net {net} has no NEW statement to remove")
open(out, "w").write(text[:block.start()] + spoiled + text[block.end():])
print(f"removed one wire statement of {net}")
