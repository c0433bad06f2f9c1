#!/usr/bin/env python3
import re
import sys

# Two faulty copies of a routed ECO DEF: one touched net loses its last via to a cell pin, and the
# first other routed net has one wire moved by a track.
source, touched_file, open_path, moved_path = sys.argv[1:5]
text = open(source).read()
touched = {line.strip().replace("\\", "") for line in open(touched_file) if line.strip()}
nets_start = text.index("\nNETS ")
opened = moved = None
for match in re.finditer(r"\n    - (\S+) (.*?);(?=\n)", text[nets_start:], re.S):
    start, end = nets_start + match.start(), nets_start + match.end()
    name = match.group(1).replace("\\", "")
    entry = text[start:end]
    if "+ ROUTED" not in entry:
        continue
    if opened is None and name in touched and "VIA12" in entry:
        lines = entry.split("\n")
        last = max(index for index, line in enumerate(lines) if "VIA12" in line)
        if lines[last].rstrip().endswith(";"):
            lines[last - 1] += " ;"
        del lines[last]
        opened = (start, end, "\n".join(lines), name)
    if moved is None and name not in touched:
        point = re.search(r"\+ ROUTED \S+ \( (\d+) ", entry)
        shifted = entry[:point.start(1)] + str(int(point.group(1)) + 36) + entry[point.end(1):]
        moved = (start, end, shifted, name)
    if opened and moved:
        break
if not (opened and moved):
    sys.exit("no touched net with a via to a pin, or no other routed net")
for path, (start, end, entry, name) in ((open_path, opened), (moved_path, moved)):
    open(path, "w").write(text[:start] + entry + text[end:])
    print(f"{path.split('/')[-1]}: net {name}")
