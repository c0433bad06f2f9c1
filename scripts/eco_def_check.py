#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import defaultdict

# DEF SECTIONS
SECTION_NAMES = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


class CheckError(Exception):
    pass


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS line")
    design = {"path": path, "units": int(units.group(1))}
    for name in SECTION_NAMES:
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        if not match:
            if name == "VIAS":
                design[name] = ""
                continue
            raise CheckError(f"{path} has no {name} section")
        design[name] = match.group(1)
    return design


def entries(section):
    # Every entry starts with a dash at the start of a line and ends with a semicolon.
    for match in re.finditer(r"^\s*- (.*?);\s*$", section, re.S | re.M):
        yield match.group(1)


def plain_name(name):
    return name.replace("\\", "")


# CELLS
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def components(design):
    cells = {}
    for entry in entries(design["COMPONENTS"]):
        words = entry.split()
        placement = PLACEMENT.search(entry)
        if len(words) < 2:
            raise CheckError(f"unparsed component in {design['path']}: {entry[:80]}")
        cells[words[0]] = (words[1], placement.groups() if placement else ("UNPLACED",))
    return cells


def keyed_entries(section):
    return {entry.split()[0]: " ".join(entry.split()) for entry in entries(section)}


def check_cells(base, eco):
    failures = []
    base_cells = components(base)
    eco_cells = components(eco)
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    resized = []
    moved = []
    for name in sorted(set(base_cells) & set(eco_cells)):
        (base_master, base_place), (eco_master, eco_place) = base_cells[name], eco_cells[name]
        if base_master != eco_master:
            resized.append(f"{name} {base_master} to {eco_master}")
        if base_place != eco_place:
            moved.append(f"{name} {' '.join(base_place)} to {' '.join(eco_place)}")
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for line in names[:10]:
            print(f"INFO cell {kind}: {line}")
        if names:
            failures.append(f"{len(names)} cells {kind}")
    base_pins = keyed_entries(base["PINS"])
    eco_pins = keyed_entries(eco["PINS"])
    changed_pins = sorted(name for name in set(base_pins) | set(eco_pins) if base_pins.get(name) != eco_pins.get(name))
    for name in changed_pins[:10]:
        print(f"INFO pin changed: {name}")
    if changed_pins:
        failures.append(f"{len(changed_pins)} block pins changed")
    if " ".join(base["SPECIALNETS"].split()) != " ".join(eco["SPECIALNETS"].split()):
        failures.append("the supply wiring (SPECIALNETS) changed")
    summary = f"{len(eco_cells)} cells of {eco['path'].split('/')[-1]} against {len(base_cells)} of the base"
    return failures, summary


# TECHNOLOGY AND CELL PINS
def read_lefs(paths, units):
    widths = {}
    layer_types = {}
    vias = {}
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        block = block_name = None
        pin = None
        for line in lines:
            words = line.split("#")[0].split()
            if not words:
                continue
            key = words[0]
            if block is None:
                if key in ("MACRO", "VIA", "PROPERTYDEFINITIONS") or (key == "LAYER" and len(words) == 2):
                    block, block_name = key, words[1] if len(words) > 1 else key
                    if key == "MACRO":
                        macros[block_name] = {"size": None, "pins": defaultdict(list)}
                    elif key == "VIA":
                        vias[block_name] = []
                    pin = None
                continue
            if key == "END" and len(words) == 2 and words[1] == block_name:
                block = block_name = None
            elif block == "LAYER" and key == "TYPE":
                layer_types[block_name] = words[1]
            elif block == "LAYER" and key == "WIDTH" and block_name not in widths:
                widths[block_name] = round(float(words[1]) * units)
            elif block == "VIA" and key == "LAYER":
                shape_layer = words[1]
            elif block == "VIA" and key == "RECT":
                vias[block_name].append((shape_layer, *(round(float(value) * units) for value in words[1:5])))
            elif block == "MACRO" and key == "SIZE":
                macros[block_name]["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif block == "MACRO" and key == "PIN":
                pin = words[1]
            elif block == "MACRO" and key == "OBS":
                pin = None
            elif block == "MACRO" and pin and key == "LAYER":
                shape_layer = words[1]
            elif block == "MACRO" and pin and key == "RECT":
                macros[block_name]["pins"][pin].append(
                    (shape_layer, *(round(float(value) * units) for value in words[1:5])))
            elif block == "MACRO" and pin and key == "POLYGON":
                raise CheckError(f"polygon pins are not read ({path}, pin {pin})")
    widths = {layer: width for layer, width in widths.items() if layer_types.get(layer) == "ROUTING"}
    return widths, layer_types, vias, macros


def def_vias(design, vias):
    for entry in entries(design["VIAS"]):
        words = entry.replace("(", " ").replace(")", " ").split()
        name = words[0]
        rects = []
        if "VIARULE" in words:
            values = dict()
            index = 1
            while index < len(words):
                if words[index] == "+":
                    values[words[index + 1]] = []
                    key = words[index + 1]
                    index += 2
                    continue
                values[key].append(words[index])
                index += 1
            if set(values) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}:
                raise CheckError(f"via {name}: unread keywords {sorted(set(values))}")
            cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
            bottom, cut, top = values["LAYERS"]
            space_x, space_y = (int(value) for value in values["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
            rows, columns = (int(value) for value in values["ROWCOL"])
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            left, low = -width // 2, -height // 2
            rects.append((bottom, left - bottom_x, low - bottom_y, left + width + bottom_x, low + height + bottom_y))
            rects.append((top, left - top_x, low - top_y, left + width + top_x, low + height + top_y))
            for row in range(rows):
                for column in range(columns):
                    x = left + column * (cut_x + space_x)
                    y = low + row * (cut_y + space_y)
                    rects.append((cut, x, y, x + cut_x, y + cut_y))
        else:
            for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                layer, *values = match.groups()
                rects.append((layer, *(int(value) for value in values)))
            if not rects:
                raise CheckError(f"via {name}: no shapes read")
        vias[name] = rects


def orient_point(x, y, orient, width=0, height=0):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    raise CheckError(f"orientation {orient} is not read")


def orient_rect(rect, orient, width=0, height=0):
    layer, x1, y1, x2, y2 = rect
    ax, ay = orient_point(x1, y1, orient, width, height)
    bx, by = orient_point(x2, y2, orient, width, height)
    return layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# ROUTING
TOKEN = re.compile(r"\(|\)|[^\s()]+")


# A NETS entry as its pins, its wires with their centre-line length, and its vias.
def net_routing(entry, widths, vias):
    head = entry.split("+", 1)[0]
    name = head.split()[0]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    wires = []
    via_shapes = []
    routed = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry)[1:]
    for part in routed:
        part = re.split(r"\+ (?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]", part)[0]
        for statement in re.split(r"\bNEW\b", part):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            layer = tokens[0]
            index = 1
            point = None
            point_ext = None
            while index < len(tokens):
                token = tokens[index]
                if token == "TAPER":
                    index += 1
                elif token in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif token == "VIRTUAL":
                    # No wire leads to a virtual point.
                    index += 1
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    point = (int(values[0]) if values[0] != "*" else point[0],
                             int(values[1]) if values[1] != "*" else point[1])
                    point_ext = None
                    index = close + 1
                elif token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) not in (2, 3):
                        raise CheckError(f"net {name}: unread point {values}")
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    ext = int(values[2]) if len(values) == 3 else None
                    if point is not None:
                        if layer not in widths:
                            raise CheckError(f"net {name}: no width for layer {layer}")
                        half = widths[layer] // 2
                        start_ext = half if point_ext is None else point_ext
                        end_ext = half if ext is None else ext
                        if point[0] == x:
                            (low, low_ext), (high, high_ext) = sorted([(point[1], start_ext), (y, end_ext)])
                            rect = (layer, x - half, low - low_ext, x + half, high + high_ext)
                        elif point[1] == y:
                            (low, low_ext), (high, high_ext) = sorted([(point[0], start_ext), (x, end_ext)])
                            rect = (layer, low - low_ext, y - half, high + high_ext, y + half)
                        else:
                            raise CheckError(f"net {name}: diagonal wire on {layer}")
                        wires.append((rect, abs(x - point[0]) + abs(y - point[1])))
                    point = (x, y)
                    point_ext = ext
                    index = close + 1
                elif token == "RECT":
                    close = tokens.index(")", index)
                    values = [int(value) for value in tokens[index + 2:close]]
                    if len(values) != 4 or point is None:
                        raise CheckError(f"net {name}: unread patch")
                    wires.append(((layer, point[0] + values[0], point[1] + values[1],
                                   point[0] + values[2], point[1] + values[3]), 0))
                    index = close + 1
                elif token in vias:
                    if point is None:
                        raise CheckError(f"net {name}: via {token} without a point")
                    shapes = [(via_layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
                              for via_layer, x1, y1, x2, y2 in vias[token]]
                    via_shapes.append((token, point, shapes))
                    metals = [shape[0] for shape in shapes if shape[0] in widths]
                    others = [metal for metal in metals if metal != layer]
                    if others:
                        layer = others[0]
                    index += 1
                    if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        if tokens[index] != "N":
                            raise CheckError(f"net {name}: rotated via {token}")
                        index += 1
                else:
                    raise CheckError(f"net {name}: unread word {token}")
    return name, pins, wires, via_shapes


def cut_layer(shapes, layer_types):
    for layer, *_ in shapes:
        if layer_types.get(layer) == "CUT":
            return layer
    raise CheckError(f"via without a cut layer: {shapes}")


def touching(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


# Wires, vias and pin shapes of one net grouped into pieces joined by metal.
def connectivity(name, pins, wires, via_shapes, terminals):
    nodes = [[rect] for rect, _ in wires] + [shapes for _, _, shapes in via_shapes]
    terminal_start = len(nodes)
    for pin in pins:
        if pin not in terminals or not terminals[pin]:
            raise CheckError(f"net {name}: no shapes for pin {' '.join(pin)}")
        nodes.append(terminals[pin])
    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if root(first) == root(second):
                continue
            if any(touching(a, b) for a in nodes[first] for b in nodes[second]):
                parent[root(second)] = root(first)
    pieces = {root(index) for index in range(len(nodes))}
    pin_pieces = {root(index) for index in range(terminal_start, len(nodes))}
    return len(pin_pieces), len(pieces) - len(pin_pieces)


def terminal_shapes(design, names):
    cells = {}
    for entry in entries(design["COMPONENTS"]):
        words = entry.split()
        if words[0] in names:
            placement = PLACEMENT.search(entry)
            if not placement:
                raise CheckError(f"cell {words[0]} is not placed")
            cells[words[0]] = (words[1], int(placement.group(2)), int(placement.group(3)), placement.group(4))
    block_pins = {}
    for entry in entries(design["PINS"]):
        words = entry.split()
        if words[0] not in names:
            continue
        placement = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        rects = [(layer, *(int(value) for value in values)) for layer, *values in
                 re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        if not placement or not rects:
            raise CheckError(f"block pin {words[0]} has no placed shape")
        x, y, orient = int(placement.group(1)), int(placement.group(2)), placement.group(3)
        block_pins[words[0]] = [(layer, x1 + x, y1 + y, x2 + x, y2 + y)
                                for layer, x1, y1, x2, y2 in (orient_rect(rect, orient) for rect in rects)]
    return cells, block_pins


def pin_rects(pin, cells, block_pins, macros):
    owner, terminal = pin
    if owner == "PIN":
        return block_pins.get(terminal, [])
    if owner not in cells:
        raise CheckError(f"pin {owner} {terminal}: no such cell")
    master, x, y, orient = cells[owner]
    if master not in macros or macros[master]["size"] is None:
        raise CheckError(f"no LEF macro {master}")
    width, height = macros[master]["size"]
    placed = []
    for rect in macros[master]["pins"].get(terminal, []):
        layer, x1, y1, x2, y2 = orient_rect(rect, orient, width, height)
        placed.append((layer, x1 + x, y1 + y, x2 + x, y2 + y))
    return placed


def check_nets(base, eco, touched_names, lef_paths):
    failures = []
    touched = {plain_name(name) for name in touched_names}
    base_nets = {}
    for entry in entries(base["NETS"]):
        base_nets[plain_name(entry.split()[0])] = entry
    eco_nets = {}
    for entry in entries(eco["NETS"]):
        eco_nets[plain_name(entry.split()[0])] = entry

    # NETS THAT MUST NOT CHANGE
    def digest(entry):
        return hashlib.sha1(" ".join(entry.split()).encode()).digest()

    changed = []
    for name, entry in base_nets.items():
        if name in touched:
            continue
        if name not in eco_nets:
            changed.append(f"{name} removed")
        elif digest(entry) != digest(eco_nets[name]):
            changed.append(f"{name} changed")
    for name in eco_nets:
        if name not in base_nets and name not in touched:
            changed.append(f"{name} added")
    for line in changed[:10]:
        print(f"INFO net not in the touched list: {line}")
    if changed:
        failures.append(f"{len(changed)} nets outside the touched list differ from the base")
    missing = sorted(touched - set(base_nets) - set(eco_nets))
    if missing:
        failures.append(f"{len(missing)} touched nets are in neither DEF ({', '.join(missing[:5])})")

    # TOUCHED NETS
    widths, layer_types, vias, macros = read_lefs(lef_paths, eco["units"])
    base_vias = dict(vias)
    def_vias(base, base_vias)
    def_vias(eco, vias)
    rerouted = 0
    lengths = defaultdict(lambda: [0, 0])
    via_counts = defaultdict(lambda: [0, 0])
    layer_shapes = defaultdict(lambda: [set(), set()])
    opens = []
    floating = []
    unrouted = []
    eco_parsed = {}
    for side, (nets, via_table) in enumerate(((base_nets, base_vias), (eco_nets, vias))):
        for name in sorted(touched & set(nets)):
            net, pins, wires, via_shapes = net_routing(nets[name], widths, via_table)
            for rect, length in wires:
                lengths[rect[0]][side] += length
                layer_shapes[rect[0]][side].add(rect)
            for via, point, shapes in via_shapes:
                layer = cut_layer(shapes, layer_types)
                via_counts[layer][side] += 1
                layer_shapes[layer][side].add((via, point))
            if side == 1:
                eco_parsed[name] = (net, pins, wires, via_shapes)
    names = {owner for _, pins, _, _ in eco_parsed.values() for owner, terminal in pins if owner != "PIN"}
    names |= {terminal for _, pins, _, _ in eco_parsed.values() for owner, terminal in pins if owner == "PIN"}
    cells, block_pins = terminal_shapes(eco, names)
    for name, (net, pins, wires, via_shapes) in sorted(eco_parsed.items()):
        if not wires and not via_shapes:
            if len(pins) > 1:
                unrouted.append(name)
            continue
        rerouted += 1
        terminals = {pin: pin_rects(pin, cells, block_pins, macros) for pin in pins}
        pin_pieces, loose_pieces = connectivity(name, pins, wires, via_shapes, terminals)
        if pin_pieces > 1:
            opens.append(f"{name} ({pin_pieces} pieces)")
        if loose_pieces:
            floating.append(f"{name} ({loose_pieces} pieces)")
    for kind, names_found in (("open", opens), ("floating wire", floating), ("unrouted", unrouted)):
        for line in names_found[:10]:
            print(f"INFO touched net {kind}: {line}")
        if names_found:
            failures.append(f"{len(names_found)} touched nets {kind}")

    # FIGURES
    units = eco["units"]
    added = sum(eco_length - base_length for base_length, eco_length in lengths.values())
    print(f"ECO nets rerouted: {rerouted} of {len(touched)} touched")
    print(f"ECO wire length of the touched nets: {sum(value[0] for value in lengths.values()) / units:.1f} um in the base, "
          f"{sum(value[1] for value in lengths.values()) / units:.1f} um now, {added / units:+.1f} um")
    changed_layers = []
    order = list(widths) + sorted(set(layer_types) - set(widths))
    for layer in sorted(layer_shapes, key=lambda layer: order.index(layer) if layer in order else len(order)):
        before, after = layer_shapes[layer]
        if before == after:
            continue
        if layer in via_counts:
            detail = f"{via_counts[layer][0]} to {via_counts[layer][1]} vias"
        else:
            detail = f"{lengths[layer][0] / units:.1f} to {lengths[layer][1] / units:.1f} um"
        changed_layers.append(layer)
        print(f"ECO layer changed: {layer} {detail}")
    print(f"ECO layers changed: {' '.join(changed_layers) if changed_layers else 'none'}")
    summary = (f"{len(base_nets) - len(touched & set(base_nets))} other nets unchanged, "
               f"{rerouted} touched nets connected")
    return failures, summary


# HELD WIRING
def check_held(base, touched_names, lef_paths, allowed):
    touched = {plain_name(name) for name in touched_names}
    widths, layer_types, vias, macros = read_lefs(lef_paths, base["units"])
    def_vias(base, vias)
    unknown = set(allowed) - set(layer_types)
    if unknown:
        raise CheckError(f"allowed layers not in the LEF: {' '.join(sorted(unknown))}")
    found = []
    checked = 0
    for entry in entries(base["NETS"]):
        if plain_name(entry.split()[0]) not in touched:
            continue
        checked += 1
        name, pins, wires, via_shapes = net_routing(entry, widths, vias)
        layers = {rect[0] for rect, _ in wires} | {cut_layer(shapes, layer_types) for _, _, shapes in via_shapes}
        held = sorted(layers - set(allowed))
        if held:
            found.append(f"{name} ({', '.join(held)})")
    for line in found:
        print(f"INFO touched net with held wiring: {line}")
    failures = [f"{len(found)} touched nets have wiring on held layers in the base"] if found else []
    return failures, f"{checked} touched nets of the base wired on {' '.join(allowed)} alone"


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["cells", "held", "nets"])
    parser.add_argument("base_def")
    parser.add_argument("eco_def", nargs="?")
    parser.add_argument("--touched", help="file of touched net names, one a line")
    parser.add_argument("--lefs", help="file that lists the technology, cell and macro LEFs")
    parser.add_argument("--allowed", help="layers that the ECO may change")
    arguments = parser.parse_args()
    name = f"eco_{arguments.check}"
    try:
        base = read_def(arguments.base_def)
        if arguments.check != "cells":
            if not arguments.touched or not arguments.lefs:
                raise CheckError(f"the {arguments.check} check needs --touched and --lefs")
            touched = [line.strip() for line in open(arguments.touched) if line.strip()]
            if not touched:
                raise CheckError(f"{arguments.touched} lists no net")
            lefs = open(arguments.lefs).read().split()
        if arguments.check == "held":
            if not arguments.allowed:
                raise CheckError("the held check needs --allowed")
            failures, summary = check_held(base, touched, lefs, arguments.allowed.split())
        elif not arguments.eco_def:
            raise CheckError(f"the {arguments.check} check needs the ECO DEF")
        elif arguments.check == "cells":
            failures, summary = check_cells(base, read_def(arguments.eco_def))
        else:
            failures, summary = check_nets(base, read_def(arguments.eco_def), touched, lefs)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {name} cannot run: {error}")
        return 1
    for failure in failures:
        print(f"FAIL {name} {failure}")
    if not failures:
        print(f"PASS {name} {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
