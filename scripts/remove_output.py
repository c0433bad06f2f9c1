#!/usr/bin/env python3
import re
import sys

# A flat netlist loses one output port: its name leaves the port list and declarations, and the
# pins that drove it are left on a dangling wire of the same width.
port, source, target = sys.argv[1:4]
text = open(source).read()
declaration = re.search(rf"^\s*output\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;\s*$", text, re.M)
if declaration is None:
    sys.exit(f"no output declaration of {port} in {source}")
width = declaration.group(1) or ""
text = text[:declaration.start()] + f"\n wire {width}{port}_removed;" + text[declaration.end():]
text, listed = re.subn(rf"(\(\s*|,\s*){re.escape(port)}\s*(,|\))", lambda m: m.group(1) if m.group(2) == "," else m.group(2),
                       text, count=1)
if listed != 1:
    sys.exit(f"{port} not found in the port list of {source}")
text, pins = re.subn(rf"\.(\w+)\(\s*{re.escape(port)}(\s*\[\d+\])?\s*\)", rf".\1({port}_removed\2)", text)
if re.search(rf"\b{re.escape(port)}\b(?!_removed)", text):
    sys.exit(f"{port} still named in {target} after the edit")
open(target, "w").write(text)
print(f"removed output {port}: {pins} driver pins moved to {port}_removed")
