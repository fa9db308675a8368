import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# PORT LIST
header = re.match(r"\s*module\s+\S+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"{source}: no module header")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"{source}: no port {port}")
names.remove(port)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

# DECLARATION
# The port's drivers stay and feed a plain wire, which nothing reads.
text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){port}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{source}: no output declaration of {port}")

open(target, "w").write(text)
