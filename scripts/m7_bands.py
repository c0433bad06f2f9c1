#!/usr/bin/env python3
import re
import sys

BAND_TRACKS = 64
BAND_PITCH_TRACKS = 192
HALF_WIDTH = 16                     # half of the narrowest M7 wire, 32 nm, in database units at 1000 a micron

# The routed DEF's signal nets, one wire at a time: no M7 wire, via landing or patch of ours may
# touch a reserved band. Supply wires are held to the bands by the floorplan check.
path = sys.argv[1]
text = open(path).read()

units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
tracks = re.search(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not (units and tracks and die and nets):
    sys.exit(f"FAIL m7_signal_bands: {path} lacks its units, M7 tracks, die area or NETS section")
scale = int(units.group(1)) / 1000
half_width = HALF_WIDTH * scale
start, count, step = (int(value) for value in tracks.groups())
die_left, die_right = int(die.group(1)), int(die.group(3))

bands = []
for first in range(0, count, BAND_PITCH_TRACKS):
    last = min(first + BAND_TRACKS - 1, count - 1)
    bands.append((max(die_left, start + first * step - step / 2), min(die_right, start + last * step + step / 2)))


def in_band(left, right):
    return any(left < band_right and right > band_left for band_left, band_right in bands)


intrusions = []
shapes = 0
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
for net in nets.group(1).split(";"):
    name = net.split()[1] if len(net.split()) > 1 else "?"
    for piece in re.split(r"\+ ROUTED|\bNEW\b", net)[1:]:
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        points = []
        x = y = None
        for match in point.finditer(piece):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        if not points:
            continue
        tail = piece[piece.rfind(")") + 1:].split()
        if layer == "M7":
            if tail[:1] == ["RECT"]:
                offsets = [int(value) for value in re.findall(r"-?\d+", piece[piece.rfind("RECT"):])[:4]]
                left, right = points[0][0] + offsets[0], points[0][0] + offsets[2]
            else:
                xs = [p[0] for p in points]
                left, right = min(xs) - half_width, max(xs) + half_width
            shapes += 1
            if in_band(left, right):
                intrusions.append(f"{name} M7 {left / 1000 / scale:.3f} to {right / 1000 / scale:.3f} um")
        elif layer == "M6" and tail and re.match(r"VIA67", tail[0]):
            shapes += 1
            x_last = points[-1][0]
            if in_band(x_last - half_width, x_last + half_width):
                intrusions.append(f"{name} via to M7 at x {x_last / 1000 / scale:.3f} um")

for line in intrusions[:10]:
    print(f"INFO {line}")
print(f"{'FAIL' if intrusions else 'PASS'} m7_signal_bands {len(intrusions)} of {shapes} signal shapes on M7 "
      f"inside the {len(bands)} reserved bands of {path.split('/')[-1]}")
sys.exit(1 if intrusions else 0)
