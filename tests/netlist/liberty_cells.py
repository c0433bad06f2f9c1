#!/usr/bin/env python3

import gzip
import re
import sys


def read_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.readlines()


def expression(text):
    text = text.strip().strip('"')
    if text in ("0", "1"):
        return "1'b" + text
    if "'" in text:
        raise ValueError("postfix complement not handled: " + text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def attribute(line):
    match = re.match(r'\s*(\w+)\s*:\s*(.*?)\s*;\s*$', line)
    return (match.group(1), match.group(2).strip('"')) if match else (None, None)


# CELL GROUPS
# Only the attributes that give a cell its function are kept: pin directions and functions,
# ff and latch groups, and the clock gate kind.
def parse(lines):
    cells = []
    cell = None
    group = None
    depth = 0
    group_depth = 0
    for line in lines:
        opened = line.count("{")
        closed = line.count("}")
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match and cell is None:
            cell = {"name": match.group(1), "pins": [], "directions": {}, "functions": {},
                     "ff": None, "latch": None, "gate": None}
            depth = 0
        if cell is not None:
            pin = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            sequential = re.match(r'\s*(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', line)
            if group is None and depth == 1 and pin:
                group = ("pin", pin.group(1))
                group_depth = depth
                cell["pins"].append(pin.group(1))
            elif group is None and depth == 1 and sequential:
                kind = sequential.group(1)
                cell[kind] = {"state": sequential.group(2), "inverse": sequential.group(3)}
                group = (kind, None)
                group_depth = depth
            elif depth == 1:
                name, value = attribute(line)
                if name == "clock_gating_integrated_cell":
                    cell["gate"] = value
            if group is not None and depth == group_depth + 1:
                name, value = attribute(line)
                if group[0] == "pin" and name == "direction":
                    cell["directions"][group[1]] = value
                elif group[0] == "pin" and name in ("function", "state_function"):
                    cell["functions"][group[1]] = value
                elif group[0] in ("ff", "latch") and name:
                    cell[group[0]][name] = value
            depth += opened - closed
            if group is not None and depth <= group_depth:
                group = None
            if depth <= 0 and (opened or closed):
                cells.append(cell)
                cell = None
    return cells


def module(cell):
    ports = [pin for pin in cell["pins"] if cell["directions"].get(pin) in ("input", "output")]
    lines = ["module %s (%s);" % (cell["name"], ", ".join(ports))]
    for pin in ports:
        lines.append("  %s %s;" % (cell["directions"][pin], pin))

    if cell["ff"]:
        ff = cell["ff"]
        state = ff["state"]
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (ff["inverse"], state))
        events = ["posedge (%s)" % expression(ff["clocked_on"])]
        body = "%s <= %s;" % (state, expression(ff["next_state"]))
        if "preset" in ff:
            events.append("posedge (%s)" % expression(ff["preset"]))
            body = "if (%s) %s <= 1'b1; else %s" % (expression(ff["preset"]), state, body)
        if "clear" in ff:
            events.append("posedge (%s)" % expression(ff["clear"]))
            body = "if (%s) %s <= 1'b0; else %s" % (expression(ff["clear"]), state, body)
        lines.append("  always @(%s) %s" % (" or ".join(events), body))

    if cell["latch"]:
        latch = cell["latch"]
        state = latch["state"]
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (latch["inverse"], state))
        lines.append("  always_latch if (%s) %s <= %s;" % (expression(latch["enable"]), state,
                                                          expression(latch["data_in"])))

    # The kit states its clock gates as a state table, which is the usual latch on the low phase.
    if cell["gate"] == "latch_posedge_precontrol":
        lines.append("  reg IQ;")
        lines.append("  always_latch if (~CLK) IQ <= ENA | SE;")

    for pin in ports:
        if cell["directions"][pin] == "output":
            if pin not in cell["functions"]:
                raise ValueError("no function for %s.%s" % (cell["name"], pin))
            lines.append("  assign %s = %s;" % (pin, expression(cell["functions"][pin])))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: liberty_cells.py OUTPUT LIBERTY...")
    written = {}
    for path in sys.argv[2:]:
        for cell in parse(read_lines(path)):
            if cell["name"] not in written and cell["directions"]:
                written[cell["name"]] = module(cell)
    with open(sys.argv[1], "w") as output:
        output.write("`timescale 1ns/1ps\n")
        for name in sorted(written):
            output.write(written[name] + "\n")
    print("%d cells written to %s" % (len(written), sys.argv[1]))


if __name__ == "__main__":
    main()
