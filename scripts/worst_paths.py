#!/usr/bin/env python3
import os
import re
import sys

MODES = ["func", "shift", "mbist"]
CORNERS = ["SS", "FF"]
SIDES = [("max", "setup.rpt"), ("min", "hold.rpt")]
COUNT = 5
MACROS = ("fakeram7_64x256", "fakeregfile_128x64")
LATCH = re.compile(r"^scan_(head|lockup)_latch_\w+$")


def fail(message):
    sys.exit(f"worst_paths: {message}")


def numeric(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def literal(name):
    return f"``{name}``"


def instance_of(name):
    return name.rsplit("/", 1)[0] if "/" in name else name


def tcl_words(text):
    return [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", text)]


# SIGN-OFF TABLE
# Only the rows used here are parsed. A table whose last row is not "end" was cut short.
def read_table(path):
    slacks = {"max": [], "min": []}
    delays = {}
    max_delays = []
    ports = set()
    macro_instances = set()
    latencies = {}
    worst = {}
    last = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            last = kind
            where = f"{path}:{number}"
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in slacks:
                    fail(f"{where}: slack row without side, check, port flag, slack, end and start")
                slacks[fields[1]].append({"check": fields[2], "slack": numeric(fields[4], where), "end": fields[5],
                                          "start": fields[6]})
            elif kind == "worst":
                if len(fields) != 3:
                    fail(f"{where}: worst row without side and slack")
                worst[fields[1]] = numeric(fields[2], where)
            elif kind == "port":
                if len(fields) < 6:
                    fail(f"{where}: port row without direction")
                ports.add(fields[1])
            elif kind == "macro_pin":
                if len(fields) != 2 or "/" not in fields[1]:
                    fail(f"{where}: macro pin row without instance/pin")
                macro_instances.add(instance_of(fields[1]))
            elif kind == "reference":
                if len(fields) != 4:
                    fail(f"{where}: reference row without clock, pin and latency")
                latencies[fields[2]] = numeric(fields[3], where)
            elif kind == "sdc" and len(fields) > 1 and fields[1] in ("set_input_delay", "set_output_delay"):
                words = fields[2:]
                if "-clock" not in words[:-1]:
                    fail(f"{where}: {fields[1]} row without a clock")
                value = numeric(words[0], where)
                clock = words[words.index("-clock") + 1].removeprefix("clocks:")
                side = "min" if "-min" in words else "max" if "-max" in words else None
                reference = words[words.index("-reference_pin") + 1].removeprefix("pins:") \
                    if "-reference_pin" in words else None
                targets = [word.removeprefix("ports:") for word in tcl_words(" ".join(words))
                           if word.startswith("ports:")]
                if side is None or not targets:
                    fail(f"{where}: {fields[1]} row without -min or -max, or without a port")
                for port in targets:
                    delays.setdefault((port, side), []).append((fields[1], value, clock, reference))
            elif kind == "sdc" and len(fields) > 1 and fields[1] == "set_max_delay":
                words = tcl_words(" ".join(fields[2:]))
                if not words:
                    fail(f"{where}: set_max_delay row without a value")
                value = numeric(words[-1], where)
                ends = {"from": [], "to": []}
                current = None
                for word in words[:-1]:
                    if word in ("-from", "-to"):
                        current = word[1:]
                    elif word.startswith("-"):
                        current = None
                    elif current:
                        ends[current].append(word)
                max_delays.append((value, ends["from"], ends["to"]))
    if last != "end":
        fail(f"{path}: the last row is '{last}', not 'end', so the table was cut short")
    for side in slacks:
        if not slacks[side]:
            fail(f"{path}: no 'slack {side}' rows")
        if side not in worst:
            fail(f"{path}: no 'worst {side}' row")
        lowest = min(row["slack"] for row in slacks[side])
        if abs(lowest - worst[side]) > 1e-6:
            fail(f"{path}: the lowest 'slack {side}' row, {lowest}, is not the 'worst {side}' row, {worst[side]}")
    return {"slacks": slacks, "delays": delays, "max_delays": max_delays, "ports": ports,
            "macros": macro_instances, "latencies": latencies}


# TIMER PATH REPORT
NUMBER = r"-?\d+\.\d+"
POINT = re.compile(rf"^\s*(?:\d+\s+{NUMBER}\s+)?{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[\^v]\s+(\S+)(?:\s+\(([^()]*)\))?$")
STEP = re.compile(rf"^\s+({NUMBER})\s+{NUMBER}\s+(?:[\^v]\s+)?([A-Za-z_]\w*(?: \w+)*(?: \([a-z ]+\))?)$")
TOTAL = re.compile(rf"^\s+({NUMBER})\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))$")
BORROW = re.compile(rf"^[A-Za-z_][\w ]*?\s+{NUMBER}$")
DESCRIPTION = re.compile(r"^\s+\((.+)\)$")
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")


def read_report(path):
    paths = []
    current = None
    borrowing = False
    with open(path) as report:
        lines = report.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if borrowing:
            if line == "":
                borrowing = False
            elif not (set(line) == {"-"} or BORROW.match(line)):
                fail(f"{where}: unparsed line in the time borrowing table: {line.strip()}")
            continue
        if line.startswith("[WARNING STA-") or line == "" or set(line) == {"-"}:
            continue
        if line.startswith("Startpoint: "):
            if current is not None:
                fail(f"{where}: a new path begins before the last one reached its slack")
            name, _, rest = line[len("Startpoint: "):].partition(" ")
            current = {"start": name, "start_kind": rest.strip("() "), "points": [], "section": "head",
                       "line": number}
            continue
        if line == "Time Borrowing Information" and current is None and paths:
            borrowing = True
            continue
        if current is None:
            fail(f"{where}: unparsed line outside a path: {line.strip()}")
        if line.startswith("Endpoint: "):
            name, _, rest = line[len("Endpoint: "):].partition(" ")
            current["end_name"] = name
            current["end_kind"] = rest.strip("() ")
        elif line.startswith("Path Group: "):
            current["group"] = line[len("Path Group: "):].strip()
        elif line.startswith("Path Type: "):
            current["type"] = line[len("Path Type: "):].strip()
        elif DESCRIPTION.match(line) and current["section"] == "head":
            key = "end_kind" if "end_name" in current else "start_kind"
            current[key] = DESCRIPTION.match(line).group(1)
        elif HEADER.match(line):
            current["section"] = "arrival"
        elif POINT.match(line) and current["section"] in ("arrival", "required"):
            if current["section"] == "arrival":
                point = POINT.match(line)
                current["points"].append((point.group(1), point.group(2) or ""))
        elif STEP.match(line) and current["section"] in ("arrival", "required"):
            step = STEP.match(line)
            if step.group(2) == "max_delay":
                current["max_delay"] = float(step.group(1))
        elif TOTAL.match(line) and current["section"] != "head":
            total = TOTAL.match(line)
            if total.group(2) == "data arrival time" and current["section"] == "arrival":
                current["section"] = "required"
            elif total.group(2).startswith("slack"):
                current["slack"] = float(total.group(1))
                for key in ("end_name", "group", "type"):
                    if key not in current:
                        fail(f"{path}:{current['line']}: path without its {key.replace('_', ' ')}")
                if not current["points"]:
                    fail(f"{path}:{current['line']}: path without its points")
                current["end"] = current["points"][-1][0]
                paths.append(current)
                current = None
        else:
            fail(f"{where}: unparsed line: {line.strip()}")
    if current is not None:
        fail(f"{path}:{current['line']}: the last path has no slack, so the report was cut short")
    if not paths:
        fail(f"{path}: no paths")
    return paths


def clock_of(kind):
    found = re.search(r"clocked by (\S+)$", kind)
    return found.group(1) if found else None


def data_cells(path):
    points = path["points"]
    start = path["start"]
    launch = None
    for index, (name, cell) in enumerate(points):
        if name == start and cell == "in" or instance_of(name) == start and "/" in name:
            launch = index
            break
    if launch is None:
        fail(f"report path at line {path['line']}: start point {start} is not among its points")
    inside = []
    for name, cell in points[launch + 1:-1]:
        instance = instance_of(name)
        if "/" in name and instance not in (start, instance_of(path["end"])) and instance not in inside:
            inside.append(instance)
    return len(inside)


# CLASSES
def picoseconds(value):
    return f"{value * 1000:.1f}".removesuffix(".0")


def port_budget(table, port, side):
    rows = table["delays"].get((port, side))
    if not rows:
        for value, sources, targets in table["max_delays"]:
            if f"ports:{port}" in sources + targets:
                direction = "from" if f"ports:{port}" in sources else "to"
                return f"port budget: set_max_delay {picoseconds(value)} ps {direction} {literal(port)}"
        return f"port budget: {literal(port)} carries no {side} delay"
    words = []
    for command, value, clock, reference in rows:
        text = f"{command} -{side} {picoseconds(value)} ps on {clock}"
        if reference:
            latency = table["latencies"].get(reference)
            mean = f", {picoseconds(latency)} ps" if latency is not None else ""
            text += f" at the mean arrival ({literal(reference)}{mean})"
        words.append(text)
    return f"port budget: {literal(port)} " + "; ".join(words)


# The timer prefers an exception that names a port to one that names a clock, so the port's
# bound is taken where both fit and give the value in the report.
def crossing(table, path):
    launch, capture = clock_of(path["start_kind"]), clock_of(path["end_kind"])
    start, end = path["start"], path["end"]
    fits = []
    for value, sources, targets in table["max_delays"]:
        source_hit = not sources or f"clocks:{launch}" in sources or f"ports:{start}" in sources
        target_hit = not targets or f"clocks:{capture}" in targets or f"ports:{end}" in targets
        if source_hit and target_hit and abs(value - path.get("max_delay", value)) < 1e-6:
            named = f"ports:{start}" in sources or f"ports:{end}" in targets
            fits.append((not named, value, sources, targets))
    if not fits:
        return None
    _, value, sources, targets = min(fits, key=lambda fit: fit[0])
    if sources:
        origin = literal(start) if f"ports:{start}" in sources else launch
        goal = f" to {capture}" if targets else ""
        return f"crossing bound: set_max_delay {picoseconds(value)} ps from {origin}{goal}"
    return f"port budget: set_max_delay {picoseconds(value)} ps to {literal(end)}"


def classify(table, side, start, end, path):
    start_port = start in table["ports"]
    end_port = end in table["ports"]
    if path is not None and path["group"] == "path delay":
        bound = crossing(table, path)
        if bound is None:
            fail(f"report path at line {path['line']}: group 'path delay' but no set_max_delay fits {start} to {end}")
        return bound
    if path is None and start_port:
        for value, sources, _ in table["max_delays"]:
            if f"ports:{start}" in sources:
                return f"crossing bound: set_max_delay {picoseconds(value)} ps from {literal(start)}"
    if start_port or end_port:
        return port_budget(table, start if start_port else end, side)
    for name in (start, end):
        if instance_of(name) in table["macros"]:
            points = path["points"] if path else []
            cell = next((cell for point, cell in points if instance_of(point) == instance_of(name)), "")
            label = cell if cell in MACROS else "macro"
            return f"macro access: {literal(name)} ({label})"
    for name in (start, end):
        if LATCH.match(instance_of(name)):
            return f"lock-up latch: {literal(instance_of(name))}"
    if path is None:
        return "not classified, no path in the report"
    launch, capture = clock_of(path["start_kind"]), clock_of(path["end_kind"])
    text = f"logic depth, {data_cells(path)} cells"
    if path["end"].endswith("/SI"):
        text += ", chain step to SI"
    if launch != capture:
        text += f", {launch} to {capture}"
    return text


def find_path(paths, row):
    for path in paths:
        same_start = path["start"] in (row["start"], instance_of(row["start"]))
        if path["end"] == row["end"] and same_start and abs(path["slack"] - row["slack"]) < 0.00006:
            return path
    return None


# TABLES
def table_lines(mode, corner, rows):
    lines = [f".. list-table:: {mode} at {corner}", "   :header-rows: 1", ""]
    header = ["Check", "Slack (ps)", "Start point", "End point", "Path group", "Limited by"]
    for values in [header] + rows:
        lines.append(f"   * - {values[0]}")
        lines += [f"     - {value}" for value in values[1:]]
    lines.append("")
    return lines


def main(arguments):
    if len(arguments) not in (1, 2):
        fail("usage: worst_paths.py SIGNOFF_FOLDER [OUTPUT.rst]")
    folder = arguments[0]
    if not os.path.isdir(folder):
        fail(f"{folder} is not a folder")
    output = []
    for mode in MODES:
        for corner in CORNERS:
            here = os.path.join(folder, "timing", mode, corner)
            for name in ["sta.tsv"] + [report for _, report in SIDES]:
                if not os.path.isfile(os.path.join(here, name)):
                    fail(f"{os.path.join(here, name)} is missing")
            table = read_table(os.path.join(here, "sta.tsv"))
            rows = []
            for side, report in SIDES:
                paths = read_report(os.path.join(here, report))
                odd = [path for path in paths if path["type"] != side]
                if odd:
                    fail(f"{os.path.join(here, report)}:{odd[0]['line']}: path type {odd[0]['type']}, not {side}")
                ranked = sorted(table["slacks"][side], key=lambda row: (row["slack"], row["end"]))
                for row in ranked[:COUNT]:
                    path = find_path(paths, row)
                    group = path["group"] if path else "no path in the report"
                    rows.append([row["check"], f"{row['slack'] * 1000:.1f}", literal(row["start"]), literal(row["end"]),
                                 group, classify(table, side, row["start"], row["end"], path)])
            output += table_lines(mode, corner, rows)
    text = "\n".join(output)
    if len(arguments) == 2:
        with open(arguments[1], "w") as target:
            target.write(text)
    else:
        sys.stdout.write(text)


main(sys.argv[1:])
