#!/usr/bin/env python3
import re
import sys

# Bad case for the M7 band check: the first routed signal net gets an M7 wire 2 um into the
# die, inside the first reserved band.
source, target = sys.argv[1:3]
text = open(source).read()
nets = text.index("\nNETS ")
routed = text.index("+ ROUTED", nets)
end = text.index(";", routed)
text = text[:end] + "\n      NEW M7 ( 2000 50000 ) ( * 52000 )\n" + text[end:]
open(target, "w").write(text)
