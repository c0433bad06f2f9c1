import gzip
import random
import re
from collections import defaultdict


class NetlistError(Exception):
    pass


# LIBERTY

class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "comb"
        self.state = None
        self.next_state = None
        self.clear = None
        self.preset = None
        self.clock_pins = set()
        self.capacitance = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def python_expression(text, names):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!()*&+|^']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise NetlistError(f"cannot read Liberty function '{text}'")
    out = []
    previous = None
    for token in tokens:
        if token in ("*", "&"):
            out.append(" & ")
        elif token in ("+", "|"):
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token == "!":
            out.append("~")
        elif token == "'":
            raise NetlistError(f"postfix inversion in '{text}'")
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("-1")
        elif token in ("(", ")"):
            if token == "(" and previous not in (None, "(", "!", "*", "&", "+", "|", "^"):
                out.append(" & ")
            out.append(token)
        else:
            if previous not in (None, "(", "!", "*", "&", "+", "|", "^"):
                out.append(" & ")
            names.add(token)
            out.append(f"v[{token!r}]")
        previous = token
    return "".join(out)


def read_liberty(paths):
    cells = {}
    header = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            stack = []
            cell = None
            for line in stream:
                if "{" in line:
                    match = header.match(line)
                    group = (match.group(1), match.group(2).strip()) if match else ("", "")
                    stack.append(group)
                    if group[0] == "cell":
                        cell = LibraryCell(group[1])
                        cells[cell.name] = cell
                    elif group[0] in ("ff", "latch") and cell is not None:
                        cell.kind = "flop" if group[0] == "ff" else "latch"
                        cell.state = [name.strip() for name in group[1].split(",")]
                    closes = line.count("}")
                    for _ in range(closes):
                        stack.pop()
                    continue
                if "}" in line:
                    for _ in range(line.count("}")):
                        stack.pop()
                    if not stack:
                        cell = None
                    continue
                if cell is None or ":" not in line:
                    continue
                match = attribute.match(line)
                if not match:
                    continue
                key, value = match.groups()
                group = stack[-1]
                if key == "direction" and group[0] in ("pin", "bus"):
                    if len(stack) >= 2 and stack[-2][0] == "bus":
                        continue
                    cell.directions[group[1]] = value
                elif key == "capacitance" and group[0] == "pin":
                    cell.capacitance[group[1]] = float(value)
                elif key == "function" and group[0] in ("pin", "bus"):
                    cell.functions[group[1]] = value
                elif key == "state_function" and group[0] == "pin":
                    cell.functions[group[1]] = value
                elif key in ("next_state", "data_in") and group[0] in ("ff", "latch"):
                    cell.next_state = value
                elif key == "clear" and group[0] in ("ff", "latch"):
                    cell.clear = value
                elif key == "preset" and group[0] in ("ff", "latch"):
                    cell.preset = value
                elif key == "clock_gating_integrated_cell":
                    cell.kind = "gate"
                elif key in ("clock", "clock_gate_clock_pin") and value == "true" and group[0] == "pin":
                    cell.clock_pins.add(group[1])
    for cell in cells.values():
        if cell.kind == "comb" and any(pin not in cell.functions for pin in cell.outputs()):
            cell.kind = "macro"
    return cells


class Evaluator:
    """Compiled output functions of one library cell over bit-parallel integers."""

    def __init__(self, cell):
        self.cell = cell
        self.outputs = {}
        for pin, text in cell.functions.items():
            if cell.directions.get(pin) != "output":
                continue
            names = set()
            code = python_expression(text, names)
            self.outputs[pin] = (eval(f"lambda v: {code}"), names)
        self.state_code = None
        if cell.kind in ("flop", "latch"):
            names = set()
            self.state_code = eval(f"lambda v: {python_expression(cell.next_state, names)}")
            self.state_names = names
            self.async_pins = set()
            for text in (cell.clear, cell.preset):
                if text:
                    pins = set()
                    python_expression(text, pins)
                    self.async_pins |= pins
            # The stored value is taken as the captured D, so a cell whose state variable holds !D
            # is read through an inversion.
            probe = {name: 0 for name in names}
            probe["D"] = -1
            self.state_inverted = (self.state_code(probe) & 1) == 0
            probe["D"] = 0
            if ((self.state_code(probe) & 1) == 0) == self.state_inverted:
                raise NetlistError(f"{cell.name}: next state does not follow D with scan and clear off")


# VERILOG

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+"
                   r"|\d+|[(){}\[\]:;,.=#]|\S", re.S)


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.port_order = []
        self.buses = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def constant_bits(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    if any(character in "xXzZ" for character in digits):
        raise NetlistError(f"unknown bits in constant {token}")
    value = int(digits, base)
    width = int(size) if size else 32
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


def read_verilog(path):
    with open(path) as stream:
        text = stream.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("/*", "//"))]
    position = 0
    netlist = Netlist()

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected '{expected}' and found '{token}' at token {position}")
        position += 1
        return token

    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def reference():
        token = take()
        if token == "{":
            bits = []
            while True:
                if peek() == "}":
                    take()
                    return bits
                bits.extend(reference())
                if peek() == ",":
                    take()
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            raise NetlistError(f"{path}: unsized constant {token}")
        name = identifier(token)
        if peek() == "[":
            take()
            high = int(take())
            if peek() == ":":
                take()
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return netlist.bits(name)

    take("module")
    netlist.name = identifier(take())
    take("(")
    while peek() != ")":
        token = take()
        if token != ",":
            netlist.port_order.append(identifier(token))
    take(")")
    take(";")
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            bus = None
            if peek() == "[":
                take()
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                bus = (high, low)
            while True:
                name = identifier(take())
                if bus:
                    netlist.buses[name] = bus
                if token != "wire":
                    for bit in netlist.bits(name):
                        netlist.ports[bit] = token
                if take() == ";":
                    break
            continue
        if token == "assign":
            left = reference()
            take("=")
            right = reference()
            take(";")
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
            netlist.assigns.extend(zip(left, right))
            continue
        master = identifier(token)
        if peek() == "#":
            raise NetlistError(f"{path}: parameters on instance of {master}")
        name = identifier(take())
        take("(")
        connections = {}
        while peek() != ")":
            take(".")
            pin = identifier(take())
            take("(")
            connections[pin] = [] if peek() == ")" else reference()
            take(")")
            if peek() == ",":
                take()
        take(")")
        take(";")
        if name in netlist.instances:
            raise NetlistError(f"{path}: instance {name} twice")
        netlist.instances[name] = (master, connections)
    return netlist


# CONNECTIVITY AND SIMULATION

def register_key(name):
    """Instance name without the suffix that synthesis gives a register's kind."""
    return name.split("$_", 1)[0]


class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.evaluators = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.cells = {}
        for name, (master, connections) in netlist.instances.items():
            cell = library.get(master)
            if cell is None:
                if any(connections.values()):
                    raise NetlistError(f"no Liberty cell {master} for instance {name}")
                continue
            self.cells[name] = cell
            if master not in self.evaluators:
                self.evaluators[master] = Evaluator(cell)
            for pin, bits in connections.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{name}: pin {pin} not in {master}")
                for index, net in enumerate(bits):
                    site = (name, pin, len(bits) - 1 - index)
                    if direction == "output":
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = site
                    else:
                        self.loads[net].append(site)
        for index, (left, right) in enumerate(netlist.assigns):
            site = (f"assign#{index}", "Y", 0)
            if left in self.driver:
                raise NetlistError(f"net {left} has two drivers")
            self.driver[left] = site
            self.loads[right].append((f"assign#{index}", "A", 0))
        for port, direction in netlist.ports.items():
            if direction == "input":
                if port in self.driver:
                    raise NetlistError(f"input port {port} is driven")
                self.driver[port] = ("port", port, 0)
            else:
                self.loads[port].append(("port", port, 0))

    def kind(self, instance):
        cell = self.cells.get(instance)
        return cell.kind if cell else "assign"

    def pin_nets(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin, [])

    def pin_net(self, instance, pin):
        nets = self.pin_nets(instance, pin)
        return nets[0] if len(nets) == 1 else None

    def comb_order(self):
        """Combinational instances and assigns in an order in which every input is known."""
        pending = {}
        ready = []
        waiting = defaultdict(list)
        items = [name for name, cell in self.cells.items() if cell.kind == "comb"]
        items += [f"assign#{index}" for index in range(len(self.netlist.assigns))]
        for item in items:
            inputs = self.item_inputs(item)
            count = 0
            for net in set(inputs):
                source = self.driver.get(net)
                if source and source[0] != "port" and self.kind(source[0]) in ("comb", "assign"):
                    waiting[source[0]].append(item)
                    count += 1
            pending[item] = count
            if count == 0:
                ready.append(item)
        order = []
        while ready:
            item = ready.pop()
            order.append(item)
            for follower in waiting.get(item, ()):
                pending[follower] -= 1
                if pending[follower] == 0:
                    ready.append(follower)
        if len(order) != len(items):
            stuck = sorted(item for item, count in pending.items() if count > 0)[:5]
            raise NetlistError(f"combinational loop through {', '.join(stuck)}")
        return order

    def item_inputs(self, item):
        if item.startswith("assign#"):
            return [self.netlist.assigns[int(item[7:])][1]]
        master, connections = self.netlist.instances[item]
        cell = self.cells[item]
        return [net for pin, bits in connections.items() if cell.directions[pin] != "output" for net in bits]

    def clock_path(self, instance, pin="CLK"):
        """Clock gates between a register's clock pin and its root, and the root's name."""
        gates = []
        net = self.pin_net(instance, pin)
        for _ in range(200):
            source = self.driver.get(net)
            if source is None:
                return gates, None
            if source[0] == "port":
                return gates, source[1]
            name = source[0]
            root = re.match(r"u_root_(\w+)\.u_mux$", name)
            if root:
                return gates, root.group(1).upper()
            kind = self.kind(name)
            if kind == "gate":
                gates.append(name)
                net = self.pin_net(name, "CLK")
                continue
            if kind == "assign":
                net = self.netlist.assigns[int(name[7:])][1]
                continue
            inputs = self.item_inputs(name)
            if kind == "comb" and len(inputs) == 1:
                net = inputs[0]
                continue
            return gates, f"?{name}"
        return gates, None


def random_bits(seed, key, width):
    return random.Random(f"{seed}:{key}").getrandbits(width)


class Simulation:
    """Bit-parallel random simulation, cut at registers, latches, macros and input ports.

    Registers and input ports of the same name take the same values in every design simulated
    with the same seed, and so do the output pins of macros of the same name.
    """

    def __init__(self, design, width, seed, held=("scan_en", "test_mode"), renames=None):
        self.design = design
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.renames = renames or {}
        mask = self.mask
        values = {"1'b0": 0, "1'b1": mask}
        netlist = design.netlist
        for port, direction in netlist.ports.items():
            if direction == "input":
                values[port] = 0 if port in held else random_bits(seed, f"port:{port}", width)
        self.state = {}
        for name, cell in design.cells.items():
            master, connections = netlist.instances[name]
            if cell.kind in ("flop", "latch"):
                key = self.register(name)
                stored = random_bits(seed, f"register:{key}", width)
                self.state[name] = stored
                evaluator = design.evaluators[master]
                variable = (~stored & mask) if evaluator.state_inverted else stored
                state = {cell.state[0]: variable, cell.state[1]: ~variable & mask}
                for pin, (function, _) in evaluator.outputs.items():
                    for net in connections.get(pin, []):
                        values[net] = function(state) & mask
            elif cell.kind == "macro":
                for pin, bits in connections.items():
                    if cell.directions[pin] != "output":
                        continue
                    for index, net in enumerate(bits):
                        values[net] = random_bits(seed, f"macro:{name}:{pin}[{len(bits) - 1 - index}]", width)
        for net in list(design.loads):
            if net not in values and net not in design.driver:
                values[net] = random_bits(seed, f"undriven:{net}", width)
        self.values = values
        self.gate_outputs(pending=True)
        for item in design.comb_order():
            self.evaluate(item)
        self.gate_outputs(pending=False)

    def register(self, name):
        return register_key(self.renames.get(name, name))

    def gate_outputs(self, pending):
        # Gated clocks feed no data, so they are valued only to keep every net known.
        for name, cell in self.design.cells.items():
            if cell.kind != "gate":
                continue
            net = self.design.pin_net(name, "GCLK")
            if pending:
                self.values.setdefault(net, 0)
            else:
                self.values[net] = self.values.get(self.design.pin_net(name, "CLK"), 0) & self.enable_of_gate(name)

    def evaluate(self, item):
        values = self.values
        if item.startswith("assign#"):
            left, right = self.design.netlist.assigns[int(item[7:])]
            values[left] = values[right]
            return
        master, connections = self.design.netlist.instances[item]
        evaluator = self.design.evaluators[master]
        pins = {}
        for pin, bits in connections.items():
            if bits and evaluator.cell.directions[pin] != "output":
                pins[pin] = values[bits[0]]
        for pin, (function, names) in evaluator.outputs.items():
            bits = connections.get(pin)
            if bits:
                missing = names - pins.keys()
                if missing:
                    raise NetlistError(f"{item}: pins {', '.join(sorted(missing))} are open")
                values[bits[0]] = function(pins) & self.mask

    def enable_of_gate(self, gate):
        value = 0
        for pin in ("ENA", "SE"):
            net = self.design.pin_net(gate, pin)
            if net is None:
                raise NetlistError(f"clock gate {gate} has no {pin}")
            value |= self.values[net]
        return value

    def enable(self, instance):
        gates, root = self.design.clock_path(instance)
        value = self.mask
        for gate in gates:
            value &= self.enable_of_gate(gate)
        return value, gates, root

    def next_state(self, instance):
        """Stored value after the next clock edge, scan and clear inactive, with the gates' enables."""
        master, connections = self.design.netlist.instances[instance]
        evaluator = self.design.evaluators[master]
        pins = {pin: self.values[bits[0]] for pin, bits in connections.items()
                if bits and evaluator.cell.directions[pin] == "input"}
        missing = evaluator.state_names - pins.keys()
        if missing:
            raise NetlistError(f"{instance}: pins {', '.join(sorted(missing))} are open")
        variable = evaluator.state_code(pins) & self.mask
        data = (~variable & self.mask) if evaluator.state_inverted else variable
        if evaluator.cell.kind == "latch":
            return data
        enable, _, _ = self.enable(instance)
        return (enable & data) | (~enable & self.state[instance] & self.mask)

    def compare_points(self):
        """Every point that an edit must keep or change, by a name that both designs share."""
        design = self.design
        points = {}
        for name, cell in design.cells.items():
            master, connections = design.netlist.instances[name]
            if cell.kind == "flop":
                key = self.register(name)
                points[f"register {key}"] = self.next_state(name)
                for pin in sorted(design.evaluators[master].async_pins):
                    points[f"register {key} {pin}"] = self.values[connections[pin][0]]
            elif cell.kind == "macro":
                for pin, bits in connections.items():
                    if cell.directions[pin] != "input" or pin in cell.clock_pins or "clk" in pin.lower():
                        continue
                    for index, net in enumerate(bits):
                        points[f"macro {name} {pin}[{len(bits) - 1 - index}]"] = self.values[net]
        for port, direction in design.netlist.ports.items():
            if direction == "output":
                points[f"port {port}"] = self.values[port]
        return points


# DEF

ROUTING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b")


def statement_layers(chunk, via_layers):
    """Layers that one routing statement of a DEF net puts shapes on, vias by their cut layer."""
    tokens = re.findall(r"\(|\)|[^\s()]+", chunk.split(";")[0].split(" + ")[0])
    if not tokens:
        return set()
    layer = tokens[0]
    found = set()
    points = 0
    depth = 0
    skip = 0
    for token in tokens[1:]:
        if token == "(":
            depth += 1
            continue
        if token == ")":
            depth -= 1
            points += 1
            continue
        if depth or skip:
            skip = max(skip - 1, 0)
            continue
        if token == "RECT":
            found.add(layer)
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            skip = 1
        elif token in ("TAPER", "VIRTUAL"):
            continue
        else:
            number = re.match(r"VIA(\d)(\d)", token)
            if number:
                found.add(f"V{number.group(1)}")
            else:
                found |= via_layers.get(token, {f"via:{token}"})
    if points >= 1 and not (found - {layer}):
        found.add(layer)
    elif points >= 2:
        found.add(layer)
    return found


def read_def(path, want_wiring=True):
    """Placement of instances and pins, and for each net the held-layer wiring it has."""
    locations = {}
    masters = {}
    pins = {}
    wiring = {}
    via_layers = {}
    section = None
    units = 1000
    net = None
    layers = set()
    placed = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith(("COMPONENTS ", "PINS ", "NETS ", "VIAS ", "SPECIALNETS ")):
                    section = stripped.split()[0]
                    current = None
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                if section == "NETS" and net is not None:
                    wiring[net] = layers
                section = None
                net = None
                continue
            if section == "VIAS":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    via_layers[current] = set()
                for layer in re.findall(r"\b(V\d+)\b", stripped):
                    via_layers[current].add(layer)
            elif section == "COMPONENTS":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    current = fields[1].replace("\\", "")
                    masters[current] = fields[2]
                match = placed.search(stripped)
                if match and current:
                    locations[current] = (int(match.group(1)) / units, int(match.group(2)) / units)
            elif section == "PINS":
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                match = placed.search(stripped)
                if match and current:
                    pins[current] = (int(match.group(1)) / units, int(match.group(2)) / units)
            elif section == "NETS" and want_wiring:
                if stripped.startswith("- "):
                    if net is not None:
                        wiring[net] = layers
                    net = stripped.split()[1].replace("\\", "")
                    layers = set()
                for chunk in ROUTING.split(stripped)[1:]:
                    layers |= statement_layers(chunk, via_layers)
    return {"locations": locations, "masters": masters, "pins": pins, "wiring": wiring}
