#!/usr/bin/env python3
import sys

# Bad case for the IR maps: line 1000 of a voltage file loses its last three fields, as a file
# cut short by a crashed writer would.
source, target = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)
if len(lines) < 1000:
    sys.exit(f"{source} has fewer than 1000 lines")
lines[999] = ",".join(lines[999].split(",")[:3]) + "\n"
open(target, "w").writelines(lines)
