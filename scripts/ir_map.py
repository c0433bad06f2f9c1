#!/usr/bin/env python3
import argparse
import math
import re
import struct
import sys
import tomllib
import zlib

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
PANEL_WIDTH = 400
MARGIN = 16
SCALE = 2                           # text pixels per font pixel
COLOUR_LEVELS = 64

# PALETTE
WHITE, BLACK, GREY, LIGHT = 0, 1, 2, 3
FIRST_LEVEL = 8
RAMP = [(0.0, (24, 28, 96)), (0.25, (30, 100, 190)), (0.5, (40, 170, 160)),
        (0.7, (170, 210, 70)), (0.85, (245, 165, 40)), (1.0, (190, 25, 30))]

# FONT
# Five by seven cells with two rows below the baseline for descenders.
GLYPHS = {
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "####. ....# ....# .###. ....# ....# ####.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    " ": "..... ..... ..... ..... ..... ..... .....",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... ..... .##.. ..#.. .#...",
    "%": "##..# ##..# ...#. ..#.. .#... #..## #..##",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "-": "..... ..... ..... ##### ..... ..... .....",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    "/": "....# ....# ...#. ..#.. .#... #.... #....",
    "+": "..... ..#.. ..#.. ##### ..#.. ..#.. .....",
    "=": "..... ..... ##### ..... ##### ..... .....",
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "###.. #..#. #...# #...# #...# #..#. ###..",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# .#.#. .#.#. .#.#. ..#.. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #.#.#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .#### #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
}
GLYPH_ADVANCE = 6
GLYPH_HEIGHT = 9


def fail(message):
    sys.exit(f"ir_map: {message}")


# INPUTS
def read_die_and_macros(def_path, blocks):
    units = None
    die = None
    macros = []
    in_components = False
    statement = ""
    try:
        with open(def_path) as handle:
            for line in handle:
                if not in_components:
                    match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                    if match:
                        units = int(match.group(1))
                    if line.startswith("DIEAREA"):
                        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                        if len(points) >= 2:
                            die = points
                    if line.startswith("COMPONENTS"):
                        in_components = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if len(words) > 2 and words[0] == "-" and words[2] in blocks:
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                    if not match:
                        fail(f"{def_path}: macro {words[1]} is not placed")
                    macros.append((words[1].replace("\\", ""), words[2], int(match.group(1)),
                                   int(match.group(2)), match.group(3)))
    except OSError as error:
        fail(f"cannot read the layout: {error}")
    if units is None or die is None:
        fail(f"{def_path} has no UNITS or DIEAREA line")
    if not in_components:
        fail(f"{def_path} has no COMPONENTS section")
    xs = [x / units for x, _ in die]
    ys = [y / units for _, y in die]
    outline = (min(xs), min(ys), max(xs), max(ys))
    boxes = []
    for name, master, x, y, orientation in macros:
        width, height = blocks[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, x / units, y / units, x / units + width, y / units + height))
    return outline, boxes


def read_blocks(lef_paths):
    blocks = {}
    for path in lef_paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read a macro LEF: {error}")
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) and size:
                blocks[name] = (float(size.group(1)), float(size.group(2)))
    if not blocks:
        fail("no block macro with a size in " + " ".join(lef_paths))
    return blocks


def read_sources(path, net):
    try:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the feed points: {error}")
    points = settings.get("power", {}).get("sources", {}).get(net)
    if not points:
        fail(f"{path} gives no feed points for {net}")
    try:
        return [(float(point[1]), float(point[2])) for point in points]
    except (TypeError, ValueError, IndexError):
        fail(f"{path}: a feed point of {net} is not [layer, x, y]")


def read_voltages(path, net, supply, ground):
    nodes = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the voltages: {error}")
    with handle:
        header = handle.readline().rstrip("\n")
        if header != HEADER:
            fail(f"{path} line 1: not a voltage file header: {header!r}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6:
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number}: not understood: {line.strip()!r}")
            if fields[1] != net:
                fail(f"{path} line {number}: pin {fields[1]} where the map is of {net}")
            drop = volts if ground else supply - volts
            if drop < -0.001 * supply:
                fail(f"{path} line {number}: {volts} V lies beyond the rail, is the supply {supply} V right?")
            nodes.append((fields[0].replace("\\", ""), x, y, drop))
    if not nodes:
        fail(f"{path} holds no node")
    return nodes


# SCALE
def nice_top(worst):
    for exponent in range(-4, 4):
        for mantissa in (1, 2, 2.5, 5):
            step = mantissa * 10 ** exponent
            count = math.ceil(worst / step - 1e-9)
            if count <= 6:
                return step, max(count, 1) * step
    fail(f"worst drop {worst} V is out of range")


def colour(level):
    fraction = level / (COLOUR_LEVELS - 1)
    for (start, low), (end, high) in zip(RAMP, RAMP[1:]):
        if fraction <= end:
            weight = (fraction - start) / (end - start)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low, high))
    return RAMP[-1][1]


# DRAWING
class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray([WHITE]) * (width * height)

    def put(self, x, y, index):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y * self.width + x] = index

    def box(self, left, top, right, bottom, index):
        for y in range(max(top, 0), min(bottom, self.height)):
            start = y * self.width
            self.pixels[start + max(left, 0):start + min(right, self.width)] = \
                bytes([index]) * max(0, min(right, self.width) - max(left, 0))

    def frame(self, left, top, right, bottom, index):
        for x in range(left, right):
            self.put(x, top, index)
            self.put(x, bottom - 1, index)
        for y in range(top, bottom):
            self.put(left, y, index)
            self.put(right - 1, y, index)

    def text(self, x, y, words, index=BLACK):
        for character in words:
            glyph = GLYPHS.get(character)
            if glyph is None:
                fail(f"no glyph for {character!r} in {words!r}")
            for row, pattern in enumerate(glyph.split()):
                for column, mark in enumerate(pattern):
                    if mark == "#":
                        self.box(x + column * SCALE, y + row * SCALE,
                                 x + (column + 1) * SCALE, y + (row + 1) * SCALE, index)
            x += GLYPH_ADVANCE * SCALE

    def save(self, path, palette):
        rows = b"".join(b"\0" + bytes(self.pixels[y * self.width:(y + 1) * self.width])
                        for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        colours = b"".join(bytes(rgb) for rgb in palette)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)))
            handle.write(chunk(b"PLTE", colours))
            handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            handle.write(chunk(b"IEND", b""))


def text_width(words):
    return len(words) * GLYPH_ADVANCE * SCALE


def draw_panel(canvas, left, top, outline, nodes, macros, feeds, worst, top_volts):
    die_left, die_bottom, die_right, die_top = outline
    pixels_per_um = PANEL_WIDTH / (die_right - die_left)
    height = round((die_top - die_bottom) * pixels_per_um)

    def pixel(x, y):
        column = min(int((x - die_left) * pixels_per_um), PANEL_WIDTH - 1)
        row = min(int((die_top - y) * pixels_per_um), height - 1)
        return column, row

    # Each pixel shows the largest drop of the nodes inside it.
    drops = [None] * (PANEL_WIDTH * height)
    for _, x, y, drop in nodes:
        column, row = pixel(x, y)
        cell = row * PANEL_WIDTH + column
        if drops[cell] is None or drop > drops[cell]:
            drops[cell] = drop

    # The grid solver gives a macro one node, so its whole outline takes that node's drop.
    macro_drop = {name: drop for name, _, _, drop in nodes}
    macro_pixels = []
    for name, x1, y1, x2, y2 in macros:
        if name not in macro_drop:
            fail(f"no node for macro {name}")
        column1, row2 = pixel(x1, y1)
        column2, row1 = pixel(x2, y2)
        macro_pixels.append((column1, row1, column2 + 1, row2 + 1))
        for row in range(row1, row2 + 1):
            for column in range(column1, column2 + 1):
                drops[row * PANEL_WIDTH + column] = macro_drop[name]

    # Pixels in channels and halos without a node take the mean of their neighbours, a few
    # pixels deep, so that the rows of cells read as a surface.
    for _ in range(3):
        filled = drops[:]
        for row in range(height):
            for column in range(PANEL_WIDTH):
                if drops[row * PANEL_WIDTH + column] is not None:
                    continue
                around = [drops[r * PANEL_WIDTH + c]
                          for r, c in ((row - 1, column), (row + 1, column), (row, column - 1), (row, column + 1))
                          if 0 <= r < height and 0 <= c < PANEL_WIDTH and drops[r * PANEL_WIDTH + c] is not None]
                if around:
                    filled[row * PANEL_WIDTH + column] = sum(around) / len(around)
        drops = filled

    for row in range(height):
        for column in range(PANEL_WIDTH):
            drop = drops[row * PANEL_WIDTH + column]
            if drop is None:
                index = LIGHT
            else:
                level = round(min(max(drop / top_volts, 0.0), 1.0) * (COLOUR_LEVELS - 1))
                index = FIRST_LEVEL + level
            canvas.put(left + column, top + row, index)

    for column1, row1, column2, row2 in macro_pixels:
        canvas.frame(left + column1, top + row1, left + column2, top + row2, GREY)
    for x, y in feeds:
        column, row = pixel(x, y)
        canvas.put(left + column, top + row, WHITE)
        canvas.put(left + column, top + row + 1, WHITE)
    canvas.frame(left - 1, top - 1, left + PANEL_WIDTH + 1, top + height + 1, BLACK)

    # WORST POINT
    column, row = pixel(worst[1], worst[2])
    for radius, index in ((7, WHITE), (6, BLACK), (5, BLACK), (4, WHITE)):
        for step in range(96):
            angle = 2 * math.pi * step / 96
            canvas.put(left + column + round(radius * math.cos(angle)),
                       top + row + round(radius * math.sin(angle)), index)
    return height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="final layout DEF, for the die and macros")
    parser.add_argument("--lef", action="append", required=True, help="LEF of a macro master")
    parser.add_argument("--sources", required=True, help="feed points, as in the sign-off power sources")
    parser.add_argument("--supply", type=float, required=True, help="supply of the run in volts")
    parser.add_argument("--ground", action="append", default=[], help="ground net, held at 0 V")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("panels", nargs="+", metavar="NET=VOLTAGE_FILE")
    arguments = parser.parse_args()

    if arguments.supply <= 0:
        fail(f"supply {arguments.supply} V")
    ground = set(arguments.ground or ["VSS"])
    panels = []
    for panel in arguments.panels:
        net, separator, path = panel.partition("=")
        if not separator or not net or not path:
            fail(f"panel {panel!r} is not NET=VOLTAGE_FILE")
        panels.append((net, path))

    blocks = read_blocks(arguments.lef)
    outline, macros = read_die_and_macros(arguments.layout, blocks)
    if not macros:
        fail(f"{arguments.layout} places no macro of " + ", ".join(sorted(blocks)))

    die_left, die_bottom, die_right, die_top = outline
    results = []
    for net, path in panels:
        nodes = read_voltages(path, net, arguments.supply, net in ground)
        for name, x, y, _ in nodes:
            if not (die_left <= x <= die_right and die_bottom <= y <= die_top):
                fail(f"{path}: node of {name} at ({x}, {y}) lies outside the die")
        worst = max(nodes, key=lambda node: node[3])
        feeds = read_sources(arguments.sources, net)
        for x, y in feeds:
            if not (die_left <= x <= die_right and die_bottom <= y <= die_top):
                fail(f"{arguments.sources}: feed point of {net} at ({x}, {y}) lies outside the die")
        results.append((net, path, nodes, worst, feeds))

    step, top_volts = nice_top(max(worst[3] for _, _, _, worst, _ in results))
    panel_height = round((die_top - die_bottom) * PANEL_WIDTH / (die_right - die_left))
    line = GLYPH_HEIGHT * SCALE + 6
    width = len(results) * (PANEL_WIDTH + MARGIN) + MARGIN
    height = MARGIN + 2 * line + panel_height + line + 3 * line + MARGIN
    canvas = Canvas(width, height)
    canvas.text(MARGIN, MARGIN, arguments.title)

    # PANELS
    top = MARGIN + 2 * line
    for number, (net, path, nodes, worst, feeds) in enumerate(results):
        left = MARGIN + number * (PANEL_WIDTH + MARGIN)
        canvas.text(left, top - line, net)
        draw_panel(canvas, left, top, outline, nodes, macros, feeds, worst, top_volts)
        caption = f"worst {worst[3] * 1e3:.1f} mV, {100 * worst[3] / arguments.supply:.2f}%"
        canvas.text(left, top + panel_height + 6, caption)
        print(f"{net}: worst {worst[3] * 1e3:.2f} mV ({100 * worst[3] / arguments.supply:.2f}% of "
              f"{arguments.supply:g} V) at {worst[0]} ({worst[1]:.3f}, {worst[2]:.3f}), "
              f"{len(nodes)} nodes, {len(feeds)} feed points, from {path}")

    # LEGEND
    legend_top = top + panel_height + line + 8
    bar_left = MARGIN + text_width(f"% of {arguments.supply:.2f} V") + text_width("0.00") // 2 + MARGIN
    bar_width = min(width - bar_left - 2 * MARGIN - text_width("00.0"), 480)
    for column in range(bar_width):
        level = round(column / (bar_width - 1) * (COLOUR_LEVELS - 1))
        canvas.box(bar_left + column, legend_top, bar_left + column + 1, legend_top + line - 6, FIRST_LEVEL + level)
    canvas.frame(bar_left - 1, legend_top - 1, bar_left + bar_width + 1, legend_top + line - 5, BLACK)
    canvas.text(MARGIN, legend_top + line, "drop mV")
    canvas.text(MARGIN, legend_top + 2 * line, f"% of {arguments.supply:.2f} V")
    ticks = round(top_volts / step)
    for tick in range(ticks + 1):
        volts = tick * step
        x = bar_left + round(tick / ticks * (bar_width - 1))
        canvas.box(x, legend_top + line - 5, x + 1, legend_top + line, BLACK)
        for row, words in ((1, f"{volts * 1e3:g}"), (2, f"{100 * volts / arguments.supply:.2f}")):
            canvas.text(x - text_width(words) // 2, legend_top + row * line + 2, words)

    palette = [(255, 255, 255), (0, 0, 0), (110, 110, 110), (225, 225, 225)]
    palette += [(0, 0, 0)] * (FIRST_LEVEL - len(palette))
    palette += [colour(level) for level in range(COLOUR_LEVELS)]
    try:
        canvas.save(arguments.out, palette)
    except OSError as error:
        fail(f"cannot write the picture: {error}")
    print(f"{arguments.out}: {width} x {height} px, scale 0 to {top_volts * 1e3:g} mV")


if __name__ == "__main__":
    main()
