#!/usr/bin/env python3
import argparse
import re
import sys

import abstract_table

BAND_TRACKS = 64
BAND_PITCH_TRACKS = 192
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
FULL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M8"]

# A model's arc may differ from the flat figure by at most this much. The model's values are
# printed to 0.01 ps, and a clock-to-output delay is read between the model's load points, where
# delay is nearly linear in load (up to about 1 ps off at the largest port loads). The faults that
# the check is there for are far larger: the clock port's board driver adds about 20 ps to every
# arc, and another corner moves them by 50 ps or more.
TOLERANCE_PS = 2.0
SLACK_TOLERANCE_PS = 0.01

results = []


def result(ok, name, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name} {detail}")


def union_area(rects):
    """Area of the union of (x1, y1, x2, y2) rectangles, by vertical slabs."""
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0
        top = None
        for y1, y2 in spans:
            if top is None or y1 > top:
                covered += y2 - y1
                top = y2
            elif y2 > top:
                covered += y2 - top
                top = y2
        area += covered * (right - left)
    return area


def clip(rect, box):
    x1, y1 = max(rect[0], box[0]), max(rect[1], box[1])
    x2, y2 = min(rect[2], box[2]), min(rect[3], box[3])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


# ROUTED DEF
def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    tracks = re.search(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and tracks and pins):
        raise ValueError("no units, die area, M7 tracks or PINS section")
    ports = {}
    for statement in pins.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"unparsed pin statement: {' '.join(words[:6])}")
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = []
        pending = []
        i = 2
        while i < len(words):
            if words[i] == "LAYER":
                layer = words[i + 1]
                numbers = [int(w) for w in words[i + 2:i + 12] if re.fullmatch(r"-?\d+", w)][:4]
                pending.append((layer, numbers))
                i += 2
            elif words[i] in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[i + 2]), int(words[i + 3]), words[i + 5]
                if orient != "N":
                    raise ValueError(f"pin {name} has orientation {orient}")
                for layer, (x1, y1, x2, y2) in pending:
                    shapes.append((layer, (x + x1, y + y1, x + x2, y + y2)))
                pending = []
                i += 6
            else:
                i += 1
        if pending or not shapes:
            raise ValueError(f"pin {name} has shapes without a placement or no shapes")
        ports[name] = {"use": use, "shapes": sorted(shapes)}
    start, count, step = (int(value) for value in tracks.groups())
    box = tuple(int(value) for value in die.groups())
    bands = []
    for first in range(0, count, BAND_PITCH_TRACKS):
        last = min(first + BAND_TRACKS - 1, count - 1)
        bands.append((max(box[0], start + first * step - step / 2), box[1],
                      min(box[2], start + last * step + step / 2), box[3]))
    return int(units.group(1)), box, bands, ports


# ABSTRACT LEF
def read_lef(path, units):
    def dbu(word):
        return round(float(word) * units)

    macro = {"pins": {}, "obstructions": {}}
    pin = None
    shapes = None
    layer = None
    context = []
    for number, raw in enumerate(open(path), 1):
        words = raw.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        where = context[-1] if context else None
        if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "SYMMETRY", "SITE"):
            continue
        elif key == "UNITS":
            context.append("UNITS")
        elif key == "MACRO":
            macro["name"] = words[1]
            context.append("MACRO")
        elif key == "CLASS" and where == "MACRO":
            macro["class"] = " ".join(words[1:-1])
        elif key == "ORIGIN" and where == "MACRO":
            macro["origin"] = (dbu(words[1]), dbu(words[2]))
        elif key == "SIZE" and where == "MACRO":
            macro["size"] = (dbu(words[1]), dbu(words[3]))
        elif key == "PIN" and where == "MACRO":
            pin = {"shapes": [], "use": "SIGNAL", "direction": None}
            macro["pins"][words[1]] = pin
            shapes = pin["shapes"]
            context.append("PIN")
        elif key in ("DIRECTION", "USE", "SHAPE") and where == "PIN":
            pin[key.lower()] = words[1]
        elif key == "PORT" and where == "PIN":
            context.append("PORT")
        elif key == "OBS" and where == "MACRO":
            context.append("OBS")
        elif key == "LAYER" and where in ("PORT", "OBS"):
            layer = words[1]
            if where == "OBS":
                shapes = macro["obstructions"].setdefault(layer, [])
        elif key == "RECT" and where in ("PORT", "OBS") and len(words) == 6 and words[5] == ";":
            rect = tuple(dbu(word) for word in words[1:5])
            shapes.append((layer, rect) if where == "PORT" else rect)
        elif key == "END" and context:
            context.pop()
        elif key == "END" and words[1:] == ["LIBRARY"]:
            break
        else:
            raise ValueError(f"line {number} not understood: {raw.strip()}")
    if context or "name" not in macro:
        raise ValueError("no complete MACRO")
    return macro


def check_lef(def_path, lef_path):
    try:
        units, die, bands, ports = read_def(def_path)
    except (OSError, ValueError, IndexError) as error:
        result(False, "lef_inputs", f"{def_path} unreadable: {error}")
        return
    try:
        macro = read_lef(lef_path, units)
    except (OSError, ValueError, IndexError) as error:
        result(False, "lef_inputs", f"{lef_path} unreadable: {error}")
        return
    width, height = die[2] - die[0], die[3] - die[1]
    box = (0, 0, width, height)

    def um(value):
        return f"{value / units:.3f}"

    def um2(value):
        return f"{value / units / units:,.1f} um2"

    # MACRO
    result(macro.get("name") == "kinneret_eft" and macro.get("class") == "BLOCK"
           and macro.get("origin", (0, 0)) == (0, 0), "lef_macro",
           f"MACRO {macro.get('name')} CLASS {macro.get('class')}")
    size = macro.get("size")
    result(size == (width, height), "lef_size",
           f"SIZE {um(size[0]) if size else '?'} BY {um(size[1]) if size else '?'}, die {um(width)} x {um(height)} um")

    # SIGNAL PINS
    # The abstract counts from the die's corner. Each pin must have the DEF's layer and shapes, a
    # signal layer, and the edge that the floorplan gives its name.
    shifted = {name: [(layer, (r[0] - die[0], r[1] - die[1], r[2] - die[0], r[3] - die[1]))
                      for layer, r in port["shapes"]] for name, port in ports.items()}
    signals = sorted(name for name, port in ports.items() if port["use"] not in ("POWER", "GROUND"))
    missing = [name for name in signals if name not in macro["pins"]]
    extra = [name for name in macro["pins"] if name not in ports]
    wrong_shape = [name for name in signals if name in macro["pins"]
                   and sorted(macro["pins"][name]["shapes"]) != sorted(shifted[name])]
    wrong_layer = [name for name in signals if any(layer not in SIGNAL_LAYERS for layer, _ in shifted[name])]
    layers = sorted({layer for name in signals for layer, _ in shifted[name]})
    result(not (missing or extra or wrong_shape or wrong_layer), "lef_pins",
           f"{len(signals)} signal pins on {' '.join(layers)}, {len(missing)} missing {missing[:3]}, "
           f"{len(extra)} not in the DEF {extra[:3]}, {len(wrong_shape)} with other shapes {wrong_shape[:3]}, "
           f"{len(wrong_layer)} off the signal layers")
    wrong_side = []
    for name in signals:
        if name not in macro["pins"] or not macro["pins"][name]["shapes"]:
            continue
        x1 = min(r[0] for _, r in macro["pins"][name]["shapes"])
        y1 = min(r[1] for _, r in macro["pins"][name]["shapes"])
        x2 = max(r[2] for _, r in macro["pins"][name]["shapes"])
        y2 = max(r[3] for _, r in macro["pins"][name]["shapes"])
        side = min((x1, "west"), (width - x2, "east"), (y1, "south"), (height - y2, "north"))[1]
        expected = "west" if name.startswith("evt_") else "east" if name.startswith("upd_") else "north"
        if side != expected:
            wrong_side.append(f"{name} {side}")
    result(not wrong_side, "lef_pin_sides",
           f"{len(signals)} pins, events west, updates east, the rest north; {len(wrong_side)} wrong {wrong_side[:3]}")

    # SUPPLY PINS
    supply = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        expected = sorted(shifted.get(name, []))
        ok = (pin is not None and pin["use"] == use and expected and sorted(pin["shapes"]) == expected
              and all(layer == "M9" for layer, _ in expected))
        supply += [rect for _, rect in expected]
        result(ok, f"lef_supply_{name}",
               f"USE {pin['use'] if pin else 'none'}, {len(pin['shapes']) if pin else 0} M9 straps, "
               f"{len(expected)} in the DEF")

    # M7 RESERVATION
    # The obstruction must leave every band open and cover the rest of the die exactly.
    obstructions = macro["obstructions"]
    m7 = obstructions.get("M7", [])
    outside = [r for r in m7 if clip(r, box) != r]
    band_rects = [(b[0] - die[0], 0, b[2] - die[0], height) for b in bands]
    band_area = union_area(band_rects)
    inside = [c for r in m7 for b in band_rects for c in [clip(r, b)] if c]
    inside_area = union_area(inside)
    m7_area = union_area(m7)
    result(inside_area == 0, "lef_m7_bands_open",
           f"{um2(inside_area)} of M7 obstruction inside the {len(bands)} bands of {BAND_TRACKS} tracks "
           f"every {BAND_PITCH_TRACKS} ({um2(band_area)})")
    result(m7 and not outside and inside_area == 0 and m7_area == width * height - band_area, "lef_m7_obstruction",
           f"{um2(m7_area)} on M7, die {um2(width * height)} less the bands {um2(band_area)} "
           f"is {um2(width * height - band_area)}, {len(outside)} shapes outside the die")

    # OTHER LAYERS
    # M1 to M6 and M8 are blocked over the whole die, and M9 everywhere but on the supply straps.
    open_layers = [layer for layer in FULL_LAYERS if union_area(obstructions.get(layer, [])) != width * height]
    result(not open_layers, "lef_obstructions", f"{' '.join(FULL_LAYERS)} blocked over the die, "
           f"{len(open_layers)} not {open_layers}")
    m9 = obstructions.get("M9", [])
    on_straps = union_area([c for r in m9 for s in supply for c in [clip(r, s)] if c])
    m9_area = union_area(m9)
    result(supply and on_straps == 0 and m9_area == width * height - union_area(supply), "lef_m9_obstruction",
           f"{um2(m9_area)} on M9 beside {len(supply)} supply straps of {um2(union_area(supply))}, "
           f"{um2(on_straps)} over them")


# LIBERTY
TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+))', re.S)


def liberty_tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty at character {position}")
            return
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            yield quoted[1:-1]
        elif mark or word:
            yield mark or word


def read_arguments(tokens):
    values = []
    word = next(tokens)
    while word != ")":
        if word != ",":
            values.append(word)
        word = next(tokens)
    return values


def read_group(tokens, kind, arguments):
    """A group as {'type', 'args', 'attrs', 'groups'}, read after its opening brace."""
    group = {"type": kind, "args": arguments, "attrs": {}, "groups": []}
    while True:
        word = next(tokens)
        if word == "}":
            return group
        mark = next(tokens)
        if mark == ":":
            group["attrs"][word] = next(tokens)
            if next(tokens) != ";":
                raise ValueError(f"attribute {word} not ended")
        elif mark == "(":
            values = read_arguments(tokens)
            after = next(tokens)
            if after == ";":
                group["attrs"][word] = values
            elif after == "{":
                group["groups"].append(read_group(tokens, word, values))
            else:
                raise ValueError(f"{word} not ended")
        else:
            raise ValueError(f"unexpected {mark} after {word}")


def numbers(values):
    return [[float(v) for v in row.split(",")] for row in values]


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    i = 0
    while i < len(points) - 2 and x > points[i + 1]:
        i += 1
    x1, x2 = points[i], points[i + 1]
    return values[i] + (values[i + 1] - values[i]) * (x - x1) / (x2 - x1)


def lookup(table, templates, inputs):
    template = templates[table["args"][0]] if table["args"] and table["args"][0] in templates else {"attrs": {}}
    variables = [template["attrs"].get(f"variable_{n}") for n in (1, 2)]
    axes = [[float(v) for v in (table["attrs"].get(f"index_{n}") or template["attrs"].get(f"index_{n}"))[0].split(",")]
            if variables[n - 1] else None for n in (1, 2)]
    grid = numbers(table["attrs"]["values"])
    if variables[1] is None:
        return interpolate(axes[0], grid[0], inputs[variables[0]])
    rows = [interpolate(axes[1], row, inputs[variables[1]]) for row in grid]
    return interpolate(axes[0], rows, inputs[variables[0]])


def check_model(corner, lib_path, flat_path):
    name = f"model_{corner}"
    try:
        text = open(lib_path).read()
        tokens = liberty_tokens(text)
        if next(tokens) != "library" or next(tokens) != "(":
            raise ValueError("no library group")
        arguments = read_arguments(tokens)
        if next(tokens) != "{":
            raise ValueError("no library body")
        library = read_group(tokens, "library", arguments)
        cells = [g for g in library["groups"] if g["type"] == "cell"]
        if len(cells) != 1:
            raise ValueError(f"{len(cells)} cells")
        templates = {g["args"][0]: g for g in library["groups"] if g["type"] == "lu_table_template"}
        pins = {}
        for group in cells[0]["groups"]:
            for pin in [group] + group["groups"] if group["type"] in ("pin", "bus") else []:
                if pin["type"] == "pin":
                    pins[pin["args"][0]] = pin
    except (OSError, ValueError, StopIteration, IndexError, KeyError) as error:
        result(False, name, f"{lib_path} unreadable: {error}")
        return
    result(library["args"] == [f"kinneret_eft_func_{corner}"] and cells[0]["args"] == ["kinneret_eft"],
           f"{name}_library", f"library {' '.join(library['args'])}, cell {' '.join(cells[0]['args'])}")

    # The writer puts each arc's early times in a group of its own, marked with an sdf_cond.
    arcs = {}
    for pin_name, pin in pins.items():
        for timing in (g for g in pin["groups"] if g["type"] == "timing"):
            side = "early" if "sdf_cond" in timing["attrs"] else "late"
            for table in timing["groups"]:
                key = table["type"]
                if key in ("cell_rise", "cell_fall"):
                    key = f"{key}_{side}"
                arcs[(pin_name, timing["attrs"].get("related_pin"), timing["attrs"].get("timing_type"), key)] = table

    try:
        lines = [line.rstrip("\n").split("\t") for line in open(flat_path) if line.strip()]
        figures = [(tuple(words[:4]), float(words[4]), float(words[5]), float(words[6])) for words in lines]
    except (OSError, ValueError, IndexError) as error:
        result(False, name, f"{flat_path} unreadable: {error}")
        return
    worst = {"checks": (0.0, None), "delays": (0.0, None)}
    compared = {"checks": 0, "delays": 0}
    missing = []
    for key, value, clock_slew, other in figures:
        table = arcs.get(key)
        if table is None:
            missing.append(" ".join(key))
            continue
        kind = "delays" if key[3].startswith("cell_") else "checks"
        inputs = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew,
                  "constrained_pin_transition": other, "total_output_net_capacitance": other}
        try:
            difference = lookup(table, templates, inputs) - value
        except (KeyError, ValueError, IndexError, ZeroDivisionError) as error:
            result(False, name, f"table of {' '.join(key)} unreadable: {error}")
            return
        compared[kind] += 1
        if worst[kind][1] is None or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, " ".join(key))
    for kind, label in (("checks", "setup and hold at the inputs"), ("delays", "clock to output")):
        difference, where = worst[kind]
        result(compared[kind] > 0 and abs(difference) <= TOLERANCE_PS, f"{name}_{kind}",
               f"{compared[kind]} arcs of {label} against flat timing, largest difference {difference:+.2f} ps "
               f"({where}), tolerance {TOLERANCE_PS} ps")
    result(not missing, f"{name}_arcs", f"{len(missing)} flat figures without an arc in the model {missing[:3]}")
    left = len(arcs) - compared["checks"] - compared["delays"]
    print(f"INFO {name}: {left} tables of the model have no flat figure (other clocks than the port's own, "
          f"bounds that ignore clock latency, transitions)")


# HANDED-OFF SDC
def check_sdc(mode, sdc_path, log_path, result_path, committed_path):
    name = f"sdc_{mode}"
    try:
        text = open(sdc_path).read()
        log = open(log_path).read()
        read = dict(line.split("\t") for line in open(result_path).read().split("\n") if line)
        committed = dict(line.split("\t") for line in open(committed_path).read().split("\n") if line)
        slack = {key: (float(read[key]), float(committed[key])) for key in ("setup", "hold")}
    except (OSError, ValueError, KeyError) as error:
        result(False, name, f"unreadable: {error}")
        return
    helpers = re.findall(r"^\s*source\b.*|\b(?:at_mean_arrival|mean_clock_arrival|clock_arrival)\b", text, re.M)
    result(not helpers, f"{name}_plain", f"{len(text.splitlines())} lines, {len(helpers)} helper calls or sourced files")
    section = re.search(r"^BEGIN read_sdc.*?$(.*?)^END read_sdc", log, re.S | re.M)
    messages = [line for line in (section.group(1).splitlines() if section else []) if line.strip()]
    result(section is not None and read.get("read") == "1" and not messages, f"{name}_read",
           f"read in a plain timer with Liberty, netlist and SPEF only, {len(messages)} messages {messages[:2]}")
    equal = all(abs(handed - original) <= SLACK_TOLERANCE_PS for handed, original in slack.values())
    result(equal, f"{name}_slack", ", ".join(f"{key} {handed:.2f} ps against {original:.2f} ps committed"
                                            for key, (handed, original) in slack.items()) + " at SS")


# RELEASED ABSTRACT
# Every row of the released abstract's table must stand unchanged in the new abstract's, unless its
# item (a pin, an obstruction layer, the outline or origin) is listed with a reason. A listed item
# that no longer differs must be taken off the list.
def check_released(lef_path, table_path, changes_path):
    name = f"lef_{table_path.rsplit('/', 1)[-1].removesuffix('.tsv')}"
    try:
        released = abstract_table.read_table(table_path)
        current = abstract_table.rows(abstract_table.read_abstract(lef_path))
        allowed = abstract_table.read_changes(changes_path)
    except (OSError, ValueError, IndexError) as error:
        result(False, name, f"unreadable: {error}")
        return
    found, items = abstract_table.differences(released, current)
    for (kind, item), (removed, added) in found.items():
        mark = "ALLOWED" if (kind, item) in allowed else "DIFF"
        for side, rows in (("released", removed), ("now", added)):
            for row in rows:
                print(f"{mark} {kind} {item} {side}: {row}")
    refused = [f"{kind} {item}" for kind, item in found if (kind, item) not in allowed]
    stale = [f"{kind} {item}" for kind, item in allowed if (kind, item) not in found]
    result(not refused and not stale, name,
           f"{items} items compared with {table_path}, {len(found)} differ, {len(found) - len(refused)} of them "
           f"listed in {changes_path}, {len(refused)} not listed {refused[:3]}, {len(stale)} listed without a "
           f"difference {stale[:3]}")


# SPARE CELLS
# The committed table is the ECO team's view. Every spare must stand in the routed block as listed:
# same master, place, orientation and clock group, and nothing more or less. A revision's table
# also says what each spare holds (a register, a net or free), which must match as well.
SPARE_COLUMNS = ["name", "master", "region", "x_um", "y_um", "orient", "clock"]


def read_spares(path):
    spares = {}
    with open(path) as file:
        lines = [line.rstrip("\n") for line in file if line.strip() and not line.startswith("#")]
    header = lines[0].split("\t")
    if header not in (SPARE_COLUMNS, SPARE_COLUMNS + ["holds"]):
        raise ValueError(f"unexpected header {header}")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ValueError(f"malformed row {line!r}")
        spares[fields[0]] = dict(zip(header, fields))
    return spares


def check_spares(committed_path, built_path):
    try:
        committed = read_spares(committed_path)
        built = read_spares(built_path)
    except (OSError, ValueError, IndexError) as error:
        result(False, "spares_table", f"unreadable: {error}")
        return
    marked = ["holds" in next(iter(table.values()), {}) for table in (committed, built)]
    if marked[0] != marked[1]:
        result(False, "spares_table", f"{committed_path} {'has' if marked[0] else 'has no'} holds column, "
                                      f"{built_path} {'has' if marked[1] else 'has no'}")
        return
    missing = sorted(set(committed) - set(built))
    extra = sorted(set(built) - set(committed))
    faults = {"master": [], "place": [], "clock": [], "use": []}
    for name in sorted(set(committed) & set(built)):
        old, new = committed[name], built[name]
        if old["master"] != new["master"]:
            faults["master"].append(f"{name} {old['master']} -> {new['master']}")
        if (old["x_um"], old["y_um"], old["orient"]) != (new["x_um"], new["y_um"], new["orient"]):
            faults["place"].append(f"{name} ({old['x_um']}, {old['y_um']}) {old['orient']} -> "
                                   f"({new['x_um']}, {new['y_um']}) {new['orient']}")
        if old["clock"] != new["clock"]:
            faults["clock"].append(f"{name} {old['clock']} -> {new['clock']}")
        if old.get("holds") != new.get("holds"):
            faults["use"].append(f"{name} {old['holds']} -> {new['holds']}")
    result(bool(committed) and not missing, "spares_missing",
           f"{len(committed)} listed in {committed_path}, {len(missing)} missing {missing[:3]}")
    result(not extra, "spares_unlisted", f"{len(extra)} spares in the layout not listed {extra[:3]}")
    result(not faults["master"], "spares_resized", f"{len(faults['master'])} {faults['master'][:3]}")
    result(not faults["place"], "spares_moved", f"{len(faults['place'])} {faults['place'][:3]}")
    result(not faults["clock"], "spares_clock", f"{len(faults['clock'])} {faults['clock'][:3]}")
    if marked[0]:
        used = [name for name, row in built.items() if row["holds"] != "free"]
        result(not faults["use"], "spares_use", f"{len(used)} in use in the layout, {len(faults['use'])} listed "
                                                f"otherwise {faults['use'][:3]}")


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path")
parser.add_argument("--spares", nargs=2, metavar=("COMMITTED", "BUILT"))
parser.add_argument("--lef")
parser.add_argument("--model", nargs=3, action="append", default=[], metavar=("CORNER", "LIB", "FLAT"))
parser.add_argument("--released", nargs=3, metavar=("LEF", "TABLE", "CHANGES"))
parser.add_argument("--sdc", nargs=5, action="append", default=[], metavar=("MODE", "SDC", "LOG", "RESULT", "COMMITTED"))
arguments = parser.parse_args()

if arguments.lef or arguments.def_path:
    check_lef(arguments.def_path, arguments.lef)
if arguments.released:
    check_released(*arguments.released)
for corner, lib_path, flat_path in arguments.model:
    check_model(corner, lib_path, flat_path)
for mode, sdc_path, log_path, result_path, committed_path in arguments.sdc:
    check_sdc(mode, sdc_path, log_path, result_path, committed_path)
if arguments.spares:
    check_spares(*arguments.spares)

failed = results.count(False)
if not results:
    print("FAIL handoff nothing was checked")
    failed = 1
print(f"{results.count(True)} passed, {failed} failed")
sys.exit(1 if failed else 0)
