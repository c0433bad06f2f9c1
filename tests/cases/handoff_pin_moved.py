#!/usr/bin/env python3
import re
import sys

# The abstract with one event pin two M4 tracks (0.096 um) further north, as a changed pin
# placement would leave it.
lef = open(sys.argv[1]).read()
pin = re.search(r"  PIN (evt_data\[0\])\n(?:.*\n)*?        RECT (\S+) (\S+) (\S+) (\S+) ;\n", lef)
if not pin:
    sys.exit(f"{sys.argv[1]} has no pin evt_data[0] with a RECT")
x1, y1, x2, y2 = (float(value) for value in pin.groups()[1:])
moved = f"        RECT {x1:.3f} {y1 + 0.096:.3f} {x2:.3f} {y2 + 0.096:.3f} ;\n"
start = pin.start(2) - len("        RECT ")
open(sys.argv[2], "w").write(lef[:start] + moved + lef[pin.end():])
print(f"moved {pin.group(1)} from y {y1:.3f} to {y1 + 0.096:.3f}")
