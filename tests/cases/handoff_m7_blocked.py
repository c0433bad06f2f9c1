#!/usr/bin/env python3
import re
import sys

# The abstract with M7 blocked over the whole block, as a plain abstract writer leaves it.
lef = open(sys.argv[1]).read()
size = re.search(r"SIZE (\S+) BY (\S+) ;", lef)
obstruction = re.search(r"(    LAYER M7 ;\n)((?:      RECT .*\n)+)", lef)
if not (size and obstruction):
    sys.exit(f"{sys.argv[1]} has no SIZE or no M7 obstruction")
whole = f"      RECT 0.000 0.000 {size.group(1)} {size.group(2)} ;\n"
open(sys.argv[2], "w").write(lef[:obstruction.start(2)] + whole + lef[obstruction.end(2):])
