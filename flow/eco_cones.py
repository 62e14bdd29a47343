#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists and a routed database

usage: eco_cones.py KIT OLD_SYNTH NEW_SYNTH START_DUMP PATCH_TCL REPORT FROZEN_TOML

ECO_PLANT_FAULT=swap makes a wrong patch on purpose, which the check of
the patched database must reject.

The endpoints whose logic changed are found by comparing the two netlists:
equal structure means equal logic, different simulation means changed
logic, and the rest is settled by a proof. The changed cones are copied
from the new netlist into the start database, and inside them every net
whose logic the old netlist already has, by structure or by proof, is taken
from the start database instead.
"""

import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

# Cells that end a combinational cone: flip-flops, latches, clock gates,
# ties, macros and the physical cells of the layout
BOUNDARY = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|TIE|fakeram|TAPCELL|FILLER|DECAP)")
TIES = {"TIELO": 0, "TIEHI": 1}
CLOCK_PINS = {"CLK", "clk"}


def base(master):
    """Function of a master without its drive and threshold voltage"""
    match = re.match(r"^(.*?)x\d[0-9p]*_ASAP7_75t_\w+$", master) or re.match(r"^(.*?)xp\d+_ASAP7_75t_\w+$", master)
    return match.group(1) if match else master


def db_name(name):
    """Name of a Verilog identifier as the layout database keeps it"""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    """A flat netlist: cells with their pins, and the driver of every net"""

    def __init__(self, directions):
        self.directions = directions
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)

    def add_cell(self, name, master, pins):
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            direction = self.directions.get((master, pin))
            if direction is None:
                sys.exit(f"eco: no direction for pin {pin} of {master}")
            if direction == "OUTPUT":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def add_port(self, name, net, direction):
        self.ports[name] = (net, direction)
        if direction == "INPUT":
            self.driver[net] = ("", name)
        else:
            self.loads[net].append(("", name))


def read_directions(dump):
    directions = {}
    with open(dump) as handle:
        for line in handle:
            if line.startswith("M "):
                _, master, pin, direction = line.split()
                directions[(master, pin)] = direction
    return directions


def read_verilog(path, directions):
    """Read a synthesized netlist of one flat module"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    netlist = Netlist(directions)
    identifier = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    declared = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    declared[f"{name}[{bit}]"] = direction.upper()
            else:
                declared[name] = direction.upper()
    for port, direction in declared.items():
        netlist.add_port(port, port, direction)
    if re.search(r"^\s*assign\b", text, flags=re.M):
        sys.exit(f"eco: {path} has assign statements, which this script does not read")
    cell = re.compile(r"^\s*([A-Za-z_]\w*)\s+" + identifier + r"\s*\((.*?)\);", flags=re.M | re.S)
    for master, name, body in cell.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.strip()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, flags=re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                nets = [net.strip() for net in re.findall(r"\\\S+\s|[^,{}\s]+", value[1:-1])]
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net.strip()
            else:
                pins[pin] = value
        netlist.add_cell(name, master, pins)
    return netlist


def read_dump(path, directions):
    """Read the start database's connectivity"""
    netlist = Netlist(directions)
    masters = {}
    pins = defaultdict(dict)
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "B":
                netlist.add_port(fields[1], fields[2], fields[3])
            elif fields[0] == "I":
                masters[fields[1]] = fields[2]
            elif fields[0] == "C":
                pins[fields[1]][fields[2]] = fields[3]
    for name, master in masters.items():
        netlist.add_cell(name, master, pins.get(name, {}))
    return netlist



def read_functions(kit_path):
    """Output functions of every cell in the kit's slow-corner Liberty"""
    kit = open(kit_path).read()
    libraries = re.search(r"set kit\(libs,SS\) \{([^}]*)\}", kit).group(1).split()
    functions = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            cell = pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if found and cell and pin:
                    functions[(cell, pin)] = parse_function(found.group(1))
    return functions


def read_drives(kit_path, masters):
    """Input capacitance (fF) and output tables (ps against fF) of masters at SS

    Each output keeps the worse of rise and fall of its first arc, for an
    input slew of 40 ps: (loads, delays, slews).
    """
    kit = open(kit_path).read()
    libraries = re.search(r"set kit\(libs,SS\) \{([^}]*)\}", kit).group(1).split()
    capacitance = {}
    tables = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            text = handle.read()
        for found in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = found.group(1)
            if cell not in masters:
                continue
            end = text.find("\n  cell (", found.end())
            body = text[found.end():end if end > 0 else len(text)]
            pins = list(re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for index, pin in enumerate(pins):
                part = body[pin.end():pins[index + 1].start() if index + 1 < len(pins) else len(body)]
                value = re.search(r"\n\s*capacitance\s*:\s*([\d.]+)", part)
                if value and re.search(r"direction\s*:\s*input", part):
                    capacitance[(cell, pin.group(1))] = float(value.group(1))
                if not re.search(r"direction\s*:\s*output", part):
                    continue
                arcs = {}
                for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    table = re.search(kind + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*"
                                      r"index_2\s*\(\"([^\"]*)\"\);\s*values\s*\(([^)]*)\)", part)
                    if not table:
                        break
                    slews = [float(item) for item in table.group(1).split(",")]
                    loads = [float(item) for item in table.group(2).split(",")]
                    rows = [[float(item) for item in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", table.group(3))]
                    row = min(range(len(slews)), key=lambda item: abs(slews[item] - 40))
                    arcs[kind] = (loads, rows[row])
                if len(arcs) == 4:
                    loads = arcs["cell_rise"][0]
                    delays = [max(rise, fall) for rise, fall in zip(arcs["cell_rise"][1], arcs["cell_fall"][1])]
                    slews = [max(rise, fall) for rise, fall in zip(arcs["rise_transition"][1], arcs["fall_transition"][1])]
                    tables[(cell, pin.group(1))] = (loads, delays, slews)
    if not tables:
        sys.exit(f"eco: no output table at SS in {', '.join(libraries)}")
    return capacitance, tables


def table_value(table, load, column):
    """Delay (column 1) or slew (column 2) of an output table at a load, linear beyond its ends"""
    loads, values = table[0], table[column]
    index = 1
    while index < len(loads) - 1 and loads[index] < load:
        index += 1
    low, high = loads[index - 1], loads[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


def load_of(table, slew):
    """Load at which an output table reaches a slew"""
    loads, slews = table[0], table[2]
    index = 1
    while index < len(loads) - 1 and slews[index] < slew:
        index += 1
    low, high = slews[index - 1], slews[index]
    return max(0.0, loads[index - 1] + (loads[index] - loads[index - 1]) * (slew - low) / (high - low))


def plain_name(name):
    """Name without the escapes of the layout database, as the timer prints it"""
    return name.replace("\\", "")


def read_slack(path):
    """Base timing of one corner: per net (slack, arrival, slew) and per endpoint pin slack, in ps"""
    nets = {}
    endpoints = {}

    def number(text):
        return None if text == "-" else float(text)

    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("# corner "):
            sys.exit(f"eco: {path} is not a slack dump")
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] == "N":
                nets[fields[1]] = tuple(number(field) for field in fields[2:])
            elif len(fields) == 3 and fields[0] == "E":
                endpoints[fields[1]] = number(fields[2])
            else:
                sys.exit(f"eco: cannot read line of {path}: {line.strip()}")
    if not nets or not endpoints:
        sys.exit(f"eco: {path} holds no nets or no endpoints")
    return nets, endpoints


def parse_function(text):
    """Liberty function as a tree of ('not', x), ('and', ...), ('or', ...), ('xor', ...)"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = expression()
            take()
            node = inner
        elif token in ("0", "1"):
            node = ("constant", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor",) + tuple(terms)

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    return expression()


def evaluate(tree, inputs, mask):
    kind = tree[0]
    if kind == "pin":
        return inputs[tree[1]]
    if kind == "constant":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], inputs, mask)
    values = [evaluate(item, inputs, mask) for item in tree[1:]]
    result = values[0]
    for value in values[1:]:
        if kind == "and":
            result &= value
        elif kind == "or":
            result |= value
        else:
            result ^= value
    return result


def smt(tree, inputs):
    kind = tree[0]
    if kind == "pin":
        return inputs[tree[1]]
    if kind == "constant":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], inputs)})"
    return f"({kind} {' '.join(smt(item, inputs) for item in tree[1:])})"


class Logic:
    """Simulation and proof of the nets of several netlists over shared leaves"""

    WIDTH = 2048

    def __init__(self, functions):
        self.functions = functions
        self.mask = (1 << self.WIDTH) - 1
        self.leaves = {}
        self.random = random.Random(1)

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.random.getrandbits(self.WIDTH)
        return self.leaves[key]

    def simulator(self, netlist, leaf_key):
        memo = {}

        def value(net):
            if net in memo:
                return memo[net]
            key = leaf_key(net)
            if key is not None:
                if key[0] == "constant":
                    memo[net] = self.mask if key[1] else 0
                else:
                    memo[net] = self.leaf(key)
                return memo[net]
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            tree = self.functions.get((master, pin))
            if tree is None:
                sys.exit(f"eco: no function for {master}/{pin}")
            inputs = {cell_pin: value(cell_net) for cell_pin, cell_net in pins.items()
                      if netlist.directions[(master, cell_pin)] != "OUTPUT"}
            memo[net] = evaluate(tree, inputs, self.mask)
            return memo[net]

        return value

    def prove(self, pairs, netlists):
        """Prove pairs of nets equal; each net is (netlist index, net name)"""
        if not pairs:
            return []
        lines = ["(set-option :produce-models false)"]
        leaf_names = {}

        def term(index, net):
            if (index, net) in defined_names:
                return defined_names[(index, net)]
            netlist, leaf_key = netlists[index]
            key = leaf_key(net)
            if key is not None:
                if key[0] == "constant":
                    return "true" if key[1] else "false"
                if key not in leaf_names:
                    leaf_names[key] = f"leaf{len(leaf_names)}"
                    lines.append(f"(declare-const {leaf_names[key]} Bool)")
                return leaf_names[key]
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            inputs = {cell_pin: term(index, cell_net) for cell_pin, cell_net in pins.items()
                      if netlist.directions[(master, cell_pin)] != "OUTPUT"}
            symbol = f"n{len(defined_names)}"
            lines.append(f"(define-fun {symbol} () Bool {smt(self.functions[(master, pin)], inputs)})")
            defined_names[(index, net)] = symbol
            return symbol

        # A side is a net, or an operator over sides
        def side(item):
            if item[0] == "constant":
                return "true" if item[1] else "false"
            if item[0] in ("and", "or"):
                return f"({item[0]} {' '.join(side(part) for part in item[1:])})"
            if item[0] == "not":
                return f"(not {side(item[1])})"
            return term(*item)

        defined_names = {}
        for first, second in pairs:
            left = side(first)
            right = side(second)
            lines.append(f"(push 1)(assert (not (= {left} {right})))(check-sat)(pop 1)")
        result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(lines) + "\n",
                                capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
            sys.exit(f"eco: the prover gave no answer for every pair: {result.stdout[:200]} {result.stderr[:200]}")
        return [answer == "unsat" for answer in answers]


class Shapes:
    """Structural identity of nets: equal numbers mean equal logic cones"""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, netlist):
        memo = {}

        def shape(net):
            if net in memo:
                return memo[net]
            if re.fullmatch(r"1'b[01]", net):
                memo[net] = self.intern(("constant", int(net[-1])))
                return memo[net]
            source = netlist.driver.get(net)
            if source is None:
                sys.exit(f"eco: net {net} has no driver")
            name, pin = source
            if name == "":
                memo[net] = self.intern(("port", pin))
                return memo[net]
            master, pins = netlist.cells[name]
            kind = base(master)
            if kind in TIES:
                memo[net] = self.intern(("constant", TIES[kind]))
            elif BOUNDARY.match(master):
                memo[net] = self.intern(("cell", name, pin))
            else:
                stack.append(net)
                inputs = tuple(sorted((input_pin, shape(input_net)) for input_pin, input_net in pins.items()
                                      if netlist.directions[(master, input_pin)] != "OUTPUT"))
                stack.pop()
                memo[net] = self.intern((kind, pin, inputs))
            return memo[net]

        stack = []
        return shape


def leaf_keys(netlist):
    """Leaf of a net: a port, a constant or an output of a boundary cell"""

    def key(net):
        if re.fullmatch(r"1'b[01]", net):
            return ("constant", int(net[-1]))
        source = netlist.driver.get(net)
        if source is None:
            sys.exit(f"eco: net {net} has no driver")
        name, pin = source
        if name == "":
            return ("port", pin)
        master = netlist.cells[name][0]
        if base(master) in TIES:
            return ("constant", TIES[base(master)])
        if BOUNDARY.match(master):
            return ("cell", db_name(name), pin)
        return None

    return key


def inputs_of(netlist, name):
    master, pins = netlist.cells[name]
    return [(pin, net) for pin, net in sorted(pins.items()) if netlist.directions[(master, pin)] != "OUTPUT"]


def main():
    kit_path, old_path, new_path, dump_path, patch_path, report_path, frozen_path = sys.argv[1:8]
    sys.setrecursionlimit(200000)
    directions = read_directions(dump_path)
    print(f"eco: reading {old_path}, {new_path} and {dump_path}")
    old = read_verilog(old_path, directions)
    new = read_verilog(new_path, directions)
    start = read_dump(dump_path, directions)
    shapes = Shapes()
    old_shape = shapes.of(old)
    new_shape = shapes.of(new)
    old_leaf = leaf_keys(old)
    new_leaf = leaf_keys(new)
    logic = Logic(read_functions(kit_path))
    old_value = logic.simulator(old, old_leaf)
    new_value = logic.simulator(new, new_leaf)
    netlists = [(old, old_leaf), (new, new_leaf)]

    # Compare every endpoint: inputs of boundary cells, and output ports
    endpoints = []
    for name, (master, pins) in sorted(new.cells.items()):
        if not BOUNDARY.match(master) or base(master) in TIES:
            continue
        if name not in old.cells:
            sys.exit(f"eco: {name} is new in the patched netlist; registers and macros cannot be added here")
        old_pins = old.cells[name][1]
        for pin, net in inputs_of(new, name):
            if pin not in old_pins:
                sys.exit(f"eco: pin {pin} of {name} is unconnected in the old netlist")
            endpoints.append((name, pin, old_pins[pin], net))
    for name, (master, pins) in old.cells.items():
        if BOUNDARY.match(master) and base(master) not in TIES and name not in new.cells:
            sys.exit(f"eco: {name} is missing from the patched netlist")
    for port, (net, direction) in sorted(new.ports.items()):
        if direction == "OUTPUT":
            endpoints.append(("", port, old.ports[port][0], net))

    changed = []
    to_prove = []
    same_shape = 0
    for endpoint in endpoints:
        name, pin, old_net, new_net = endpoint
        if old_shape(old_net) == new_shape(new_net):
            same_shape += 1
        elif old_value(old_net) != new_value(new_net):
            changed.append(endpoint)
        else:
            to_prove.append(endpoint)
    print(f"eco: {len(endpoints)} endpoints, {same_shape} of equal structure, {len(changed)} with a different "
          f"simulation, {len(to_prove)} to prove")
    proofs = logic.prove([((0, old_net), (1, new_net)) for _, _, old_net, new_net in to_prove], netlists)
    disproved = [endpoint for endpoint, equal in zip(to_prove, proofs) if not equal]
    changed += disproved
    print(f"eco: {len(proofs) - len(disproved)} proved equal, {len(disproved)} proved different")
    for name, pin, _, _ in changed:
        if name == "":
            sys.exit(f"eco: output port {pin} changed, which this patch does not handle")
        if pin in CLOCK_PINS:
            sys.exit(f"eco: the clock of {name} changed, which a logic patch cannot follow")
    changed.sort()

    # Logic of the start database by simulation
    # Its nets are matched against its own cells, never through the names
    # of the old netlist, because timing repair rebuilt parts of the
    # synthesized logic under the old names.
    start_leaf = leaf_keys(start)
    start_value = logic.simulator(start, start_leaf)
    start_by_value = defaultdict(list)
    for net, (name, pin) in start.driver.items():
        if name and directions.get((start.cells[name][0], pin)) == "OUTPUT":
            start_by_value[start_value(net)].append(net)
    netlists.append((start, start_leaf))

    # Find the nets of the changed cones that the start database already has
    matched = {}
    candidates = []
    seen = set()
    pending = [new_net for _, _, _, new_net in changed]
    while pending:
        net = pending.pop()
        if net in seen or new_leaf(net) is not None:
            continue
        seen.add(net)
        for start_net in start_by_value.get(new_value(net), [])[:3]:
            candidates.append((net, start_net))
        name = new.driver[net][0]
        pending += [input_net for _, input_net in inputs_of(new, name)]
    proofs = logic.prove([((1, net), (2, start_net)) for net, start_net in candidates], netlists)
    for (net, start_net), equal in zip(candidates, proofs):
        if equal and net not in matched:
            matched[net] = start_net
    print(f"eco: {len(candidates)} candidate nets tried, {sum(proofs)} proved equal to nets of the start database")

    # Build each changed cone from the new netlist
    new_cells = []
    new_cell_of = {}
    tie_nets = {}
    counter = {"cell": 0}

    def realize(net):
        key = new_leaf(net)
        if key is not None:
            if key[0] == "constant":
                return tie(key[1])
            if key[0] == "port":
                return start.ports[key[1]][0]
            cell = start.cells.get(key[1])
            if cell is None or key[2] not in cell[1]:
                sys.exit(f"eco: the start database has no net on {key[1]}/{key[2]}")
            return cell[1][key[2]]
        if net in matched:
            return matched[net]
        name, pin = new.driver[net]
        master = new.cells[name][0]
        if name not in new_cell_of:
            counter["cell"] += 1
            cell_name = f"eco_cell_{counter['cell']}"
            connections = {}
            for cell_pin, cell_net in new.cells[name][1].items():
                if directions[(master, cell_pin)] == "OUTPUT":
                    connections[cell_pin] = f"eco_net_{counter['cell']}_{cell_pin}"
            new_cell_of[name] = (cell_name, connections)
            for cell_pin, cell_net in inputs_of(new, name):
                connections[cell_pin] = realize(cell_net)
            new_cells.append((cell_name, master, name, connections))
        return new_cell_of[name][1][pin]

    def tie(value):
        if value not in tie_nets:
            counter["cell"] += 1
            cell_name = f"eco_cell_{counter['cell']}"
            master, pin = ("TIEHIx1_ASAP7_75t_R", "H") if value else ("TIELOx1_ASAP7_75t_R", "L")
            tie_nets[value] = f"eco_net_{counter['cell']}_{pin}"
            new_cells.append((cell_name, master, f"constant {value}", {pin: tie_nets[value]}))
        return tie_nets[value]

    # Count each changed cone as synthesized, back to its leaves
    whole = set()
    pending = [new_net for _, _, _, new_net in changed]
    while pending:
        net = pending.pop()
        if new_leaf(net) is not None:
            continue
        name = new.driver[net][0]
        if name in whole:
            continue
        whole.add(name)
        pending += [input_net for _, input_net in inputs_of(new, name)]

    reconnect = []
    for name, pin, _, new_net in changed:
        target = db_name(name)
        if target not in start.cells:
            sys.exit(f"eco: the start database has no cell {target}")
        reconnect.append((target, pin, start.cells[target][1].get(pin), realize(new_net)))

    # Plant a fault for the check's own test: two endpoints swap cones
    if os.environ.get("ECO_PLANT_FAULT") == "swap":
        (first, second) = reconnect[:2]
        reconnect[0] = first[:3] + (second[3],)
        reconnect[1] = second[:3] + (first[3],)
        print(f"eco: planted fault, {first[0]} and {second[0]} swap their cones")

    # Sweep the logic that drives nothing once the endpoints are moved
    loads = defaultdict(int)
    for net, items in start.loads.items():
        loads[net] = len(items)
    for cell_name, master, _, connections in new_cells:
        for cell_pin, cell_net in connections.items():
            if directions[(master, cell_pin)] != "OUTPUT":
                loads[cell_net] += 1
    for target, pin, old_net, new_net in reconnect:
        if old_net is not None:
            loads[old_net] -= 1
    removed = []
    pending = [old_net for _, _, old_net, _ in reconnect if old_net is not None]
    while pending:
        net = pending.pop()
        if loads[net] > 0 or net not in start.driver:
            continue
        name, pin = start.driver[net]
        if name == "" or name in removed:
            continue
        master, pins = start.cells[name]
        if BOUNDARY.match(master) and base(master) not in TIES:
            continue
        outputs = [cell_net for cell_pin, cell_net in pins.items() if directions[(master, cell_pin)] == "OUTPUT"]
        if any(loads[output] > 0 for output in outputs):
            continue
        removed.append(name)
        for cell_pin, cell_net in pins.items():
            if directions[(master, cell_pin)] != "OUTPUT":
                loads[cell_net] -= 1
                pending.append(cell_net)

    # Write the patch for the layout session
    def braced(text):
        return "{" + text + "}"

    with open(patch_path, "w") as patch:
        patch.write("# Functional ECO patch, written by flow/eco_cones.py\n")
        patch.write("set eco_new_cells {\n")
        for cell_name, master, origin, connections in new_cells:
            pairs = " ".join(f"{pin} {braced(net)}" for pin, net in sorted(connections.items()))
            patch.write(f"    {{{cell_name} {master} {{{pairs}}}}}\n")
        patch.write("}\nset eco_reconnect {\n")
        for target, pin, old_net, new_net in reconnect:
            patch.write(f"    {{{braced(target)} {pin} {braced(new_net)}}}\n")
        patch.write("}\nset eco_removed {\n")
        for name in removed:
            patch.write(f"    {braced(name)}\n")
        patch.write("}\n")

    # Check the patched database against the new netlist
    # Every changed endpoint is proved equal to its new cone, and every
    # other endpoint must simulate as in the start database.
    patched = Netlist(directions)
    moved = {(target, pin): new_net for target, pin, _, new_net in reconnect}
    for name, (master, pins) in start.cells.items():
        if name in removed:
            continue
        patched.add_cell(name, master, {pin: moved.get((name, pin), net) for pin, net in pins.items()})
    for cell_name, master, _, connections in new_cells:
        patched.add_cell(cell_name, master, connections)
    for port, (net, direction) in start.ports.items():
        patched.add_port(port, net, direction)
    patched_leaf = leaf_keys(patched)
    patched_value = logic.simulator(patched, patched_leaf)
    netlists.append((patched, patched_leaf))

    def net_at(netlist, name, pin):
        if name == "":
            return netlist.ports[pin][0]
        return netlist.cells[db_name(name)][1][pin]

    changed_keys = {(name, pin) for name, pin, _, _ in changed}
    unequal = []
    for name, pin, _, new_net in endpoints:
        if (name, pin) in changed_keys:
            continue
        if patched_value(net_at(patched, name, pin)) != start_value(net_at(start, name, pin)):
            unequal.append(f"{name} {pin}")
    proofs = logic.prove([((1, new_net), (3, net_at(patched, name, pin))) for name, pin, _, new_net in changed],
                         netlists)
    unequal += [f"{name} {pin}" for (name, pin, _, _), equal in zip(changed, proofs) if not equal]
    if unequal:
        sys.exit(f"eco: the patch is wrong at {len(unequal)} endpoints: {', '.join(unequal[:10])}")
    print(f"eco: checked the patch: {len(changed)} changed endpoints proved equal to the new netlist, "
          f"{len(endpoints) - len(changed)} others simulate as before")

    # Frozen table of the sign-off configuration, naming the removed cells
    with open(frozen_path, "w") as frozen:
        frozen.write("# Frozen release 1.1 layout of the ECO's sign-off configuration\n")
        frozen.write("# Written by flow/eco_cones.py (make eco-patch); the except list holds the\n")
        frozen.write("# start cells that the patch removes.\n")
        frozen.write("[frozen]\n")
        frozen.write('start = "build/flow/k2/7_eco.def"\n')
        frozen.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        frozen.write("except = [\n")
        for name in sorted(removed):
            escaped = name.replace("\\", "\\\\")
            frozen.write(f'  "{escaped}",\n')
        frozen.write("]\n")
        frozen.write('reason = "the cells listed drove only the logic of the changed endpoints, which the patch replaces, '
                     'and are removed with it"\n')

    # Report
    lines = [
        "Functional ECO patch",
        "",
        f"Endpoints compared: {len(endpoints)}",
        f"  of equal structure: {same_shape}",
        f"  proved equal: {len(to_prove) - len(disproved)}",
        f"  changed: {len(changed)} ({len(changed) - len(disproved)} by simulation, {len(disproved)} by proof)",
        f"Cells in the changed cones as synthesized: {len(whole)}",
        f"Cells copied from the synthesized netlist: {len(new_cells)}",
        f"Nets of the start database used inside the cones: {len(set(matched.values()))}",
        f"Cells of the start database removed: {len(removed)}",
        "",
        "Changed endpoints (cell, pin)",
    ]
    lines += [f"  {name} {pin}" for name, pin, _, _ in changed]
    lines += ["", "Copied cells (new name, master, name in the synthesized netlist)"]
    lines += [f"  {cell_name} {master} {origin}" for cell_name, master, origin, _ in new_cells]
    lines += ["", "Removed cells (name, master)"]
    lines += [f"  {name} {start.cells[name][0]}" for name in removed]
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"eco: {len(changed)} endpoints changed, {len(whole)} cells in their cones, "
          f"{len(new_cells)} copied, {len(removed)} removed")


if __name__ == "__main__":
    main()
