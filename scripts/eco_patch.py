#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

from eco_netlist import Design, NetlistError, Simulation, read_def, read_liberty, read_verilog, register_key

# Layers that a metal-only edit must leave as they are. Cut layers are named by the via below.
HELD_LAYERS = {"M1", "M7", "M8", "M9", "V6", "V7", "V8"}

# Spare regions by the instance names they serve. The longest prefix wins.
REGIONS = {
    "evbuf": ["u_evbuf."],
    "match": ["u_match."],
    "hazard0": ["g_lane[0].u_lane.u_hazard."],
    "hazard1": ["g_lane[1].u_lane.u_hazard."],
    "lane0": ["g_lane[0].u_lane."],
    "lane1": ["g_lane[1].u_lane."],
    "solver": ["u_solver."],
    "trackmgr": ["u_trackmgr."],
    "updout": ["u_updout."],
    "ahb": ["u_ahb."],
    "mbist": ["u_mbist.", "u_tap."],
}

FUNCTIONS = ["INV", "BUF", "NAND2", "NOR2", "AOI21", "OAI21", "XOR2", "AO22"]
STRONG_DRIVE = 4
BUFFER_REACH = 3.0  # um from a driver to the buffer beside it
LARGEST_PATCH = 400


class EcoFailure(Exception):
    pass


def function_of(master):
    match = re.match(r"(INV|BUF|NAND2|NOR2|AOI21|OAI21|XOR2|AO22|SDFH|TIELO)", master)
    if not match:
        return None
    return {"SDFH": "FLOP", "TIELO": "TIE"}.get(match.group(1), match.group(1))


def region_of(name):
    best = None
    length = 0
    for region, prefixes in REGIONS.items():
        for prefix in prefixes:
            if name.startswith(prefix) and len(prefix) > length:
                best = region
                length = len(prefix)
    return best


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    points = list(points)
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def tree_length(points):
    """Length of a Manhattan spanning tree over the points, as an estimate of a net's wire."""
    points = list(points)
    if len(points) < 2:
        return 0.0
    reached = [points[0]]
    rest = points[1:]
    length = 0.0
    while rest:
        best = min(((distance(point, other), index) for index, point in enumerate(rest) for other in reached))
        length += best[0]
        reached.append(rest.pop(best[1]))
    return length


def strength(master):
    """Drive strength from the master's name (xp33, xp5, x1, x4, x12f), 1 where it has none."""
    match = re.search(r"x(p?)(\d+)", master or "")
    if not match:
        return 1.0
    value = float(f"0.{match.group(2)}") if match.group(1) else float(match.group(2))
    return value or 1.0


def enclosing(region):
    """The region, those of the units that contain it (the lane around its hazard unit) and those of
    the same units in the other instances of a generate loop (the other lane)."""
    def general(prefix):
        return re.sub(r"\[\d+\]", "[]", prefix)

    own = [general(prefix) for prefix in REGIONS[region]]
    found = {region}
    for other, prefixes in REGIONS.items():
        if any(mine.startswith(general(prefix)) for mine in own for prefix in prefixes):
            found.add(other)
    return found


# DELAY TABLES
# Delay of a master's output against load, the worst of every arc and edge, read at one input
# slew. Only what the buffer rule needs is parsed.
TABLE_SLEW = 50.0
TABLE = re.compile(r"(cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*"
                   r"index_2\s*\(\"([^\"]*)\"\);\s*values\s*\(([^;]*)\);")


def interpolate(axis, values, point):
    if point <= axis[0]:
        index = 0
    elif point >= axis[-1]:
        index = len(axis) - 2
    else:
        index = max(i for i in range(len(axis) - 1) if axis[i] <= point)
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


class DelayTables:
    def __init__(self, paths):
        self.paths = paths
        self.found = {}

    def text(self, master):
        for path in self.paths:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as stream:
                text = stream.read()
            start = text.find(f"cell ({master})")
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            return text[start:end if end > 0 else len(text)]
        raise EcoFailure(f"no Liberty cell {master}")

    def curve(self, master):
        """Loads (fF) and delays (ps) of the master's slowest output arc."""
        if master not in self.found:
            tables = TABLE.findall(self.text(master))
            if not tables:
                raise EcoFailure(f"no delay table for {master}")
            loads = [float(value) for value in tables[0][2].split(",")]
            worst = [0.0] * len(loads)
            for _, slews, table_loads, values in tables:
                slews = [float(value) for value in slews.split(",")]
                if [float(value) for value in table_loads.split(",")] != loads:
                    continue
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values)]
                for column in range(len(loads)):
                    delay = interpolate(slews, [row[column] for row in rows], TABLE_SLEW)
                    worst[column] = max(worst[column], delay)
            self.found[master] = (loads, worst)
        return self.found[master]

    def delay(self, master, load):
        loads, delays = self.curve(master)
        return interpolate(loads, delays, load)


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.\-]+", text):
        return text
    if any(character in text for character in "{}\\"):
        raise EcoFailure(f"cannot quote '{text}' for Tcl")
    return "{" + text + "}"


# SPARES

def read_spares(path):
    path = Path(path)
    if not path.is_file():
        raise EcoFailure(f"missing spare table {path}")
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    header = ["name", "master", "region", "x_um", "y_um", "orient", "clock"]
    if not lines or lines[0].split("\t") != header:
        raise EcoFailure(f"{path}: header is not '{' '.join(header)}'")
    spares = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise EcoFailure(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
        name, master, region, x, y, orient, clock = fields
        match = re.fullmatch(r"spare_(\w+?)_(\d+)_(\w+)", name)
        if not match or match.group(1) != region:
            raise EcoFailure(f"{path}:{number}: spare name {name} does not fit region {region}")
        function = function_of(master)
        if function is None:
            raise EcoFailure(f"{path}:{number}: no spare function for master {master}")
        if (function == "FLOP") != (clock != "-"):
            raise EcoFailure(f"{path}:{number}: clock group '{clock}' on a {function}")
        spares[name] = {"name": name, "master": master, "region": region, "location": (float(x), float(y)),
                        "clock": clock, "function": function,
                        "tie": f"spare_{region}_{match.group(2)}_tie"}
    if not spares:
        raise EcoFailure(f"{path}: no spares")
    return spares


def free_spares(spares, base):
    """Spares whose inputs all sit on their cluster's tie net and whose gate output is open."""
    free = {}
    for name, spare in spares.items():
        if name not in base.cells:
            raise EcoFailure(f"spare {name} is not in the base netlist")
        master = base.netlist.instances[name][0]
        if master != spare["master"]:
            raise EcoFailure(f"spare {name} is {master} in the base, {spare['master']} in the table")
        if spare["function"] == "TIE":
            continue
        cell = base.cells[name]
        tied = True
        for pin in cell.inputs():
            if spare["function"] == "FLOP" and pin in ("CLK", "SE", "SI"):
                continue
            if base.pin_net(name, pin) != spare["tie"]:
                tied = False
        output = "QN" if spare["function"] == "FLOP" else "Y"
        net = base.pin_net(name, output)
        if spare["function"] != "FLOP" and net is not None and base.loads.get(net):
            tied = False
        if tied:
            free[name] = spare
    return free


# LOADING

def load(args):
    library = read_liberty(args.liberty)
    base = Design(read_verilog(args.base_v), library)
    patched = Design(read_verilog(args.patched_v), library)
    return library, base, patched


def registers_by_key(design):
    found = {}
    for name, cell in design.cells.items():
        if cell.kind in ("flop", "latch"):
            key = register_key(name)
            if key in found:
                raise EcoFailure(f"registers {found[key]} and {name} share the name {key}")
            found[key] = name
    return found


def ignored(point, patterns):
    return any(re.fullmatch(pattern, point.split(" ", 1)[1]) for pattern in patterns) if point.startswith("port ") else False


# EXTRACTION

class Extraction:
    def __init__(self, args):
        started = time.time()
        self.args = args
        self.library, self.base, self.patched = load(args)
        self.layout = read_def(args.base_def)
        self.spares = read_spares(args.spares)
        self.free = free_spares(self.spares, self.base)
        self.width = args.patterns
        self.base_sim = Simulation(self.base, self.width, args.seed)
        self.patched_sim = Simulation(self.patched, self.width, args.seed)
        self.mask = self.base_sim.mask
        self.base_registers = registers_by_key(self.base)
        self.patched_registers = registers_by_key(self.patched)
        self.load_seconds = time.time() - started

    # LOCATIONS

    def location(self, instance):
        if instance in self.layout["locations"]:
            return self.layout["locations"][instance]
        if instance in self.spares:
            return self.spares[instance]["location"]
        raise EcoFailure(f"no placement for {instance}")

    def net_location(self, net):
        source = self.base.driver.get(net)
        if source is None:
            raise EcoFailure(f"base net {net} has no driver")
        if source[0] == "port":
            return self.layout["pins"].get(net, (0.0, 0.0))
        return self.location(source[0])

    def held_wiring(self, net):
        return sorted(self.layout["wiring"].get(net, set()) & HELD_LAYERS)

    # CANDIDATE CUT NETS

    def clock_nets(self):
        nets = set()
        for name, cell in self.base.cells.items():
            for pin in cell.clock_pins:
                for net in self.base.pin_nets(name, pin):
                    while net and net not in nets:
                        nets.add(net)
                        source = self.base.driver.get(net)
                        if source is None or source[0] == "port":
                            break
                        kind = self.base.kind(source[0])
                        inputs = self.base.item_inputs(source[0]) if kind in ("comb", "assign") else []
                        if kind == "gate":
                            net = self.base.pin_net(source[0], "CLK")
                        elif len(inputs) == 1:
                            net = inputs[0]
                        else:
                            break
        return nets

    def build_index(self):
        excluded = self.clock_nets()
        self.index = defaultdict(list)
        for net, value in self.base_sim.values.items():
            if value in (0, self.mask) or net in excluded:
                continue
            source = self.base.driver.get(net)
            if source is None:
                continue
            instance = source[0]
            if instance != "port":
                if instance in self.spares or instance.startswith("assign#"):
                    continue
                if self.base.kind(instance) not in ("comb", "flop", "macro"):
                    continue
            self.index[value].append(net)

    def choose(self, nets, anchor):
        def rank(net):
            return (len(self.held_wiring(net)) > 0, distance(self.net_location(net), anchor), net)
        return min(nets, key=rank)

    # POINTS

    def points(self):
        patterns = self.args.ignore_port
        base_points = {key: value for key, value in self.base_sim.compare_points().items() if not ignored(key, patterns)}
        patched_points = {key: value for key, value in self.patched_sim.compare_points().items()
                          if not ignored(key, patterns)}
        self.point_count = len(patched_points)
        self.patched_points = patched_points
        changed = sorted(key for key, value in patched_points.items() if key in base_points and base_points[key] != value)
        new = sorted(key for key in patched_points if key not in base_points)
        self.dropped = sorted(key for key in base_points if key not in patched_points)
        return changed, new

    def endpoint_walk(self, instance, pin):
        """Moves an endpoint up through buffers that drive it alone, so that they stay in the path."""
        through = []
        while True:
            net = self.base.pin_net(instance, pin) if instance != "port" else pin
            source = self.base.driver.get(net)
            if source is None or source[0] == "port" or len(self.base.loads.get(net, [])) != 1:
                break
            driver = source[0]
            cell = self.base.cells.get(driver)
            if cell is None or cell.kind != "comb" or driver in self.spares:
                break
            inputs = cell.inputs()
            if len(inputs) != 1 or cell.functions.get(source[1], "").replace(" ", "") not in (f"{inputs[0]}", f"({inputs[0]})"):
                break
            through.append(driver)
            instance, pin = driver, inputs[0]
        return instance, pin, through

    def enable_nets(self, design, instance):
        gates, root = design.clock_path(instance)
        return [design.pin_net(gate, "ENA") for gate in gates], root

    def state_cut(self, key):
        """The base net that carries a register's state, and whether it is inverted."""
        if key in self.new_registers:
            spare = self.new_registers[key]["spare"]
            return {"kind": "state", "net": self.base.pin_net(spare, "QN"), "inverted": True, "register": key}
        instance = self.base_registers[key]
        for pin in self.base.cells[instance].outputs():
            net = self.base.pin_net(instance, pin)
            if net is None:
                continue
            value = self.base_sim.values[net]
            stored = self.base_sim.state[instance]
            if value == stored:
                return {"kind": "register", "net": net, "inverted": False}
            if value == ~stored & self.mask:
                return {"kind": "register", "net": net, "inverted": True}
        raise EcoFailure(f"register {instance} has no output in the base")

    def plan_point(self, point):
        kind, _, rest = point.partition(" ")
        if kind == "port":
            if self.patched.netlist.ports.get(rest) != "output" or self.base.netlist.ports.get(rest) != "output":
                raise EcoFailure(f"{point}: an output port must exist in both netlists")
            instance, pin, through = self.endpoint_walk("port", rest)
            return {"point": point, "source": rest, "endpoint": [instance, pin], "through": through}
        if kind == "macro":
            instance, pin_bit = rest.split(" ")
            pin, bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin_bit).groups()
            nets = self.patched.pin_nets(instance, pin)
            base_nets = self.base.pin_nets(instance, pin)
            if not base_nets:
                raise EcoFailure(f"{point}: macro {instance} is not in the base")
            source = nets[len(nets) - 1 - int(bit)]
            endpoint_instance, endpoint_pin, through = instance, f"{pin}[{bit}]", []
            net = base_nets[len(base_nets) - 1 - int(bit)]
            walked = self.endpoint_walk_net(net)
            if walked:
                endpoint_instance, endpoint_pin, through = walked
            return {"point": point, "source": source, "endpoint": [endpoint_instance, endpoint_pin], "through": through}
        words = rest.split(" ")
        key = words[0]
        patched_instance = self.patched_registers[key]
        base_instance = self.base_registers.get(key)
        if len(words) == 2:
            pin = words[1]
            if base_instance is None:
                raise EcoFailure(f"{point}: a new register with a live {pin} cannot be a spare flop")
            instance, pin, through = self.endpoint_walk(base_instance, pin)
            return {"point": point, "source": self.patched.pin_net(patched_instance, pin),
                    "endpoint": [instance, pin], "through": through}
        if self.patched.kind(patched_instance) != "flop":
            raise EcoFailure(f"{point}: only flops can change")
        patched_enable, _, _ = self.patched_sim.enable(patched_instance)
        enables, _ = self.enable_nets(self.patched, patched_instance)
        data = self.patched.pin_net(patched_instance, "D")
        if base_instance is None:
            spare = self.new_registers[key]["spare"]
            endpoint = [spare, "D"]
            through = []
        else:
            base_enable, _, _ = self.base_sim.enable(base_instance)
            instance, pin, through = self.endpoint_walk(base_instance, "D")
            endpoint = [instance, pin]
            if base_enable == patched_enable:
                return {"point": point, "source": data, "endpoint": endpoint, "through": through}
            if base_enable != self.mask:
                raise EcoFailure(f"{point}: the clock gate's enable changes, which a metal-only edit cannot follow")
        if patched_enable == self.mask:
            return {"point": point, "source": data, "endpoint": endpoint, "through": through}
        # A gated register becomes a free-running flop that holds its own value.
        hold = f"hold:{key}"
        self.virtual[hold] = {"enables": enables, "data": data, "state": self.state_cut(key)}
        return {"point": point, "source": hold, "endpoint": endpoint, "through": through}

    def endpoint_walk_net(self, net):
        loads = self.base.loads.get(net, [])
        if len(loads) != 1:
            return None
        instance, pin, _ = loads[0]
        source = self.base.driver.get(net)
        if source is None or source[0] == "port":
            return None
        cell = self.base.cells.get(source[0])
        if cell is None or cell.kind != "comb" or len(cell.inputs()) != 1 or source[0] in self.spares:
            return None
        if cell.functions.get(source[1], "").replace(" ", "").strip("()") != cell.inputs()[0]:
            return None
        return self.endpoint_walk(source[0], cell.inputs()[0])

    # NEW REGISTERS

    def place_new_registers(self, new_points):
        self.new_registers = {}
        taken = set()
        for point in new_points:
            kind, _, rest = point.partition(" ")
            if kind != "register":
                raise EcoFailure(f"{point}: only registers can be added, as spare flops")
            words = rest.split(" ")
            key = words[0]
            if len(words) == 2:
                if self.patched_points[point] != self.mask:
                    raise EcoFailure(f"{point}: a spare flop has no {words[1]}")
                continue
            instance = self.patched_registers[key]
            if self.patched.kind(instance) != "flop":
                raise EcoFailure(f"{point}: a new latch cannot be a spare flop")
            _, root = self.enable_nets(self.patched, instance)
            region = region_of(key)
            module = key.rsplit(".", 1)[0] + "." if "." in key else ""
            neighbours = [location for name, location in self.layout["locations"].items()
                          if module and name.startswith(module) and name in self.base.cells]
            candidates = [spare for spare in self.free.values()
                          if spare["function"] == "FLOP" and spare["clock"] == root and spare["name"] not in taken
                          and (region is None or spare["region"] == region)]
            if not candidates:
                raise EcoFailure(f"no free spare flop of group {root} in region {region or 'any'} for register {key}")
            anchor = centroid(neighbours) if neighbours else centroid(spare["location"] for spare in candidates)
            chosen = min(candidates, key=lambda spare: (distance(spare["location"], anchor), spare["name"]))
            taken.add(chosen["name"])
            self.new_registers[key] = {"spare": chosen["name"], "region": chosen["region"], "clock": root,
                                       "patched": instance}

    # CUT

    def source_cut(self, net):
        if net in ("1'b0", "1'b1"):
            return {"kind": "constant", "value": int(net[-1])}
        source = self.patched.driver.get(net)
        if source is None:
            raise EcoFailure(f"patched net {net} has no driver")
        instance, pin, bit = source
        if instance == "port":
            if self.base.netlist.ports.get(net) != "input":
                raise EcoFailure(f"input port {net} is not in the base")
            return {"kind": "port", "net": net, "inverted": False}
        kind = self.patched.kind(instance)
        if kind in ("flop", "latch"):
            key = register_key(instance)
            value = self.patched_sim.values[net]
            stored = self.patched_sim.state[instance]
            if key in self.new_registers:
                cut = self.state_cut(key)
                cut["inverted"] = value == stored
                return cut
            base_instance = self.base_registers.get(key)
            if base_instance is None:
                raise EcoFailure(f"register {key} is read by the patch but is neither in the base nor new")
            cut = self.state_cut(key)
            if value != stored:
                cut["inverted"] = not cut["inverted"]
            return cut
        if kind == "macro":
            nets = self.base.pin_nets(instance, pin)
            if not nets:
                raise EcoFailure(f"macro {instance} is not in the base")
            return {"kind": "macro", "net": nets[len(nets) - 1 - bit], "inverted": False}
        if kind == "gate":
            raise EcoFailure(f"patched net {net} is a gated clock read as data")
        cell = self.patched.cells.get(instance)
        if cell is not None and not cell.inputs():
            return {"kind": "constant", "value": 1 if self.patched_sim.values[net] else 0}
        return None

    def unheld(self, cut, anchor):
        """A net of the same or the opposite value for a cut whose own net has held-layer wiring."""
        if cut["kind"] in ("constant", "state") or not self.held_wiring(cut["net"]):
            return cut
        value = self.base_sim.values[cut["net"]]
        for flip, signature in ((False, value), (True, ~value & self.mask)):
            candidates = [net for net in self.index.get(signature, []) if not self.held_wiring(net)]
            if candidates:
                return {**cut, "kind": "signature", "net": self.choose(candidates, anchor),
                        "inverted": cut["inverted"] != flip}
        return cut

    def walk(self, start, anchor, index):
        pending = [start]
        visited = set()
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in self.cuts:
                self.reached[net].add(index)
                continue
            if net in self.expanded:
                instance = self.expanded[net]
                if instance == "virtual":
                    entry = self.virtual[net]
                    pending.extend(entry["enables"] + [entry["data"]])
                else:
                    pending.extend(self.patched.item_inputs(instance))
                continue
            if net in self.virtual:
                self.expanded[net] = "virtual"
                entry = self.virtual[net]
                pending.extend(entry["enables"] + [entry["data"]])
                continue
            cut = self.source_cut(net)
            if cut is None:
                value = self.patched_sim.values[net]
                if value not in (0, self.mask):
                    for inverted, signature in ((False, value), (True, ~value & self.mask)):
                        candidates = self.index.get(signature)
                        if candidates:
                            cut = {"kind": "signature", "net": self.choose(candidates, anchor), "inverted": inverted}
                            break
            if cut is not None:
                self.cuts[net] = self.unheld(cut, anchor)
                self.reached[net].add(index)
                continue
            instance = self.patched.driver[net][0]
            self.expanded[net] = instance
            self.cells.add(instance)
            if len(self.cells) > LARGEST_PATCH:
                raise EcoFailure(f"the patch passed {LARGEST_PATCH} cells, so the change is too large for spares")
            pending.extend(self.patched.item_inputs(instance))

    def run(self):
        changed, new = self.points()
        self.place_new_registers(new)
        self.build_index()
        self.virtual = {}
        self.cuts = {}
        self.expanded = {}
        self.cells = set()
        self.plans = []
        for point in changed + [point for point in new if len(point.split(" ")) == 2]:
            self.plans.append(self.plan_point(point))
        self.reached = defaultdict(set)
        for index, plan in enumerate(self.plans):
            instance = plan["endpoint"][0]
            anchor = self.layout["pins"].get(plan["endpoint"][1], (0.0, 0.0)) if instance == "port" \
                else self.location(instance)
            plan["anchor"] = anchor
            self.walk(plan["source"], anchor, index)
        self.move_new_registers()
        return changed, new

    def move_new_registers(self):
        """Takes for each new register the spare flop nearest to the logic that feeds and reads it."""
        states = [cut for cut in self.cuts.values() if cut["kind"] == "state"]
        states += [entry["state"] for entry in self.virtual.values() if entry["state"]["kind"] == "state"]
        taken = {entry["spare"] for entry in self.new_registers.values()}
        for key, entry in sorted(self.new_registers.items()):
            own = next(index for index, plan in enumerate(self.plans) if plan["point"] == f"register {key}")
            points = [self.net_location(cut["net"]) for net, cut in self.cuts.items()
                      if own in self.reached[net] and cut["kind"] not in ("state", "constant")]
            readers = {index for net, cut in self.cuts.items() if cut.get("register") == key
                       for index in self.reached[net] if index != own}
            points += [self.plans[index]["anchor"] for index in sorted(readers)]
            if not points:
                continue
            target = centroid(points)
            candidates = [spare for spare in self.free.values()
                          if spare["function"] == "FLOP" and spare["clock"] == entry["clock"]
                          and spare["region"] == entry["region"]
                          and (spare["name"] == entry["spare"] or spare["name"] not in taken)]
            chosen = min(candidates, key=lambda spare: (distance(spare["location"], target), spare["name"]))
            if chosen["name"] == entry["spare"]:
                continue
            old_net = self.base.pin_net(entry["spare"], "QN")
            new_net = self.base.pin_net(chosen["name"], "QN")
            taken.discard(entry["spare"])
            taken.add(chosen["name"])
            entry["spare"] = chosen["name"]
            for state in states:
                if state.get("register") == key and state["net"] == old_net:
                    state["net"] = new_net
            self.plans[own]["endpoint"] = [chosen["name"], "D"]
            self.plans[own]["anchor"] = chosen["location"]

    # PATCH MODULE

    def write_patch(self, folder):
        names = {}
        inputs = []
        for net, cut in sorted(self.cuts.items()):
            if cut["kind"] == "constant":
                names[net] = f"1'b{cut['value']}"
                continue
            name = f"cut{len(inputs)}"
            inputs.append({"input": name, "patched": net, **cut})
            names[net] = f"~{name}" if cut["inverted"] else name
        wires = {}
        for net in self.expanded:
            wires[net] = f"n{len(wires)}"
            names[net] = wires[net]
        lines = []
        for net, instance in self.expanded.items():
            if instance == "virtual":
                entry = self.virtual[net]
                state = entry["state"]
                state_name = f"cut{len(inputs)}"
                inputs.append({"input": state_name, "patched": f"state of {net[5:]}", **state})
                state_text = f"~{state_name}" if state["inverted"] else state_name
                enable = " & ".join(names[enable] for enable in entry["enables"])
                lines.append(f"  assign {names[net]} = (({enable}) & {names[entry['data']]}) | "
                             f"(~({enable}) & {state_text});")
                continue
            master, connections = self.patched.netlist.instances[instance]
            cell = self.patched.cells[instance]
            pin = self.patched.driver[net][1]
            pins = {input_pin: names[bits[0]] for input_pin, bits in connections.items()
                    if bits and cell.directions[input_pin] == "input"}
            lines.append(f"  assign {names[net]} = {verilog_expression(cell.functions[pin], pins)};")
        outputs = []
        for plan in self.plans:
            name = f"out{len(outputs)}"
            outputs.append(name)
            plan["output"] = name
            lines.append(f"  assign {name} = {names[plan['source']]};")
        ports = [item["input"] for item in inputs] + outputs
        text = ["// generated by scripts/eco_patch.py extract", f"module eco_patch ({', '.join(ports)});"]
        text += [f"  input {item['input']};" for item in inputs]
        text += [f"  output {name};" for name in outputs]
        text += [f"  wire {name};" for name in wires.values()]
        text += lines + ["endmodule", ""]
        (folder / "patch.v").write_text("\n".join(text))
        self.inputs = inputs


def verilog_expression(text, pins):
    out = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^]", text):
        if token in pins:
            out.append(f"({pins[token]})")
        elif token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append(" & ")
        elif token in ("+", "|"):
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token in "01()":
            out.append({"0": "1'b0", "1": "1'b1"}.get(token, token))
        else:
            raise EcoFailure(f"open pin {token} in '{text}'")
    return "".join(out)


def extract(args):
    started = time.time()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    extraction = Extraction(args)
    changed, new = extraction.run()
    extraction.write_patch(folder)
    patch = {
        "patterns": extraction.width,
        "seed": args.seed,
        "points": extraction.point_count,
        "changed": changed,
        "new": new,
        "dropped": extraction.dropped,
        "plans": extraction.plans,
        "inputs": extraction.inputs,
        "new_registers": extraction.new_registers,
        "patched_cells": sorted(extraction.patched.netlist.instances[name][0] for name in extraction.cells),
        "held": {item["net"]: extraction.held_wiring(item["net"]) for item in extraction.inputs},
        "seconds": round(time.time() - started, 1),
    }
    (folder / "patch.json").write_text(json.dumps(patch, indent=1) + "\n")
    print(f"extract: {extraction.point_count} compare points, {len(changed)} changed, {len(new)} new, "
          f"{len(extraction.dropped)} only in the base")
    print(f"extract: {len(extraction.inputs)} cut nets, {len(extraction.cells)} patched cells, "
          f"{len(extraction.new_registers)} new registers, {patch['seconds']} s")


# SPARE ASSIGNMENT

class Assignment:
    def __init__(self, args):
        self.args = args
        self.folder = Path(args.out)
        self.patch = json.loads((self.folder / "patch.json").read_text())
        library = read_liberty(args.liberty)
        self.library = library
        self.base = Design(read_verilog(args.base_v), library)
        self.layout = read_def(args.base_def)
        self.spares = read_spares(args.spares)
        self.free = free_spares(self.spares, self.base)
        self.mapped = read_verilog(args.mapped)
        self.tables = DelayTables(args.liberty)
        self.limits = {}
        self.new_registers = self.patch["new_registers"]
        for key, entry in self.new_registers.items():
            if entry["spare"] not in self.free:
                raise EcoFailure(f"spare flop {entry['spare']} for register {key} is no longer free")
            del self.free[entry["spare"]]

    def location(self, instance):
        if instance in self.spares:
            return tuple(self.spares[instance]["location"])
        if instance in self.layout["locations"]:
            return self.layout["locations"][instance]
        raise EcoFailure(f"no placement for {instance}")

    def net_location(self, net):
        source = self.base.driver.get(net)
        if source is None:
            raise EcoFailure(f"base net {net} has no driver")
        if source[0] == "port":
            return self.layout["pins"].get(net, (0.0, 0.0))
        return self.location(source[0])

    def endpoint_location(self, plan):
        instance, pin = plan["endpoint"]
        if instance == "port":
            return self.layout["pins"].get(pin, (0.0, 0.0))
        return self.location(instance)

    def run(self):
        mapped = self.mapped
        alias = dict(mapped.assigns)

        def resolve(net):
            seen = set()
            while net in alias:
                if net in seen:
                    raise EcoFailure(f"assign loop through {net} in the mapped patch")
                seen.add(net)
                net = alias[net]
            return net

        # CELLS OF THE MAPPED PATCH
        inputs = {item["input"]: item for item in self.patch["inputs"]}
        self.cells = {}
        driver = {}
        for name, (master, connections) in mapped.instances.items():
            function = function_of(master)
            if function not in FUNCTIONS:
                raise EcoFailure(f"the mapped patch uses {master}, which no spare provides")
            cell = self.library[master]
            pins = {}
            for pin, bits in connections.items():
                if len(bits) != 1:
                    raise EcoFailure(f"mapped cell {name} pin {pin} is not one bit")
                pins[pin] = resolve(bits[0])
            output = cell.outputs()[0]
            if output not in pins:
                continue
            driver[pins[output]] = name
            self.cells[name] = {"master": master, "function": function, "pins": pins, "output": output}
        constants = {}
        for plan in self.patch["plans"]:
            net = resolve(plan["output"])
            if net in ("1'b0", "1'b1"):
                constants.setdefault(net, []).append(plan)
            elif net not in driver and net not in inputs:
                raise EcoFailure(f"mapped output {plan['output']} for {plan['point']} has no driver")
            plan["net"] = net

        # FIXED ENDS
        loads = defaultdict(list)
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if pin != cell["output"]:
                    loads[net].append(name)
        endpoint_loads = defaultdict(list)
        for plan in self.patch["plans"]:
            endpoint_loads[plan["net"]].append(self.endpoint_location(plan))
        self.driver = driver
        self.loads = loads
        self.endpoint_loads = endpoint_loads
        self.inputs = inputs
        self.used = {}
        self.buffered = []
        self.homes()
        self.place()
        self.refine()
        for _ in range(3):
            if not self.buffer():
                break
            self.refine()

        # BASE NETS
        self.net_names = {}
        for net, item in inputs.items():
            self.net_names[net] = item["net"]
        count = 0
        for net in sorted(self.driver, key=lambda net: self.driver[net]):
            count += 1
            self.net_names[net] = f"eco_{count}"
        self.constant_ends(constants)

    # HOME REGIONS
    # Each cell takes spares of the units that its endpoints belong to, so that a lane's logic
    # stays in the lanes' clusters and leaves the spares of other units for their own changes. A
    # port's logic belongs to the unit of most of the registers it reads. Either lane's clusters
    # serve, because the two lanes are placed interleaved and one lane's clusters alone are too
    # few beside its pipeline registers.

    def cone(self, net):
        cells = set()
        read = []
        pending = [net]
        while pending:
            net = pending.pop()
            if net in self.inputs:
                read.append(self.inputs[net])
                continue
            name = self.driver.get(net)
            if name is None or name in cells:
                continue
            cells.add(name)
            cell = self.cells[name]
            pending += [other for pin, other in cell["pins"].items() if pin != cell["output"]]
        return cells, read

    def homes(self):
        self.home = defaultdict(set)
        for plan in self.patch["plans"]:
            cells, read = self.cone(plan["net"])
            kind, _, rest = plan["point"].partition(" ")
            region = region_of(rest.split(" ")[0]) if kind == "register" else None
            if region is None:
                votes = Counter()
                for item in read:
                    source = self.base.driver.get(item["net"])
                    if source and source[0] != "port" and self.base.kind(source[0]) in ("flop", "latch"):
                        votes[region_of(source[0])] += 1
                votes.pop(None, None)
                region = votes.most_common(1)[0][0] if votes else None
            home = enclosing(region) if region else set()
            for name in cells:
                self.home[name] |= home

    # PLACEMENT

    def net_driver(self, net):
        """Location and master of a patch net's driver, or None while it is unplaced."""
        if net in self.driver:
            name = self.driver[net]
            if name not in self.used:
                return None
            return self.used[name]["location"], self.spares[self.used[name]["spare"]]["master"]
        if net in self.inputs:
            base_net = self.inputs[net]["net"]
            source = self.base.driver.get(base_net)
            master = None if source is None or source[0] == "port" else self.base.netlist.instances[source[0]][0]
            return self.net_location(base_net), master
        return None

    def net_loads(self, net):
        """Placed loads of a patch net as (location, master, pin)."""
        found = []
        for name in self.loads.get(net, []):
            if name in self.used:
                spare = self.spares[self.used[name]["spare"]]
                for pin, other in self.cells[name]["pins"].items():
                    if other == net and pin != self.cells[name]["output"]:
                        found.append((spare["location"], spare["master"], pin))
        for plan in self.patch["plans"]:
            if plan["net"] == net:
                instance, pin = plan["endpoint"]
                master = self.base.netlist.instances[instance][0] if instance in self.base.netlist.instances else None
                found.append((self.endpoint_location(plan), master, pin.split("[")[0]))
        return found

    def connections(self, name):
        """Locations of the placed pins that a cell joins."""
        cell = self.cells[name]
        found = []
        for pin, net in cell["pins"].items():
            if pin == cell["output"]:
                found += [location for location, _, _ in self.net_loads(net)]
                continue
            source = self.net_driver(net)
            if source is not None:
                found.append(source[0])
        return found

    joined = connections

    def cost(self, spare, known):
        return sum(distance(spare["location"], location) for location in known)

    def candidates(self, name):
        """Free spares of the cell's kind, in its home regions where there are any. An inverter or
        buffer of the patch takes an x4 spare only when no weaker one is free, since an x4 input
        loads the net before it about three times as much and the x4 spares serve as buffers."""
        cell = self.cells[name]
        found = [spare for spare in self.free.values() if spare["function"] == cell["function"]]
        if cell.get("strong"):
            found = [spare for spare in found if strength(spare["master"]) >= STRONG_DRIVE]
        else:
            found = [spare for spare in found if strength(spare["master"]) < STRONG_DRIVE] or found
        home = [spare for spare in found if spare["region"] in self.home.get(name, ())]
        return home or found

    def place(self):
        """Greedy assignment: the cell with most placed neighbours takes the free spare of its kind
        that costs least."""
        unplaced = set(self.cells)
        while unplaced:
            name, known = max(((name, self.connections(name)) for name in sorted(unplaced)),
                              key=lambda item: len(item[1]))
            self.take(name, known)
            unplaced.discard(name)

    def take(self, name, known):
        cell = self.cells[name]
        candidates = self.candidates(name)
        if not candidates:
            raise EcoFailure(f"no free spare {cell['function']} for mapped cell {name}")
        if cell.get("strong"):
            # A buffer goes beside its driver, which is what it relieves.
            near = self.net_driver(cell["pins"]["A"])[0]
            spare = min(candidates, key=lambda spare: (distance(spare["location"], near), self.cost(spare, known),
                                                       spare["name"]))
        elif known:
            spare = min(candidates, key=lambda spare: (self.cost(spare, known), spare["name"]))
        else:
            points = [entry["location"] for entry in self.used.values()] or \
                     [endpoint for ends in self.endpoint_loads.values() for endpoint in ends]
            target = centroid(points)
            spare = min(candidates, key=lambda spare: (distance(spare["location"], target), spare["name"]))
        del self.free[spare["name"]]
        self.used[name] = {"spare": spare["name"], "location": tuple(spare["location"])}

    def refine(self, passes=6):
        """Moves each cell to the free spare of its kind that lowers its cost most."""
        for _ in range(passes):
            moved = 0
            for name in sorted(self.cells):
                if name not in self.used or self.cells[name].get("strong"):
                    continue
                known = self.connections(name)
                current = self.spares[self.used[name]["spare"]]
                candidates = self.candidates(name)
                if not candidates:
                    continue
                best = min(candidates, key=lambda spare: (self.cost(spare, known), spare["name"]))
                if self.cost(best, known) < self.cost(current, known) - 0.01 or \
                        (current["region"] not in self.home.get(name, ()) and best["region"] in self.home.get(name, ())):
                    del self.free[best["name"]]
                    self.free[current["name"]] = current
                    self.used[name] = {"spare": best["name"], "location": tuple(best["location"])}
                    moved += 1
            if not moved:
                break

    # BUFFERS
    # A spare BUFx4 costs about 45 to 75 ps at the slow corner, which a weak spare gate gains back
    # only on a long wire. A net whose driver is weaker than x4 takes a spare BUFx4 beside its
    # driver where the patch loads it beyond the break-even load of that driver, read from the
    # delay tables. On a base net only the patch's own pins and wire count.

    def break_even(self, master):
        """Load beyond which a spare BUFx4 beside the driver is faster than the driver alone."""
        if master not in self.limits:
            buffer = self.buffer_master()
            near = self.library[buffer].capacitance.get("A", 0.0) + self.args.wire_capacitance * BUFFER_REACH
            limit = float("inf")
            for step in range(1, 400):
                load = 0.25 * step
                if self.tables.delay(master, load) > self.tables.delay(master, near) + self.tables.delay(buffer, load):
                    limit = load
                    break
            self.limits[master] = limit
        return self.limits[master]

    def buffer_master(self):
        masters = sorted({spare["master"] for spare in self.spares.values()
                          if spare["function"] == "BUF" and strength(spare["master"]) >= STRONG_DRIVE})
        if not masters:
            raise EcoFailure(f"no spare buffer of x{STRONG_DRIVE} or more in the table")
        return masters[0]

    def estimated_load(self, nets):
        source = self.net_driver(nets[0])
        ends = [end for net in nets for end in self.net_loads(net)]
        pins = sum(self.library[master].capacitance.get(pin, 0.0) for _, master, pin in ends
                   if master in self.library)
        points = [location for location, _, _ in ends] + ([source[0]] if source else [])
        return self.args.wire_capacitance * tree_length(points) + pins

    def buffer(self):
        # Inputs of the patch that read one base net share its wire.
        groups = defaultdict(list)
        for net in sorted(self.inputs):
            groups[self.inputs[net]["net"]].append(net)
        groups = list(groups.values()) + [[net] for net in sorted(self.driver)]
        added = 0
        for nets in groups:
            source = self.net_driver(nets[0])
            loads = [load for net in nets for load in self.loads.get(net, [])]
            if source is None or strength(source[1]) >= STRONG_DRIVE or \
                    not any(self.net_loads(net) for net in nets) or loads and all(self.cells[load].get("strong")
                                                                                  for load in loads):
                continue
            load = self.estimated_load(nets)
            if load <= self.break_even(source[1]):
                continue
            name = f"buffer_{len(self.buffered) + 1}"
            buffered = f"{name}_out"
            for load_name in loads:
                pins = self.cells[load_name]["pins"]
                for pin, other in list(pins.items()):
                    if other in nets:
                        pins[pin] = buffered
            for plan in self.patch["plans"]:
                if plan["net"] in nets:
                    plan["net"] = buffered
            self.loads[buffered] = sorted(set(loads))
            self.endpoint_loads[buffered] = [end for net in nets for end in self.endpoint_loads.pop(net, [])]
            for net in nets:
                self.loads.pop(net, None)
            self.loads[nets[0]] = [name]
            self.driver[buffered] = name
            self.cells[name] = {"master": None, "function": "BUF", "pins": {"A": nets[0], "Y": buffered},
                                "output": "Y", "strong": True}
            if nets[0] in self.driver:
                self.home[name] = set(self.home.get(self.driver[nets[0]], ()))
            else:
                self.home[name] = set().union(*(self.home.get(load, set()) for load in self.loads[buffered]))
            self.take(name, self.connections(name))
            self.cells[name]["master"] = self.spares[self.used[name]["spare"]]["master"]
            self.buffered.append({"net": nets[0], "driver": source[1], "load": load, "buffer": name})
            added += 1
        return added

    def constant_ends(self, constants):
        for net, plans in constants.items():
            target = centroid(self.endpoint_location(plan) for plan in plans)
            if net == "1'b0":
                ties = [spare for spare in self.spares.values() if spare["function"] == "TIE"]
                tie = min(ties, key=lambda spare: distance(spare["location"], target))
                self.net_names[net] = tie["tie"]
                continue
            candidates = [spare for spare in self.free.values() if spare["function"] == "INV"]
            if not candidates:
                raise EcoFailure("no free spare inverter for a constant 1")
            spare = min(candidates, key=lambda spare: distance(spare["location"], target))
            del self.free[spare["name"]]
            name = f"one_{spare['name']}"
            self.net_names[net] = f"eco_one_{len(self.used)}"
            self.cells[name] = {"master": spare["master"], "function": "INV", "pins": {"Y": net}, "output": "Y"}
            self.used[name] = {"spare": spare["name"], "location": tuple(spare["location"])}

    # EDIT

    def moves(self):
        moves = []
        new_nets = set()
        for name, cell in sorted(self.cells.items(), key=lambda item: self.used[item[0]]["spare"]):
            spare = self.spares[self.used[name]["spare"]]
            for pin, net in sorted(cell["pins"].items()):
                target = self.net_names[net]
                if target.startswith("eco_"):
                    new_nets.add(target)
                old = "-" if pin == cell["output"] else spare["tie"]
                moves.append((spare["name"], pin, old, target, cell["function"]))
        for plan in self.patch["plans"]:
            instance, pin = plan["endpoint"]
            target = self.net_names[plan["net"]]
            if instance == "port":
                old = pin
            elif instance in self.spares:
                old = self.spares[instance]["tie"]
            else:
                old = self.base.pin_net(instance, pin) if "[" not in pin else \
                    self.base.pin_nets(instance, pin.split("[")[0])[
                        len(self.base.pin_nets(instance, pin.split("[")[0])) - 1 - int(pin.split("[")[1][:-1])]
            moves.append((instance, pin, old, target, plan["point"]))
        return moves, new_nets

    def write(self, started):
        moves, new_nets = self.moves()
        touched = set()
        for instance, pin, old, new, _ in moves:
            if old != "-":
                touched.add(old)
            touched.add(new)
        held = {net: sorted(self.layout["wiring"].get(net, set()) & HELD_LAYERS) for net in touched}
        held = {net: layers for net, layers in held.items() if layers}

        # EDIT SCRIPT
        lines = [
            f"# generated by scripts/eco_patch.py assign for {self.args.name}",
            "set block [ord::get_db_block]",
            "",
            "proc eco_find {kind name} {",
            "  set block [ord::get_db_block]",
            "  set found [$block find$kind $name]",
            "  if {$found eq \"NULL\"} {",
            "    set found [$block find$kind [string map {\\[ \\\\\\[ \\] \\\\\\]} $name]]",
            "  }",
            "  if {$found eq \"NULL\"} {",
            "    error \"eco: no [string tolower $kind] $name\"",
            "  }",
            "  return $found",
            "}",
            "",
            "proc eco_lift {args} {",
            "  set held {}",
            "  foreach object $args {",
            "    if {$object ne \"NULL\" && [$object isDoNotTouch]} {",
            "      $object setDoNotTouch 0",
            "      lappend held $object",
            "    }",
            "  }",
            "  return $held",
            "}",
            "",
            "# The old net is checked first, so that the edit stops on a base it was not made for. Spare",
            "# gates and tie nets are dont_touch, which bars any change of their connections, so the flag is",
            "# lifted for the move alone.",
            "proc eco_move {instance pin old new} {",
            "  set inst [eco_find Inst $instance]",
            "  set iterm [$inst findITerm $pin]",
            "  if {$iterm eq \"NULL\"} {",
            "    error \"eco: no pin $instance/$pin\"",
            "  }",
            "  set net [$iterm getNet]",
            "  set current [expr {$net eq \"NULL\" ? \"-\" : [string map {\\\\ {}} [$net getName]]}]",
            "  if {$current ne $old} {",
            "    error \"eco: $instance/$pin is on $current, not $old\"",
            "  }",
            "  set target [eco_find Net $new]",
            "  set held [eco_lift $inst $net $target]",
            "  if {$net ne \"NULL\"} {",
            "    $iterm disconnect",
            "  }",
            "  $iterm connect $target",
            "  foreach object $held {",
            "    $object setDoNotTouch 1",
            "  }",
            "}",
            "",
            "proc eco_port {port old new} {",
            "  set bterm [eco_find BTerm $port]",
            "  set current [string map {\\\\ {}} [[$bterm getNet] getName]]",
            "  if {$current ne $old} {",
            "    error \"eco: port $port is on $current, not $old\"",
            "  }",
            "  set target [eco_find Net $new]",
            "  set held [eco_lift [$bterm getNet] $target]",
            "  $bterm disconnect",
            "  $bterm connect $target",
            "  foreach object $held {",
            "    $object setDoNotTouch 1",
            "  }",
            "}",
            "",
            "# NEW NETS",
        ]
        for net in sorted(new_nets, key=lambda name: (len(name), name)):
            lines.append(f"odb::dbNet_create $block {net}")
        lines += ["", "# SPARE GATES"]
        for instance, pin, old, new, _ in moves:
            if instance in self.spares and self.spares[instance]["function"] != "FLOP":
                lines.append(f"eco_move {tcl_word(instance)} {pin} {tcl_word(old)} {tcl_word(new)}")
        lines += ["", "# ENDPOINTS"]
        for instance, pin, old, new, _ in moves:
            if instance in self.spares and self.spares[instance]["function"] != "FLOP":
                continue
            if instance == "port":
                lines.append(f"eco_port {tcl_word(pin)} {tcl_word(old)} {tcl_word(new)}")
            else:
                lines.append(f"eco_move {tcl_word(instance)} {tcl_word(pin)} {tcl_word(old)} {tcl_word(new)}")
        lines.append("")

        # TABLE OF SPARES
        rows = ["spare\tmaster\tregion\tfunction\tnets"]
        report_spares = []
        for key, entry in sorted(self.new_registers.items()):
            spare = self.spares[entry["spare"]]
            qn = self.base.pin_net(spare["name"], "QN")
            plan = next(plan for plan in self.patch["plans"] if plan["point"] == f"register {key}")
            nets = f"D={self.net_names[plan['net']]} QN={qn}"
            rows.append(f"{spare['name']}\t{spare['master']}\t{spare['region']}\tregister {key}\t{nets}")
            net = plan["net"]
            ends = [self.used[self.driver[net]]["location"]] if net in self.driver else \
                [self.net_location(self.net_names[net])] if net in self.inputs else []
            state = [item["input"] for item in self.patch["inputs"] if item["net"] == qn]
            ends += [self.used[load]["location"] for input_name in state for load in self.loads.get(input_name, [])]
            report_spares.append((spare, f"register {key}", nets, self.spare_distance(spare, ends)))
        for name, cell in sorted(self.cells.items(), key=lambda item: self.used[item[0]]["spare"]):
            spare = self.spares[self.used[name]["spare"]]
            nets = " ".join(f"{pin}={self.net_names[net]}" for pin, net in sorted(cell["pins"].items()))
            rows.append(f"{spare['name']}\t{spare['master']}\t{spare['region']}\t{cell['function']}\t{nets}")
            report_spares.append((spare, cell["function"], nets, self.spare_distance(spare, self.joined(name))))

        # REPORT
        patch = self.patch
        report = [f"ECO {self.args.name}: functional patch on spare cells", ""]
        report.append(f"Compare points: {patch['points']} by random simulation of {patch['patterns']} patterns "
                      f"(seed {patch['seed']}), {len(patch['changed'])} changed, {len(patch['new'])} new, "
                      f"{len(patch['dropped'])} only in the base.")
        report += ["", "Changed and new points, and the endpoint that takes the new logic:"]
        for plan in patch["plans"]:
            through = f" (through {', '.join(plan['through'])})" if plan["through"] else ""
            report.append(f"  {plan['point']}: {plan['endpoint'][0]}/{plan['endpoint'][1]}{through} "
                          f"on {self.net_names[plan['net']]}")
        report += ["", "Cut nets of the base (inputs of the patch):"]
        for item in patch["inputs"]:
            layers = ",".join(patch["held"].get(item["net"], [])) or "none"
            report.append(f"  {item['net']}: {item['kind']}{', inverted' if item['inverted'] else ''}, "
                          f"for {item['patched']}, held-layer wiring {layers}")
        report += ["", f"Patched netlist cells between the cut and the points: {len(patch['patched_cells'])} "
                   f"({', '.join(f'{count} {master}' for master, count in sorted(Counter(patch['patched_cells']).items()))})"]
        by_kind = Counter((spare["region"], function.split(" ")[0]) for spare, function, _, _ in report_spares)
        report += ["", "Cells of the patch by kind and region:"]
        regions = sorted({region for region, _ in by_kind})
        kinds = [kind for kind in ["register"] + FUNCTIONS if any(key[1] == kind for key in by_kind)]
        report.append("  " + f"{'region':10}" + "".join(f"{kind:>9}" for kind in kinds) + f"{'total':>9}")
        for region in regions:
            counts = [by_kind.get((region, kind), 0) for kind in kinds]
            report.append("  " + f"{region:10}" + "".join(f"{count:>9}" for count in counts) + f"{sum(counts):>9}")
        report.append("  " + f"{'total':10}" + "".join(f"{sum(by_kind.get((region, kind), 0) for region in regions):>9}"
                                                     for kind in kinds) + f"{len(report_spares):>9}")
        report += ["", "Spares used, with the Manhattan distance to the farthest pin they join (um):"]
        for spare, function, nets, far in report_spares:
            report.append(f"  {spare['name']:28} {function:44} {far:7.1f}  {nets}")
        report += ["", f"Nets loaded beyond the break-even load of a driver weaker than x{STRONG_DRIVE}, each given a "
                   f"spare buffer (wire at {self.args.wire_capacitance:g} fF/um, delays at {TABLE_SLEW:g} ps slew):"]
        for entry in self.buffered:
            spare = self.used[entry["buffer"]]["spare"]
            report.append(f"  {self.net_names[entry['net']]:24} {entry['driver'] or 'port':26} {entry['load']:5.1f} fF "
                          f"over {self.break_even(entry['driver']):4.1f} fF  {spare}")
        if not self.buffered:
            report.append("  none")
        away = sorted(self.used[name]["spare"] for name in self.cells
                      if self.home.get(name) and self.spares[self.used[name]["spare"]]["region"] not in self.home[name])
        report.append(f"Spares outside the regions of their endpoints' units: {', '.join(away) or 'none'}.")
        report += ["", f"Touched nets: {len(touched)}, of which {len(new_nets)} new."]
        if held:
            report.append("FAIL held-layer wiring on touched nets:")
            report += [f"  {net}: {', '.join(layers)}" for net, layers in sorted(held.items())]
        else:
            report.append("No touched net has wiring on a held layer (M1, V6, M7, V7, M8, V8, M9).")
        report.append(f"Run time: extraction {patch['seconds']} s, assignment {time.time() - started:.1f} s.")
        (self.folder / "report.txt").write_text("\n".join(report) + "\n")
        if held:
            for name in ("edit.tcl", "touched_nets.txt", "spares_used.tsv"):
                (self.folder / name).unlink(missing_ok=True)
            raise EcoFailure(f"{len(held)} touched nets have held-layer wiring, see {self.folder / 'report.txt'}")
        (self.folder / "edit.tcl").write_text("\n".join(lines))
        (self.folder / "touched_nets.txt").write_text("".join(f"{net}\n" for net in sorted(touched)))
        (self.folder / "spares_used.tsv").write_text("\n".join(rows) + "\n")
        print(f"assign: {len(report_spares)} spares, {len(touched)} touched nets, {len(moves)} pin moves")

    def spare_distance(self, spare, ends):
        return max((distance(spare["location"], end) for end in ends), default=0.0)


def assign(args):
    started = time.time()
    assignment = Assignment(args)
    assignment.run()
    assignment.write(started)


# SCREEN

def screen(args):
    started = time.time()
    library = read_liberty(args.liberty)
    edited = Design(read_verilog(args.edited_v), library)
    patched = Design(read_verilog(args.patched_v), library)
    path = Path(args.spares_used)
    if not path.is_file():
        raise EcoFailure(f"missing {path}")
    renames = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "spare\tmaster\tregion\tfunction\tnets":
        raise EcoFailure(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise EcoFailure(f"{path}:{number}: {len(fields)} fields, not 5")
        if fields[3].startswith("register "):
            renames[fields[0]] = fields[3].split(" ", 1)[1]
    edited_points = Simulation(edited, args.patterns, args.seed, renames=renames).compare_points()
    patched_points = Simulation(patched, args.patterns, args.seed).compare_points()
    patterns = args.ignore_port
    compared = 0
    failures = []
    for point, value in sorted(patched_points.items()):
        if ignored(point, patterns):
            continue
        compared += 1
        if point not in edited_points:
            failures.append(f"FAIL {point}: not in the edited netlist")
        elif edited_points[point] != value:
            wrong = bin(edited_points[point] ^ value).count("1")
            failures.append(f"FAIL {point}: differs in {wrong} of {args.patterns} patterns")
    extra = sum(1 for point in edited_points if point not in patched_points and not ignored(point, patterns))
    for line in failures[:50]:
        print(line)
    print(f"screen: {compared} compare points, {compared - len(failures)} equal and {len(failures)} not, "
          f"over {args.patterns} random patterns (seed {args.seed}); {extra} points only in the edited netlist; "
          f"{time.time() - started:.1f} s")
    if failures:
        raise EcoFailure(f"the edited netlist differs from the patched netlist at {len(failures)} points")


# REGISTER NAMES
# The spare flops that became registers of the patch take those registers' names in a copy of the
# routed netlist, so that the equivalence check pairs them with the RTL's registers by name.

def rename(args):
    path = Path(args.spares_used)
    if not path.is_file():
        raise EcoFailure(f"missing {path}")
    keys = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) == 5 and fields[3].startswith("register "):
            keys[fields[0]] = fields[3].split(" ", 1)[1]
    if not keys:
        raise EcoFailure(f"{path}: no spare flop takes a register")
    names = {}
    for instance in read_verilog(args.patched_v).instances:
        key = register_key(instance)
        if key in keys.values():
            names.setdefault(key, []).append(instance)
    text = Path(args.netlist).read_text()
    for spare, key in sorted(keys.items()):
        if len(names.get(key, [])) != 1:
            raise EcoFailure(f"register {key} is not one instance of the patched netlist")
        pattern = re.compile(rf"^(\s*\S+\s+){re.escape(spare)}(\s*\()", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{names[key][0]} {match.group(2)}", text)
        if count != 1:
            raise EcoFailure(f"spare flop {spare} is declared {count} times in {args.netlist}")
        print(f"rename: {spare} -> {names[key][0]}")
    Path(args.out).write_text(text)


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(prog="eco_patch.py")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("rename")
    command.add_argument("--spares-used", required=True)
    command.add_argument("--patched-v", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    for name in ("extract", "assign", "screen"):
        command = commands.add_parser(name)
        command.add_argument("--liberty", nargs="+", required=True)
        command.add_argument("--patched-v", required=True)
        command.add_argument("--patterns", type=int, default=4096)
        command.add_argument("--seed", type=int, default=1)
        command.add_argument("--ignore-port", nargs="*", default=[])
        if name in ("extract", "assign"):
            command.add_argument("--base-v", required=True)
            command.add_argument("--base-def", required=True)
            command.add_argument("--spares", required=True)
            command.add_argument("--out", required=True)
        if name == "assign":
            command.add_argument("--mapped", required=True)
            command.add_argument("--wire-capacitance", type=float, required=True)
            command.add_argument("--name", default="close_hold")
        if name == "screen":
            command.add_argument("--edited-v", required=True)
            command.add_argument("--spares-used", required=True)
    args = parser.parse_args()
    if args.command == "rename":
        try:
            rename(args)
        except (EcoFailure, NetlistError) as error:
            print(f"FAIL {error}")
            return 1
        return 0
    for path in args.liberty + [args.patched_v] + [getattr(args, key) for key in ("base_v", "base_def", "edited_v")
                                                   if getattr(args, key, None)]:
        if not Path(path).is_file():
            print(f"FAIL missing input {path}")
            return 1
    try:
        {"extract": extract, "assign": assign, "screen": screen}[args.command](args)
    except (EcoFailure, NetlistError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
