#!/usr/bin/env python3
import argparse
import collections
import decimal
import sys

COLUMNS = ["kind", "name", "direction", "use", "layer", "x1", "y1", "x2", "y2"]
SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}


# LEF STATEMENTS
def statements(path):
    """Yields (line, words) for each statement, ended by ';' or by the end of a block keyword's line."""
    words, start = [], None
    for number, raw in enumerate(open(path), 1):
        for word in raw.split("#")[0].replace(";", " ; ").split():
            if start is None:
                start = number
            if word == ";":
                yield start, words
                words, start = [], None
            else:
                words.append(word)
        if words and words[0] in ("UNITS", "MACRO", "PIN", "PORT", "OBS", "END"):
            yield start, words
            words, start = [], None
    if words:
        raise ValueError(f"{path} line {start}: statement not ended: {' '.join(words[:6])}")


def read_abstract(path):
    """One macro of an abstract LEF: outline, pins and obstructions, in database units."""
    units = None
    macro = None
    pin = None
    layer = None
    block = []

    def dbu(word, number):
        value = decimal.Decimal(word) * units
        if value != value.to_integral_value():
            raise ValueError(f"{path} line {number}: {word} is off the {units} per micron grid")
        return int(value)

    for number, words in statements(path):
        key = words[0]
        where = block[-1] if block else None
        if key == "END":
            if not block:
                if words[1:] == ["LIBRARY"]:
                    break
                raise ValueError(f"{path} line {number}: END without a block")
            block.pop()
            layer = None if where in ("PORT", "OBS") else layer
            continue
        if key in SKIPPED and where is None:
            continue
        if key == "UNITS" and where is None:
            block.append("UNITS")
        elif key == "DATABASE" and where == "UNITS":
            units = int(words[2])
        elif key == "MACRO" and where is None:
            if macro is not None:
                raise ValueError(f"{path} line {number}: a second macro {words[1]}")
            if units is None:
                raise ValueError(f"{path} line {number}: no DATABASE MICRONS before the macro")
            macro = {"name": words[1], "class": None, "origin": (0, 0), "size": None, "pins": {}, "obstructions": []}
            block.append("MACRO")
        elif key in ("FOREIGN", "SYMMETRY", "SITE") and where == "MACRO":
            continue
        elif key == "CLASS" and where == "MACRO":
            macro["class"] = " ".join(words[1:])
        elif key == "ORIGIN" and where == "MACRO":
            macro["origin"] = (dbu(words[1], number), dbu(words[2], number))
        elif key == "SIZE" and where == "MACRO" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (dbu(words[1], number), dbu(words[3], number))
        elif key == "PIN" and where == "MACRO":
            pin = {"direction": "-", "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            block.append("PIN")
        elif key == "DIRECTION" and where == "PIN":
            pin["direction"] = words[1]
        elif key == "USE" and where == "PIN":
            pin["use"] = words[1]
        elif key == "PORT" and where == "PIN":
            block.append("PORT")
        elif key == "OBS" and where == "MACRO":
            block.append("OBS")
        elif key == "LAYER" and where in ("PORT", "OBS"):
            layer = words[1]
        elif key == "RECT" and where in ("PORT", "OBS") and layer and len(words) == 5:
            rect = tuple(dbu(word, number) for word in words[1:])
            (pin["shapes"] if where == "PORT" else macro["obstructions"]).append((layer, rect))
        else:
            raise ValueError(f"{path} line {number}: not understood: {' '.join(words[:6])}")
    if macro is None or macro["size"] is None or macro["class"] is None:
        raise ValueError(f"{path}: no macro with a CLASS and a SIZE")
    if block:
        raise ValueError(f"{path}: {block[-1]} not ended")
    macro["units"] = units
    return macro


# TABLE
def rows(macro):
    """Rows of the table. The outline is the rectangle that the block takes in its own coordinates."""
    units = macro["units"]
    places = len(str(units)) - 1 if str(units).strip("0") == "1" else 4

    def um(value):
        return f"{value / units:.{places}f}"

    def rect(box):
        return [um(value) for value in box]

    (origin_x, origin_y), (width, height) = macro["origin"], macro["size"]
    name = macro["name"]
    table = [["outline", name, "-", macro["class"], "-"] + rect((-origin_x, -origin_y, width - origin_x, height - origin_y)),
             ["origin", name, "-", "-", "-", um(origin_x), um(origin_y), "-", "-"]]
    for pin_name in sorted(macro["pins"]):
        pin = macro["pins"][pin_name]
        if not pin["shapes"]:
            raise ValueError(f"pin {pin_name} has no shape")
        for layer, box in sorted(pin["shapes"]):
            table.append(["pin", pin_name, pin["direction"], pin["use"], layer] + rect(box))
    order = []
    for layer, _ in macro["obstructions"]:
        if layer not in order:
            order.append(layer)
    for layer, box in sorted(macro["obstructions"], key=lambda shape: (order.index(shape[0]), shape[1])):
        table.append(["obs", "-", "-", "-", layer] + rect(box))
    return table


def write(path, table, source):
    with open(path, "w") as out:
        out.write(f"# Generated by scripts/abstract_table.py from the {source}. Do not edit.\n")
        out.write("\t".join(COLUMNS) + "\n")
        for row in table:
            out.write("\t".join(row) + "\n")


def read_table(path):
    table = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            row = line.rstrip("\n").split("\t")
            if row == COLUMNS:
                continue
            if len(row) != len(COLUMNS) or row[0] not in ("outline", "origin", "pin", "obs"):
                raise ValueError(f"{path} line {number}: not a row of the table")
            table.append(row)
    if not table:
        raise ValueError(f"{path} holds no row")
    return table


# COMPARISON
def item(row):
    """The item a row belongs to: a pin by name, obstructions by layer, the outline and origin by macro."""
    return (row[0], row[4] if row[0] == "obs" else row[1])


def value(row):
    """A row with its coordinates as numbers, so that 1.5 and 1.500 are equal."""
    return tuple(row[:5]) + tuple(decimal.Decimal(word) if word != "-" else None for word in row[5:])


def differences(reference, current):
    """Items whose rows differ, each with the rows found only in the reference and only in the current table."""
    before, after = collections.defaultdict(collections.Counter), collections.defaultdict(collections.Counter)
    text = {}
    for table, side in ((reference, before), (current, after)):
        for row in table:
            side[item(row)][value(row)] += 1
            text[value(row)] = " ".join(row[2:])
    found = {}
    for key in sorted(set(before) | set(after)):
        removed = sorted(text[row] for row in (before[key] - after[key]).elements())
        added = sorted(text[row] for row in (after[key] - before[key]).elements())
        if removed or added:
            found[key] = (removed, added)
    return found, len(set(before) | set(after))


def read_changes(path):
    """Allowed differences: kind, name (the layer for obstructions) and a reason, one row each."""
    allowed = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            row = line.rstrip("\n").split("\t")
            if row == ["kind", "name", "reason"]:
                continue
            if len(row) != 3 or row[0] not in ("outline", "origin", "pin", "obs") or not row[2].strip():
                raise ValueError(f"{path} line {number}: needs kind, name and a reason")
            allowed[(row[0], row[1])] = row[2]
    return allowed


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="what the LEF is, for the table's first line")
    parser.add_argument("lef")
    parser.add_argument("table")
    arguments = parser.parse_args()
    try:
        macro = read_abstract(arguments.lef)
        table = rows(macro)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"abstract_table: {error}")
    write(arguments.table, table, arguments.source)
    pins = len(macro["pins"])
    print(f"{arguments.table}: {macro['name']}, {pins} pins, {len(table) - 2 - len(macro['obstructions'])} pin shapes, "
          f"{len(macro['obstructions'])} obstruction shapes")
