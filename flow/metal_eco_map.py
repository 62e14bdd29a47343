#!/usr/bin/env python3
"""Metal-only ECO patch onto the spare cells of the routed base

usage: metal_eco_map.py KIT OLD_SYNTH NEW_SYNTH SPARE_SYNTH START_DUMP CHAINS PATCH_TCL REPORT NEW_CHAINS
                       SETUP_SLACK HOLD_SLACK

OLD_SYNTH is the base's synthesis, NEW_SYNTH the patched RTL's with the
flow's settings and SPARE_SYNTH the patched RTL's on the spare types only.
METAL_ECO_REACH_UM is the farthest that a spare may lie from the pins that
it joins, and METAL_ECO_RULES names the rules that the mapping follows
(join, slack, drive, upstream). SETUP_SLACK and HOLD_SLACK are the base's timing at
SS and FF (flow/metal_eco_slack.tcl).

The changed endpoints are found by comparing OLD_SYNTH and NEW_SYNTH as
the functional ECO does. Their cones are built from SPARE_SYNTH, reusing
every net of the base that the prover shows equal, and each new cell takes
a free spare of its own type, the cells of the least setup slack first.
Nothing is written unless the patched connectivity is proved equal to
SPARE_SYNTH at every changed endpoint and simulates as the base at every
other one.
"""

import itertools
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import (BOUNDARY, CLOCK_PINS, TIES, Logic, Netlist, Shapes, base, db_name, evaluate, inputs_of,  # noqa: E402
                       leaf_keys, load_of, plain_name, read_directions, read_drives, read_dump, read_functions,
                       read_slack, read_verilog, table_value)

SPARE = re.compile(r"^spare_g(\d+)_")
SCAN_PINS = ("SI", "SE")
HOLD_BUFFER = re.compile(r"^hold\d+$")
SLEW_LIMIT_PS = 320.0
# Sign-off derates late cell delays and slews by 5%, and the estimate of
# a changed net keeps another 10% of the limit for the wire's own slope.
SLEW_FACTOR = 1.05
SLEW_AIM_PS = 0.9 * SLEW_LIMIT_PS
# Wire capacitance of the routed ECO nets, as extracted on the 1.4 base:
# 1.3 times the kit's 0.173 fF/um, because a net routed among held wires
# takes detours.
WIRE_FF_PER_UM = 0.23
GATE_PS = 60.0
# Delay of an x1 spare's wire at SS: 6.4 ps/fF of AO21x1 drive times the
# wire's capacitance
WIRE_PS_PER_UM = 6.4 * WIRE_FF_PER_UM
# An endpoint with less hold slack at FF than this gets no shorter path
HOLD_ROOM_PS = 20.0
# A late term may join this many gates up the old cone, at inputs with at
# least this setup slack at SS
CONE_LEVELS = 3
EARLY_ROOM_PS = 3 * GATE_PS


def refuse(message):
    sys.exit(f"metal eco: refused: {message}")


def read_places(path):
    places = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("L "):
                _, name, x, y = line.split()
                places[name] = (float(x), float(y))
    return places


def read_chains(path):
    """Chains as lists of (kind, name, clock), kind 'flop' or 'lockup'"""
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                chains.append([])
            elif fields[0] == "lockup":
                chains[-1].append(("lockup", fields[1], fields[3]))
            elif len(fields) == 2:
                chains[-1].append(("flop", fields[0], fields[1]))
            else:
                sys.exit(f"metal eco: cannot read chain line: {line.strip()}")
    return chains


def write_chains(path, chains):
    with open(path, "w") as handle:
        for index, members in enumerate(chains):
            flops = sum(1 for kind, _, _ in members if kind == "flop")
            handle.write(f"chain {index} {flops}\n")
            for kind, name, clock in members:
                if kind == "flop":
                    handle.write(f"  {name} {clock}\n")
                else:
                    handle.write(f"  lockup {name} on {clock}\n")


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def main():
    (kit_path, old_path, new_path, spare_path, dump_path, chains_path,
     patch_path, report_path, new_chains_path, setup_path, hold_path) = sys.argv[1:12]
    reach = float(os.environ["METAL_ECO_REACH_UM"])
    rules = os.environ.get("METAL_ECO_RULES", "join slack drive").split()
    print(f"metal eco: reach {reach:.0f} um, rules: {' '.join(rules) or 'none'}")
    sys.setrecursionlimit(200000)
    directions = read_directions(dump_path)
    print(f"metal eco: reading {old_path}, {new_path}, {spare_path} and {dump_path}")
    old = read_verilog(old_path, directions)
    new = read_verilog(new_path, directions)
    spare = read_verilog(spare_path, directions)
    start = read_dump(dump_path, directions)
    places = read_places(dump_path)
    logic = Logic(read_functions(kit_path))
    setup_nets, setup_ends = read_slack(setup_path)
    hold_nets, hold_ends = read_slack(hold_path)
    print(f"metal eco: base timing of {len(setup_nets)} nets at SS and {len(hold_nets)} at FF")

    def late(net):
        """Latest arrival of a base net at SS, in ps"""
        entry = setup_nets.get(plain_name(net))
        return entry[1] if entry and entry[1] is not None else None

    def early(net):
        entry = hold_nets.get(plain_name(net))
        return entry[1] if entry and entry[1] is not None else None

    def end_slack(table, name, pin):
        return table.get(plain_name(f"{db_name(name)}/{pin}"))

    # Compare every endpoint of the patched RTL with the base
    shapes = Shapes()
    old_shape = shapes.of(old)
    new_shape = shapes.of(new)
    old_leaf = leaf_keys(old)
    new_leaf = leaf_keys(new)
    old_value = logic.simulator(old, old_leaf)
    new_value = logic.simulator(new, new_leaf)
    new_registers = []
    endpoints = []
    for name, (master, pins) in sorted(new.cells.items()):
        if not BOUNDARY.match(master) or base(master) in TIES:
            continue
        if name not in old.cells:
            if not master.startswith("DFFHQN"):
                refuse(f"{name} ({master}) is a new cell of a kind that no spare provides")
            new_registers.append(name)
            continue
        old_pins = old.cells[name][1]
        for pin, net in inputs_of(new, name):
            if pin not in old_pins:
                refuse(f"pin {pin} of {name} is unconnected in the base")
            endpoints.append((name, pin, old_pins[pin], net))
    for name, (master, _) in old.cells.items():
        if BOUNDARY.match(master) and base(master) not in TIES and name not in new.cells:
            refuse(f"{name} is missing from the patched netlist; a metal change removes no register")
    for port, (net, direction) in sorted(new.ports.items()):
        if direction == "OUTPUT":
            endpoints.append(("", port, old.ports[port][0], net))
    changed = []
    to_prove = []
    for endpoint in endpoints:
        _, _, old_net, new_net = endpoint
        if old_shape(old_net) == new_shape(new_net):
            continue
        if old_value(old_net) != new_value(new_net):
            changed.append(endpoint)
        else:
            to_prove.append(endpoint)
    proofs = logic.prove([((0, old_net), (1, new_net)) for _, _, old_net, new_net in to_prove],
                         [(old, old_leaf), (new, new_leaf)])
    changed += [endpoint for endpoint, equal in zip(to_prove, proofs) if not equal]
    changed.sort()
    print(f"metal eco: {len(endpoints)} endpoints, {len(changed)} changed, {len(new_registers)} new registers")
    for name, pin, _, _ in changed:
        if name == "":
            refuse(f"output port {pin} changed; this stage moves no port")
        if pin in CLOCK_PINS:
            refuse(f"the clock of {name} changed")

    # Take the changed cones from the spare-type netlist
    for name in new_registers:
        if name not in spare.cells:
            refuse(f"new register {name} is not in the spare-type netlist")
        clock_net = spare.cells[name][1].get("CLK")
        if spare.driver.get(clock_net) != ("", "core_clk"):
            refuse(f"new register {name} is not clocked straight from core_clk, as the spare flip-flops are")
    spare_leaf_plain = leaf_keys(spare)
    register_spare = {}

    def spare_leaf(net):
        key = spare_leaf_plain(net)
        if key is not None and key[0] == "cell" and key[1] in register_spare:
            return ("cell", register_spare[key[1]], key[2])
        return key

    # Leaves of new registers are placeholders until spares are chosen
    for index, name in enumerate(new_registers):
        register_spare[db_name(name)] = f"metal_eco_register_{index}"
    spare_value = logic.simulator(spare, spare_leaf)
    start_leaf = leaf_keys(start)
    start_value = logic.simulator(start, start_leaf)
    start_by_value = defaultdict(list)
    for net, (name, pin) in start.driver.items():
        if name and not SPARE.match(name) and directions.get((start.cells[name][0], pin)) == "OUTPUT":
            start_by_value[start_value(net)].append(net)
    targets = []
    for name, pin, _, _ in changed:
        if name not in spare.cells or pin not in spare.cells[name][1]:
            refuse(f"{name}/{pin} is not in the spare-type netlist")
        targets.append(((name, pin), spare.cells[name][1][pin]))
    for name in new_registers:
        targets.append(((name, "D"), spare.cells[name][1]["D"]))
    candidates = []
    seen = set()
    pending = [net for _, net in targets]
    while pending:
        net = pending.pop()
        if net in seen or spare_leaf(net) is not None:
            continue
        seen.add(net)
        for start_net in start_by_value.get(spare_value(net), [])[:12]:
            candidates.append((net, start_net))
        pending += [input_net for _, input_net in inputs_of(spare, spare.driver[net][0])]
    netlists = [(spare, spare_leaf), (start, start_leaf)]
    proofs = logic.prove([((0, net), (1, start_net)) for net, start_net in candidates], netlists)
    equals = defaultdict(list)
    for (net, start_net), equal in zip(candidates, proofs):
        if equal:
            equals[net].append(start_net)
    print(f"metal eco: {len(candidates)} candidate nets tried, {len(equals)} nets of the cones found in the base")

    # Take the equal net of the base whose driver lies nearest to the
    # endpoint of the cone being built, since no repair can follow
    anchor = [None]

    def nearest_equal(net):
        options = equals[net]
        if anchor[0] is None:
            return options[0]
        return min(options, key=lambda option: distance(places.get(start.driver[option][0], anchor[0]), anchor[0]))

    # A port is read behind its port buffer, which every port must meet
    def port_net(port):
        net = start.ports[port][0]
        for name, pin in start.loads.get(net, []):
            master = start.cells[name][0] if name else ""
            if master.startswith("BUF"):
                outputs = [cell_net for cell_pin, cell_net in start.cells[name][1].items()
                           if directions[(master, cell_pin)] == "OUTPUT"]
                return outputs[0]
        refuse(f"port {port} has no buffer for a new load to share")

    # Build the new cells of the cones
    new_cells = {}
    order = []

    def realize(net):
        key = spare_leaf(net)
        if key is not None:
            if key[0] == "constant":
                return ("constant", key[1])
            if key[0] == "port":
                return port_net(key[1])
            if key[1] in register_spare.values():
                return f"{key[1]}_{key[2]}"
            cell = start.cells.get(key[1])
            if cell is None or key[2] not in cell[1]:
                refuse(f"the base has no net on {key[1]}/{key[2]}")
            return cell[1][key[2]]
        if net in equals:
            return nearest_equal(net)
        name, pin = spare.driver[net]
        master = spare.cells[name][0]
        if name not in new_cells:
            index = len(order)
            outputs = {cell_pin: f"metal_eco_net_{index}_{cell_pin}" for cell_pin in spare.cells[name][1]
                       if directions[(master, cell_pin)] == "OUTPUT"}
            new_cells[name] = {"master": master, "pins": dict(outputs), "outputs": outputs, "index": index}
            order.append(name)
            for cell_pin, cell_net in inputs_of(spare, name):
                new_cells[name]["pins"][cell_pin] = realize(cell_net)
        return new_cells[name]["outputs"][pin]

    # Find a term that the new function adds to the old one
    # Where the new function is the endpoint's old net ORed with an AND of
    # up to three nets of the base or of the new registers, a few
    # cells join them to the old net beside the endpoint, and the old cone
    # stays as it is. Otherwise the whole cone is built from spares.
    mask = logic.mask
    base_values = [(net, start_value(net)) for net, (name, pin) in start.driver.items()
                   if name and not SPARE.match(name) and directions.get((start.cells[name][0], pin)) == "OUTPUT"]
    register_values = [(spare.cells[name][1]["QN"], spare_value(spare.cells[name][1]["QN"])) for name in new_registers]
    netlists = [(spare, spare_leaf), (start, start_leaf)]

    def cone_cost(item, visited):
        if item in visited or spare_leaf(item) is not None or item in equals:
            return 0
        visited.add(item)
        return 1 + sum(cone_cost(input_net, visited) for _, input_net in inputs_of(spare, spare.driver[item][0]))

    # Estimate when a net of the term arrives at SS and at FF
    # A base net carries its own arrival, a new register's output that of
    # the base's flip-flops on average, and a cell of the cone one gate
    # more than its latest input.
    register_outputs = [net for net, (name, pin) in start.driver.items()
                        if name and start.cells[name][0].startswith("SDFH") and pin == "QN" and not SPARE.match(name)]
    register_late = sum(late(net) or 0.0 for net in register_outputs) / max(1, len(register_outputs))
    register_early = sum(early(net) or 0.0 for net in register_outputs) / max(1, len(register_outputs))
    estimates = {}

    def cone_arrival(item):
        if item in estimates:
            return estimates[item]
        key = spare_leaf(item)
        if key is not None:
            if key[0] == "cell" and key[1] in start.cells and key[2] in start.cells[key[1]][1]:
                base_net = start.cells[key[1]][1][key[2]]
                value = (late(base_net) or register_late, early(base_net) or register_early)
            elif key[0] == "port" and key[1] in start.ports:
                base_net = start.ports[key[1]][0]
                value = (late(base_net) or 0.0, early(base_net) or 0.0)
            else:
                value = (register_late, register_early)
        elif item in equals:
            option = nearest_equal(item)
            value = (late(option) or 0.0, early(option) or 0.0)
        else:
            inputs = [cone_arrival(input_net) for _, input_net in inputs_of(spare, spare.driver[item][0])]
            value = (max(arrival for arrival, _ in inputs) + GATE_PS, min(arrival for _, arrival in inputs) + GATE_PS / 4)
        estimates[item] = value
        return value

    def entry_arrival(entry):
        index, item, _ = entry
        if index == 1:
            return (late(item) or 0.0, early(item) or 0.0)
        return cone_arrival(item)

    # Pick the net of a term that enters the joining gate straight, so that
    # the term's last arrival after its gates is least
    # The straight net passes one gate, or two where it is inverted and the
    # others are ANDed too; the others pass the gates of their AND first.
    def term_cost(picked):
        best = None
        for straight in picked:
            rest = [entry for entry in picked if entry is not straight]
            arrival = entry_arrival(straight)[0] + GATE_PS * (2 if straight[2] and rest else 1)
            if rest:
                gates = 1 + (len(rest) if len(rest) > 1 else int(rest[0][2]))
                arrival = max(arrival, max(entry_arrival(entry)[0] for entry in rest) + GATE_PS * gates)
            if best is None or arrival < best[0]:
                best = (arrival, straight)
        return best

    # Gather the nets that can form a term: every net of the base, the new
    # registers and the nets of the cone that take a few cells, in both
    # polarities, that are 1 wherever the term must be
    def term_pool(net, need):
        cone_values = []
        pending = [net]
        seen_nets = set()
        while pending and len(seen_nets) < 400:
            item = pending.pop()
            if item in seen_nets or spare_leaf(item) is not None:
                continue
            seen_nets.add(item)
            if item != net and item not in equals and cone_cost(item, set()) <= 3:
                cone_values.append((item, spare_value(item)))
            pending += [input_net for _, input_net in inputs_of(spare, spare.driver[item][0])]
        pool = []
        for index, values in ((1, base_values), (0, register_values), (0, cone_values)):
            for item, value in values:
                for inverted in (False, True):
                    seen_value = value ^ mask if inverted else value
                    if not need & ~seen_value:
                        pool.append(((index, item, inverted), seen_value))
        return pool

    # Try each start that covers the term, the new registers first, and keep
    # the shortest product that is 0 wherever the term must be
    # The simulation can pass a product that the proof then refutes, so
    # several products that clear it are tried.
    def find_product(pool, forbid, rank, accept):
        if not pool:
            return None
        starts = [entry for entry in pool if entry[0][0] == 0] or [min(pool, key=lambda entry: rank(entry, mask))]
        for first in starts:
            if not first[1] & forbid and accept([first[0]]):
                return [first[0]]
            pairs = sorted((entry for entry in pool if not first[1] & entry[1] & forbid),
                           key=lambda entry: rank(entry, first[1]))
            for second in pairs[:12]:
                if accept([first[0], second[0]]):
                    return [first[0], second[0]]
            # Try a third net near the endpoint behind the best pair
            if pairs:
                second = pairs[0]
                thirds = sorted((entry for entry in pool if entry[0] not in (first[0], second[0])),
                                key=lambda entry: rank(entry, first[1] & second[1]))
                for third in thirds[:24]:
                    if not first[1] & second[1] & third[1] & forbid and accept([first[0], second[0], third[0]]):
                        return [first[0], second[0], third[0]]
            picked = [first[0]]
            product = first[1]
            while product & forbid and len(picked) < 4:
                best = min(pool, key=lambda entry: rank(entry, product))
                picked.append(best[0])
                product &= best[1]
            if not product & forbid and accept(picked):
                return picked
        return None

    def product_side(picked):
        sides = [("not", (index, item)) if inverted else (index, item) for index, item, inverted in picked]
        return sides[0] if len(sides) == 1 else ("and",) + tuple(sides)

    def added_term(name, pin, net):
        old_net = start.cells[db_name(name)][1][pin]
        goal = spare_value(net)
        old_value = start_value(old_net)
        extra = goal & ~old_value & mask
        if old_value & ~goal & mask or not extra:
            return None
        pool = term_pool(net, extra)
        forbid = ~goal & mask
        # Rank a net by the false ones that it leaves, then by whether it
        # would shorten a path onto an endpoint with little hold margin, then
        # by its arrival at SS with the wire to the endpoint. The plain rank
        # takes the nearest net alone.
        point = anchor[0]
        hold_room = end_slack(hold_ends, name, pin)
        old_early = early(old_net)

        def far_of(index, item):
            if index == 1 and point is not None:
                return distance(places.get(start.driver[item][0], point), point)
            return 0.0

        def timed_rank(entry, product):
            (index, item, inverted), value = entry
            arrival, first = entry_arrival(entry[0])
            risk = (hold_room is not None and old_early is not None and hold_room < HOLD_ROOM_PS
                    and first + 2 * GATE_PS / 4 < old_early - (hold_room - HOLD_ROOM_PS / 2))
            return ((product & value & forbid).bit_count(), risk, inverted,
                    arrival + WIRE_PS_PER_UM * far_of(index, item))

        def plain_rank(entry, product):
            (index, item, inverted), value = entry
            return ((product & value & forbid).bit_count(), inverted, far_of(index, item))

        def proved(picked):
            return logic.prove([(("or", (1, old_net), product_side(picked)), (0, net))], netlists)[0]

        # Of the products found, keep the one whose nets arrive first once
        # they have passed their gates
        found = [picked for picked in (find_product(pool, forbid, timed_rank, proved) if "join" in rules else None,
                                       find_product(pool, forbid, plain_rank, proved)) if picked]
        if not found:
            return None
        return old_net, min(found, key=lambda picked: term_cost(picked)[0])

    def add_cell(master, pins, output=None):
        key = f"metal_eco_cell_{len(order)}"
        output = output or f"metal_eco_net_{len(order)}_Y"
        new_cells[key] = {"master": master, "pins": dict(pins, Y=output), "outputs": {"Y": output},
                          "index": len(order), "anchor": anchor[0]}
        order.append(key)
        return output

    # Join a term's nets with the latest one nearest the endpoint
    # The early nets are ANDed first, inverted where the term needs it, so
    # that the latest net passes only the gate that joins the old net.
    def and_of(entries):
        """Net of the AND of (net, inverted) pairs"""
        if len(entries) == 1:
            joined, inverted = entries[0]
            return add_cell("INVx1_ASAP7_75t_R", {"A": joined}) if inverted else joined
        (first, first_inverted), (second, second_inverted) = entries[:2]
        if first_inverted and second_inverted:
            pair = add_cell("NOR2x1_ASAP7_75t_R", {"A": first, "B": second})
        elif first_inverted or second_inverted:
            plain, other = (second, first) if first_inverted else (first, second)
            pair = add_cell("NOR2x1_ASAP7_75t_R", {"A": add_cell("INVx1_ASAP7_75t_R", {"A": plain}), "B": other})
        else:
            pair = add_cell("INVx1_ASAP7_75t_R", {"A": add_cell("NAND2x1_ASAP7_75t_R", {"A": first, "B": second})})
        return and_of([(pair, False)] + entries[2:])

    def nand_of(entries):
        if len(entries) == 1:
            joined, inverted = entries[0]
            return joined if inverted else add_cell("INVx1_ASAP7_75t_R", {"A": joined})
        if len(entries) == 2 and not entries[0][1] and not entries[1][1]:
            return add_cell("NAND2x1_ASAP7_75t_R", {"A": entries[0][0], "B": entries[1][0]})
        return add_cell("INVx1_ASAP7_75t_R", {"A": and_of(entries)})

    def side_of(entry):
        index, item, inverted = entry
        return ("not", (index, item)) if inverted else (index, item)

    def value_of(entry):
        index, item, inverted = entry
        value = start_value(item) if index == 1 else spare_value(item)
        return value ^ mask if inverted else value

    # Find one spare type that takes the old last gate's inputs and the term
    # The old gate is then left with an open output, and neither the old
    # late input nor the term's passes a second gate.
    def replacement(old_net, late_entry, rest, goal):
        driver = start.driver.get(old_net)
        if not driver or not driver[0] or SPARE.match(driver[0]) or BOUNDARY.match(start.cells[driver[0]][0]):
            return None
        gate_inputs = sorted({input_net for _, input_net in inputs_of(start, driver[0])})
        if len(gate_inputs) > 3:
            return None
        choices = [((1, input_net, False), start_value(input_net), (1, input_net)) for input_net in gate_inputs]
        choices.append((late_entry, value_of(late_entry), side_of(late_entry)))
        if rest:
            rest_value = mask
            for entry in rest:
                rest_value &= value_of(entry)
            choices.append((("rest",), rest_value, ("and",) + tuple(side_of(entry) for entry in rest)
                            if len(rest) > 1 else side_of(rest[0])))
        for master in spare_types:
            tree = logic.functions.get((master, "Y"))
            pins = sorted(pin for (cell, pin), direction in directions.items() if cell == master and direction != "OUTPUT")
            if tree is None or "xor" in repr(tree):
                continue
            for assignment in itertools.product(range(len(choices)), repeat=len(pins)):
                if len(choices) - 1 not in assignment or (rest and len(choices) - 2 not in assignment):
                    continue
                if evaluate(tree, {pin: choices[chosen][1] for pin, chosen in zip(pins, assignment)}, mask) != goal:
                    continue
                sides = {pin: choices[chosen][2] for pin, chosen in zip(pins, assignment)}
                if logic.prove([(function_side(tree, sides), (0, goal_net[0]))], netlists)[0]:
                    return master, {pin: choices[chosen][0] for pin, chosen in zip(pins, assignment)}, driver[0]
        return None

    # Estimate when a term joined beside the endpoint arrives, as the slack
    # rule times the cells that it builds
    def beside_arrival(picked):
        if "join" in rules:
            return term_cost(picked)[0]
        arrivals = [entry_arrival(entry)[0] + (GATE_PS if entry[2] else 0.0) for entry in picked]
        while len(arrivals) > 2:
            arrivals = [max(arrivals[:2]) + 2 * GATE_PS] + arrivals[2:]
        return max(arrivals) + GATE_PS

    outputs_of = defaultdict(list)
    for (master, pin), direction in directions.items():
        if direction == "OUTPUT":
            outputs_of[master].append(pin)

    def net_slack(net):
        entry = setup_nets.get(plain_name(net))
        return entry[0] if entry else None

    def roomy(net):
        slack = net_slack(net)
        return slack is not None and slack >= EARLY_ROOM_PS

    # Find the gate a few levels up the old cone where the late nets enter,
    # and a product of early nets for each early input that it must raise
    # Each such input X is then driven by X OR the product, so the late nets
    # keep the base's own gates and wires and the new cells hang on early
    # nets only. The gate's output must reach no endpoint but this one.
    def upstream_join(name, pin, net):
        endpoint = (db_name(name), pin)
        old_net = start.cells[endpoint[0]][1][pin]
        goal = spare_value(net)
        old_value = start_value(old_net)
        extra = goal & ~old_value & mask
        if old_value & ~goal & mask or not extra:
            return None
        hold_room = end_slack(hold_ends, name, pin)

        # Walk up the late inputs; buffers and inverters take no level
        region = {}
        gates = []
        pending = [(old_net, CONE_LEVELS)]
        while pending:
            item, left = pending.pop(0)
            driver = start.driver.get(item)
            if not driver or not driver[0] or driver[0] in region:
                continue
            cell = driver[0]
            master = start.cells[cell][0]
            if BOUNDARY.match(master) or SPARE.match(cell) or len(outputs_of[master]) != 1:
                continue
            region[cell] = item
            cell_inputs = inputs_of(start, cell)
            if len(cell_inputs) > 1:
                left -= 1
                if any(roomy(input_net) for _, input_net in cell_inputs) and \
                        not all(roomy(input_net) for _, input_net in cell_inputs):
                    gates.append((CONE_LEVELS - left, cell))
            if left > 0:
                pending += [(input_net, left) for _, input_net in cell_inputs if not roomy(input_net)]

        def only_to_endpoint(item, depth=0):
            for load in start.loads.get(item, []):
                if tuple(load) == endpoint:
                    continue
                if load[0] in region and depth < 16 and only_to_endpoint(region[load[0]], depth + 1):
                    continue
                return False
            return True

        # Value at the endpoint with the gate's output set
        def endpoint_value(gate, gate_value):
            memo = {region[gate]: gate_value}

            def value(item):
                if item not in memo:
                    driver = start.driver.get(item)
                    if driver and driver[0] in region and region[driver[0]] == item:
                        master = start.cells[driver[0]][0]
                        inputs = {cell_pin: value(input_net) for cell_pin, input_net in inputs_of(start, driver[0])}
                        memo[item] = evaluate(logic.functions[(master, driver[1])], inputs, mask)
                    else:
                        memo[item] = start_value(item)
                return memo[item]

            return value(old_net)

        # Side of the endpoint for the proof, with the gate's inputs raised
        def endpoint_side(gate, raised):
            memo = {}

            def side(item):
                if item in memo:
                    return memo[item]
                driver = start.driver.get(item)
                if not driver or driver[0] not in region or region[driver[0]] != item:
                    memo[item] = (1, item)
                    return memo[item]
                master = start.cells[driver[0]][0]
                sides = {}
                for cell_pin, input_net in inputs_of(start, driver[0]):
                    if driver[0] == gate and cell_pin in raised:
                        sides[cell_pin] = ("or", (1, input_net), product_side(raised[cell_pin]))
                    else:
                        sides[cell_pin] = side(input_net)
                memo[item] = function_side(logic.functions[(master, driver[1])], sides)
                return memo[item]

            return side(old_net)

        def product_value(picked):
            value = mask
            for entry in picked:
                value &= value_of(entry)
            return value

        for depth, gate in sorted(gates):
            master = start.cells[gate][0]
            if not only_to_endpoint(region[gate]):
                continue
            tree = logic.functions[(master, outputs_of[master][0])]
            gate_inputs = dict(inputs_of(start, gate))
            values = {cell_pin: start_value(input_net) for cell_pin, input_net in gate_inputs.items()}
            options = {}
            for cell_pin, input_net in gate_inputs.items():
                if not roomy(input_net):
                    continue
                raised = endpoint_value(gate, evaluate(tree, dict(values, **{cell_pin: mask}), mask))
                need = extra & ~values[cell_pin] & raised
                forbid = ~values[cell_pin] & (raised ^ goal) & ~extra & mask
                if need:
                    options[cell_pin] = (need, forbid)
            point = places.get(gate)

            # Rank a net by the false ones that it leaves, then by its arrival
            # with the wire to the gate
            def ranked(forbid):
                def rank(entry, product):
                    (index, item, inverted), value = entry
                    far = distance(places.get(start.driver[item][0], point), point) if index == 1 and point else 0.0
                    return ((product & value & forbid).bit_count(), inverted,
                            entry_arrival(entry[0])[0] + WIRE_PS_PER_UM * far)
                return rank

            for size in range(1, len(options) + 1):
                for chosen_pins in itertools.combinations(sorted(options), size):
                    covered = 0
                    for cell_pin in chosen_pins:
                        covered |= options[cell_pin][0]
                    if extra & ~covered:
                        continue
                    products = {}
                    required_at = {}
                    for cell_pin in chosen_pins:
                        others = 0
                        for other in chosen_pins:
                            if other != cell_pin:
                                others |= options[other][0]
                        need, forbid = options[cell_pin]
                        own = need & ~others
                        if not own:
                            break
                        input_net = gate_inputs[cell_pin]
                        required_at[cell_pin] = late(input_net) + net_slack(input_net)
                        input_early = early(input_net)

                        # Keep nets that arrive in time through an AND and the
                        # OR, and, at an endpoint with little hold room, none
                        # that would shorten its path
                        def usable(entry):
                            arrival, first = entry_arrival(entry[0])
                            if arrival + 3 * GATE_PS > required_at[cell_pin]:
                                return False
                            return not (hold_room is not None and input_early is not None and hold_room < HOLD_ROOM_PS
                                        and first + 2 * GATE_PS / 4 < input_early - (hold_room - HOLD_ROOM_PS / 2))

                        pool = [entry for entry in term_pool(net, own) if usable(entry)]
                        picked = find_product(pool, forbid, ranked(forbid), lambda picked: True)
                        if picked is None:
                            break
                        products[cell_pin] = picked
                    else:
                        reached = 0
                        for cell_pin, picked in products.items():
                            reached |= product_value(picked) & options[cell_pin][0]
                        if extra & ~reached:
                            continue
                        if logic.prove([(endpoint_side(gate, products), (0, net))], netlists)[0]:
                            late_pins = sorted(cell_pin for cell_pin, input_net in gate_inputs.items()
                                               if not roomy(input_net))
                            return gate, depth, late_pins, products, required_at
        return None

    # Place each new register's logic near the registers that its cone reads
    # A register's own cone has no endpoint of the base to stand beside, so
    # it takes the mean place of the base registers at its cone's leaves, or
    # of the new registers there once they have one.
    register_anchor = {}
    for _ in range(2):
        for name in new_registers:
            points = []
            pending = [spare.cells[name][1]["D"]]
            seen_nets = set()
            while pending:
                item = pending.pop()
                if item in seen_nets:
                    continue
                seen_nets.add(item)
                key = spare_leaf(item)
                if key is not None:
                    if key[0] == "cell" and key[1] in places:
                        points.append(places[key[1]])
                    elif key[0] == "cell":
                        for other, placeholder in register_spare.items():
                            if placeholder == key[1] and other in register_anchor:
                                points.append(register_anchor[other])
                    continue
                pending += [input_net for _, input_net in inputs_of(spare, spare.driver[item][0])]
            if points:
                register_anchor[db_name(name)] = (sum(x for x, _ in points) / len(points),
                                                  sum(y for _, y in points) / len(points))

    # Spare types of the layout
    spare_types = sorted({start.cells[name][0] for name in start.cells if SPARE.match(name)
                          and (start.cells[name][0], "Y") in logic.functions})
    goal_net = [None]

    def function_side(tree, sides):
        if tree[0] == "pin":
            return sides[tree[1]]
        if tree[0] == "constant":
            return ("constant", tree[1])
        return (tree[0],) + tuple(function_side(item, sides) for item in tree[1:])

    reconnect = []
    cone_sizes = []
    required = {}

    def keep_required(key, time):
        if time is not None:
            known = new_cells[key].get("required")
            new_cells[key]["required"] = time if known is None else min(known, time)
    for (name, pin), net in targets:
        before = len(order)
        anchor[0] = places.get(db_name(name), register_anchor.get(db_name(name)))
        estimates.clear()
        if name not in new_registers and end_slack(setup_ends, name, pin) is not None:
            required[(name, pin)] = late(start.cells[db_name(name)][1][pin]) + end_slack(setup_ends, name, pin)
        found = added_term(name, pin, net) if name not in new_registers else None

        # Join a term that would arrive late beside the endpoint at the early
        # inputs of the gate where the late nets enter
        plan = None
        if found and "upstream" in rules and required.get((name, pin)) is not None:
            beside = beside_arrival(found[1])
            if beside > required[(name, pin)]:
                plan = upstream_join(name, pin, net)
        if plan:
            gate, depth, late_pins, products, required_at = plan
            anchor[0] = places.get(gate, anchor[0])
            joined = {}

            def realized(entry):
                index, item, inverted = entry
                key = (index, item, inverted)
                if key not in joined:
                    net_of = realize(item) if index == 0 else item
                    joined[key] = add_cell("INVx1_ASAP7_75t_R", {"A": net_of}) if inverted else net_of
                return joined[key]

            for cell_pin, picked in sorted(products.items()):
                first_cell = len(order)
                last = max(picked, key=lambda entry: entry_arrival(entry)[0])
                rest = [entry for entry in picked if entry is not last]
                last_net = realized(last)
                rest_net = and_of([(realized((index, item, False)), inverted) for index, item, inverted in rest]) \
                    if rest else last_net
                old_input = start.cells[gate][1][cell_pin]
                output = add_cell("AO21x1_ASAP7_75t_R", {"A1": rest_net, "A2": last_net, "B": old_input})
                reconnect.append((gate, cell_pin, output))
                for key in order[first_cell:]:
                    keep_required(key, required_at[cell_pin])
            for key in order[before:]:
                new_cells[key].setdefault("anchor", anchor[0])
            cone_sizes.append(f"  {name} {pin}: {len(order) - before} new cells, terms ORed into "
                              f"{', '.join(sorted(products))} of {gate} ({start.cells[gate][0]}, gate {depth} from the endpoint) "
                              f"beside its inputs with little slack {', '.join(late_pins)}; {beside:.0f} ps beside "
                              f"the endpoint against {required[(name, pin)]:.0f} ps required")
            continue
        if found and "join" not in rules:
            old_net, picked = found
            nets = []
            for index, item, inverted in picked:
                joined = realize(item) if index == 0 else item
                if inverted:
                    joined = add_cell("INVx1_ASAP7_75t_R", {"A": joined})
                nets.append(joined)
            while len(nets) > 2:
                pair = add_cell("NAND2x1_ASAP7_75t_R", {"A": nets[0], "B": nets[1]})
                nets = [add_cell("INVx1_ASAP7_75t_R", {"A": pair})] + nets[2:]
            output = add_cell("AO21x1_ASAP7_75t_R", {"A1": nets[0], "A2": nets[-1], "B": old_net})
            reconnect.append((name, pin, output))
            for key in order[before:]:
                keep_required(key, required.get((name, pin)))
            cone_sizes.append(f"  {name} {pin}: {len(order) - before} new cells, the old net ORed with "
                              f"an AND of {len(picked)} nets")
            continue
        if found:
            old_net, picked = found
            late_entry = term_cost(picked)[1]
            rest = [entry for entry in picked if entry is not late_entry]
            goal_net[0] = net
            swap = replacement(old_net, late_entry, rest, spare_value(net))
            joined = {}

            def realized(entry):
                if entry not in joined:
                    joined[entry] = realize(entry[1]) if entry[0] == 0 else entry[1]
                return joined[entry]

            if swap:
                master, assignment, old_gate = swap
                pins = {}
                for cell_pin, entry in assignment.items():
                    if entry == ("rest",):
                        pins[cell_pin] = and_of([(realized(item), item[2]) for item in rest])
                    elif entry[2]:
                        pins[cell_pin] = add_cell("INVx1_ASAP7_75t_R", {"A": realized(entry)})
                    else:
                        pins[cell_pin] = realized(entry)
                late_input = next((pins[cell_pin] for cell_pin, entry in assignment.items() if entry == late_entry),
                                  None)
                output = add_cell(master, pins)
                how = f"{master} in place of {old_gate}"
            elif late_entry[2] and rest:
                term = add_cell("NOR2x1_ASAP7_75t_R", {"A": realized(late_entry),
                                                        "B": nand_of([(realized(item), item[2]) for item in rest])})
                late_input = term
                output = add_cell("AO21x1_ASAP7_75t_R", {"A1": term, "A2": term, "B": old_net})
                how = "the old net ORed in an AO21 with a NOR2 of the inverted straight net"
            else:
                late_net = and_of([(realized(late_entry), late_entry[2])])
                rest_net = and_of([(realized(item), item[2]) for item in rest]) if rest else late_net
                late_input = late_net
                output = add_cell("AO21x1_ASAP7_75t_R", {"A1": rest_net, "A2": late_net, "B": old_net})
                how = "the old net ORed in an AO21 with the straight net on A2"
            reconnect.append((name, pin, output))
            new_cells[order[-1]]["late_input"] = late_input
            for key in order[before:]:
                new_cells[key].setdefault("anchor", anchor[0])
                keep_required(key, required.get((name, pin)))
            cone_sizes.append(f"  {name} {pin}: {len(order) - before} new cells, {how}; an AND of {len(picked)} "
                              f"nets, at {entry_arrival(late_entry)[0]:.0f} ps straight and {term_cost(picked)[0]:.0f} ps "
                              f"through the joining gate")
            continue
        reconnect.append((name, pin, realize(net)))
        for key in order[before:]:
            new_cells[key].setdefault("anchor", anchor[0])
            keep_required(key, required.get((name, pin)))
            if name in new_registers:
                new_cells[key]["register"] = db_name(name)
        cone_sizes.append(f"  {name} {pin}: {len(order) - before} new cells")
    # Move each new register toward the cells that read it too, so that a
    # pipeline of new registers spreads along its way to the endpoints
    placeholders = {register_spare[db_name(name)]: db_name(name) for name in new_registers}
    readers = defaultdict(list)
    for key in order:
        for pin, value in new_cells[key]["pins"].items():
            if isinstance(value, str) and value.endswith("_QN") and value[:-3] in placeholders:
                readers[placeholders[value[:-3]]].append(key)
    leaf_points = dict(register_anchor)
    for _ in range(4):
        for name in new_registers:
            key = db_name(name)
            points = [register_anchor.get(new_cells[reader]["register"]) if "register" in new_cells[reader]
                      else new_cells[reader].get("anchor") for reader in readers[key]]
            points = [point for point in points if point is not None]
            if key in leaf_points:
                points.append(leaf_points[key])
            if points:
                register_anchor[key] = (sum(x for x, _ in points) / len(points),
                                        sum(y for _, y in points) / len(points))
    for key in order:
        if "register" in new_cells[key] and new_cells[key]["register"] in register_anchor:
            new_cells[key]["anchor"] = register_anchor[new_cells[key]["register"]]
    print(f"metal eco: {len(new_cells)} new cells in the cones")
    print("\n".join(cone_sizes))

    # Free spares by master, with their places
    tie_loads = defaultdict(int)
    for net, loads in start.loads.items():
        tie_loads[net] = len(loads)
    free = defaultdict(list)
    output_pins = defaultdict(list)
    for (master, pin), direction in directions.items():
        if direction == "OUTPUT":
            output_pins[master].append(pin)
    for name, (master, pins) in start.cells.items():
        if not SPARE.match(name) or base(master) in TIES:
            continue
        tied = all(SPARE.match(start.driver.get(net, ("", ""))[0] or "") and
                   base(start.cells[start.driver[net][0]][0]) in TIES
                   for pin, net in pins.items()
                   if directions[(master, pin)] != "OUTPUT" and pin not in CLOCK_PINS)
        open_outputs = all(pin not in pins for pin in output_pins[master])
        if tied and open_outputs:
            free[master].append(name)
    flop_master = "SDFHx1_ASAP7_75t_R"

    # Choose a spare for each new cell and register, most placed neighbours first
    spare_master = {name: new_cells[name]["master"] for name in order}
    for name in new_registers:
        spare_master[name] = flop_master
    net_cells = defaultdict(set)
    for name in order:
        for pin, net in new_cells[name]["pins"].items():
            if isinstance(net, str):
                net_cells[net].add(name)
    register_nets = {}
    for index, name in enumerate(new_registers):
        qn = f"metal_eco_register_{index}_QN"
        register_nets[name] = {"QN": qn}
        net_cells[qn].add(name)
    for target, pin, net in reconnect:
        if isinstance(net, str):
            net_cells[net].add(("endpoint", target, pin))

    def fixed_places(item):
        points = []
        nets = []
        if item in new_cells:
            nets = [net for net in new_cells[item]["pins"].values() if isinstance(net, str)]
        elif item in register_nets:
            nets = [register_nets[item]["QN"]] + [net for target, pin, net in reconnect
                                                  if target == item and isinstance(net, str)]
        for net in nets:
            driver = start.driver.get(net)
            if driver and driver[0] and driver[0] in places:
                points.append(places[driver[0]])
            for other in net_cells.get(net, ()):
                if isinstance(other, tuple):
                    target = db_name(other[1])
                    if other[1] in chosen:
                        points.append(places[chosen[other[1]]])
                    elif target in places:
                        points.append(places[target])
                elif other != item and other in chosen:
                    points.append(places[chosen[other]])
        return points

    # Estimate the room of each new cell at SS: the required time of its
    # endpoint in the base less the cell's own arrival
    driver_cell = {output: key for key in order for output in new_cells[key]["outputs"].values()}
    cell_arrivals = {}

    def net_arrival(net):
        if isinstance(net, tuple):
            return 0.0
        if net in driver_cell:
            return cell_arrival(driver_cell[net])
        if net.startswith("metal_eco_register_"):
            return register_late
        return late(net) or 0.0

    def cell_arrival(key):
        if key not in cell_arrivals:
            cell_arrivals[key] = 0.0
            inputs = [net for pin, net in new_cells[key]["pins"].items() if pin not in new_cells[key]["outputs"]]
            cell_arrivals[key] = max([net_arrival(net) for net in inputs] or [0.0]) + GATE_PS
        return cell_arrivals[key]

    # Count the gates from each new cell to its endpoint, so that every cell
    # of a late path shares that path's room
    readers_of = defaultdict(list)
    for key in order:
        for pin, net in new_cells[key]["pins"].items():
            if pin not in new_cells[key]["outputs"] and isinstance(net, str) and net in driver_cell:
                readers_of[driver_cell[net]].append(key)
    ending = {net for _, _, net in reconnect if isinstance(net, str)}
    gates_after = {}

    def downstream(key):
        if key not in gates_after:
            gates_after[key] = 0
            if not any(net in ending for net in new_cells[key]["outputs"].values()) and readers_of[key]:
                gates_after[key] = 1 + min(downstream(reader) for reader in readers_of[key])
        return gates_after[key]

    def room(item):
        if item not in new_cells or new_cells[item].get("required") is None:
            return float("inf")
        return new_cells[item]["required"] - cell_arrival(item) - GATE_PS * downstream(item)

    # Place the gate that joins a late net on the way from that net's driver
    # to the endpoint, where the wire it adds is least, nearest the endpoint
    # among equals
    def late_source(item):
        net = new_cells[item].get("late_input") if item in new_cells else None
        if net is None or "join" not in rules:
            return None
        if net in driver_cell:
            return places[chosen[driver_cell[net]]] if driver_cell[net] in chosen else None
        driver = start.driver.get(net)
        return places.get(driver[0]) if driver and driver[0] else None

    # Choose for the cells with the least room first, so that the late path
    # takes the nearest spares and the rest of its cone what is left
    chosen = {}
    distances = {}
    waiting = list(order) + list(new_registers)
    while waiting:
        if "slack" in rules:
            waiting.sort(key=lambda item: (room(item), -len(fixed_places(item))))
        else:
            waiting.sort(key=lambda item: -len(fixed_places(item)))
        item = waiting.pop(0)
        points = fixed_places(item)
        # Keep the cells of a changed endpoint's cone beside the endpoint, and
        # a new register beside the registers that it reads
        if item in new_cells and new_cells[item].get("anchor") is not None:
            points = [new_cells[item]["anchor"]]
        elif item in register_nets and db_name(item) in register_anchor:
            points = [register_anchor[db_name(item)]]
        if not points:
            refuse(f"{item} has no placed neighbour to take a spare near")
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        master = spare_master[item]
        options = sorted((distance(places[name], centre), name) for name in free[master])
        source = late_source(item)
        if source is not None and options:
            def detour(name):
                point = places[name]
                return distance(source, point) + distance(point, centre) - distance(source, centre)
            within = [(distance(places[name], centre), name) for name in free[master]
                      if min(distance(places[name], centre), distance(places[name], source)) <= reach]
            if within:
                options = sorted(within, key=lambda option: (round(detour(option[1])), option[0]))
                options = [(min(distance(places[options[0][1]], centre), reach), options[0][1])] + options[1:]
        # A stronger drive of the same function stands in where the type
        # itself is out of reach
        if not options or options[0][0] > reach:
            pins = sorted(pin for (cell, pin) in directions if cell == master)
            stand_ins = sorted((distance(places[name], centre), name, other) for other in free if other != master
                               and base(other) == base(master)
                               and sorted(pin for (cell, pin) in directions if cell == other) == pins
                               for name in free[other])
            if stand_ins and stand_ins[0][0] <= reach:
                gap, name, other = stand_ins[0]
                options = [(gap, name)]
                master = other
        if not options or options[0][0] > reach:
            nearest = f"nearest at {options[0][0]:.1f} um" if options else "none left in the block"
            refuse(f"no free {master} within {reach:.0f} um of ({centre[0]:.1f}, {centre[1]:.1f}) "
                   f"for {item}; {len(free[master])} free in the block, {nearest}")
        gap, name = options[0]
        free[master].remove(name)
        chosen[item] = name
        distances[item] = (gap, centre)
    for index, name in enumerate(new_registers):
        register_spare[db_name(name)] = chosen[name]

    # Rename the placeholders of the new registers' outputs
    rename = {f"metal_eco_register_{index}_QN": f"metal_eco_{chosen[name]}_QN"
              for index, name in enumerate(new_registers)}

    def final_net(net, group):
        if isinstance(net, tuple):
            if net[1] == 0:
                ties = sorted((tie_loads[f"{group}_tie_low_{index}"], f"{group}_tie_low_{index}")
                              for index in range(8) if f"{group}_tie_low_{index}" in start.driver)
                tie_loads[ties[0][1]] += 1
                return ties[0][1]
            high = f"{group}_TIEHIx1_0"
            if high not in start.cells:
                refuse(f"group {group} has no TIEHI for a constant 1")
            constants_high.add(group)
            return f"{group}_tie_high"
        return rename.get(net, net)

    # Write the connections
    constants_high = set()
    connect = []
    new_nets = set()
    for item in order:
        spare_name = chosen[item]
        group = SPARE.match(spare_name).group(0).rstrip("_")
        for pin, net in sorted(new_cells[item]["pins"].items()):
            net = final_net(net, group)
            connect.append((spare_name, pin, net))
            if net.startswith("metal_eco_"):
                new_nets.add(net)
    for item in new_registers:
        spare_name = chosen[item]
        qn = rename[register_nets[item]["QN"]]
        connect.append((spare_name, "QN", qn))
        new_nets.add(qn)
    for target, pin, net in reconnect:
        group = None
        if isinstance(net, tuple):
            refuse(f"{target}/{pin} becomes a constant, which the stage does not tie")
        if target in register_spare or db_name(target) in register_spare:
            connect.append((register_spare[db_name(target)], pin, rename.get(net, net)))
        else:
            connect.append((db_name(target), pin, rename.get(net, net)))
    for group in sorted(constants_high):
        connect.append((f"{group}_TIEHIx1_0", "H", f"{group}_tie_high"))
        new_nets.add(f"{group}_tie_high")

    # Put each new register on a shortest scan chain
    # A link is taken only between two core_clk flip-flops, never next to a
    # lockup latch. Links whose ends share the spare's clock leaf come first,
    # because no hold buffer can be added to a shift path that crosses
    # leaves; then the least added wire. The register with the best link
    # goes first, so the chains stay balanced within one flip-flop.
    chains = read_chains(chains_path)
    scan_lines = []
    leaf_of = {name: pins.get("CLK") for name, (master, pins) in start.cells.items()}
    scan_input = {}
    scan_enable = {}
    waiting = list(new_registers)
    while waiting:
        lengths = [sum(1 for kind, _, _ in members if kind == "flop") for members in chains]
        shortest = min(lengths)
        best = None
        for item in waiting:
            spare_name = chosen[item]
            point = places[spare_name]
            leaf = leaf_of[spare_name]
            for chain, members in enumerate(chains):
                if lengths[chain] != shortest:
                    continue
                for position in range(len(members) - 1):
                    first, second = members[position], members[position + 1]
                    if first[0] != "flop" or second[0] != "flop" or "core_clk" != first[2] or "core_clk" != second[2]:
                        continue
                    crossings = (leaf_of.get(first[1]) != leaf) + (leaf_of.get(second[1]) != leaf)
                    wire = (distance(places[first[1]], point) + distance(point, places[second[1]])
                            - distance(places[first[1]], places[second[1]]))
                    score = (crossings, wire)
                    if best is None or score < best[0]:
                        best = (score, item, chain, position)
        if best is None:
            refuse(f"no core_clk link on a shortest chain for {', '.join(chosen[item] for item in waiting)}")
        (crossings, wire), item, chain, position = best
        waiting.remove(item)
        spare_name = chosen[item]
        first, second = chains[chain][position][1], chains[chain][position + 1][1]
        scan_input[spare_name] = scan_input.get(second, start.cells[second][1]["SI"])
        scan_input[second] = rename[register_nets[item]["QN"]]
        scan_enable[spare_name] = scan_enable.get(second, start.cells[second][1]["SE"])
        chains[chain].insert(position + 1, ("flop", spare_name, "core_clk"))
        scan_lines.append(f"  {spare_name} on chain {chain} between {first} and {second}: "
                          f"{wire:.1f} um more wire, {crossings} of its two links cross a clock leaf")

    for name, net in scan_input.items():
        connect.append((name, "SI", net))
    for name, net in scan_enable.items():
        connect.append((name, "SE", net))

    # Estimate the drive of the nets that the patch changes
    # A net's load is its pins' capacitance and a spanning tree of wire
    # between them; a base net starts from the load that its own driver's
    # table gives for its slew in the base.
    capacitance, drive_tables = read_drives(kit_path, {master for master, _ in start.cells.values()})
    buffer_types = sorted((master for master in free if base(master) == "BUF"),
                          key=lambda master: table_value(drive_tables[(master, "Y")], 20.0, 2), reverse=True)

    def wire_um(points):
        if len(points) < 2:
            return 0.0
        inside = [points[0]]
        outside = list(points[1:])
        total = 0.0
        while outside:
            gap, point = min((min(abs(point[0] - other[0]) + abs(point[1] - other[1]) for other in inside), point)
                             for point in outside)
            total += gap
            inside.append(point)
            outside.remove(point)
        return total

    def pin_load(name, pin):
        return capacitance.get((start.cells[name][0], pin), 0.0)

    def drive(name, pin, load):
        table = drive_tables.get((start.cells[name][0], pin))
        if table is None:
            sys.exit(f"metal eco: no table at SS for {start.cells[name][0]}/{pin}, the driver of a changed net")
        return table_value(table, load, 1), SLEW_FACTOR * table_value(table, load, 2)

    # Walk up a base net's buffers and inverters to the nets that lie
    # before a hold buffer, which a new load must never be taken from
    def before_hold(net):
        found = set()
        passed = False
        for _ in range(16):
            driver = start.driver.get(net)
            if not driver or not driver[0]:
                break
            master, pins = start.cells[driver[0]]
            if base(master) not in ("BUF", "INV", "HB1", "HB2", "HB3", "HB4") or "A" not in pins:
                break
            passed = passed or bool(HOLD_BUFFER.match(driver[0]))
            net = pins["A"]
            if passed:
                found.add(net)
        return found

    def take_buffer(source, loads_points, load, source_room=None):
        """Nearest free spare buffer to a driver that carries a load, with its distance

        source_room, where given, is the load that the driver's net can
        still take, which the buffer's pin and its wire must not exceed.
        """
        for master in buffer_types:
            options = sorted((distance(places[name], source), name) for name in free[master])
            if not options or options[0][0] > reach:
                continue
            gap, name = options[0]
            if source_room is not None and capacitance.get((master, "A"), 0.0) + WIRE_FF_PER_UM * gap > source_room:
                continue
            wire = wire_um([places[name]] + loads_points)
            _, slew = drive(name, "Y", load + WIRE_FF_PER_UM * wire)
            if slew <= SLEW_AIM_PS or master == buffer_types[-1]:
                return master, name, gap, slew
        return None

    def room_of(name, pin, load):
        """Load that a driver can still take within the aim"""
        table = drive_tables[(start.cells[name][0], pin)]
        return load_of(table, SLEW_AIM_PS / SLEW_FACTOR) - load

    def drive_nets(connect, new_nets, lines):
        moved = {(name, pin): net for name, pin, net in connect}
        pins_on = defaultdict(list)
        for index, (name, pin, net) in enumerate(connect):
            pins_on[net].append(index)

        def is_output(name, pin):
            return directions.get((start.cells[name][0], pin)) == "OUTPUT"

        # Buffer a new net that its driver cannot carry within the aim
        for net in sorted(new_nets):
            drivers = [connect[index][:2] for index in pins_on[net] if is_output(*connect[index][:2])]
            loads = [index for index in pins_on[net] if not is_output(*connect[index][:2])]
            if len(drivers) != 1 or not loads:
                continue
            name, pin = drivers[0]
            points = [places[connect[index][0]] for index in loads]
            load = sum(pin_load(*connect[index][:2]) for index in loads)
            wire = wire_um([places[name]] + points)
            delay, slew = drive(name, pin, load + WIRE_FF_PER_UM * wire)
            if slew <= SLEW_AIM_PS:
                continue

            # Put a far scan link alone behind the buffer where the register's
            # own loads are within the aim without it, so that the link's
            # wire does not slow the functional path
            scan = [index for index in loads if connect[index][1] == "SI"]
            own = [index for index in loads if connect[index][1] != "SI"]
            if scan and own:
                own_points = [places[connect[index][0]] for index in own]
                own_load = sum(pin_load(*connect[index][:2]) for index in own)
                own_wire = wire_um([places[name]] + own_points)
                _, own_slew = drive(name, pin, own_load + WIRE_FF_PER_UM * own_wire)
                scan_points = [places[connect[index][0]] for index in scan]
                scan_load = sum(pin_load(*connect[index][:2]) for index in scan)
                taken = take_buffer(places[name], scan_points, scan_load) if own_slew <= SLEW_AIM_PS else None
                if taken is not None:
                    master, buffer_name, gap, buffered = taken
                    free[master].remove(buffer_name)
                    scan_net = f"{net}_scan"
                    for index in scan:
                        cell, cell_pin, _ = connect[index]
                        connect[index] = (cell, cell_pin, scan_net)
                    connect += [(buffer_name, "A", net), (buffer_name, "Y", scan_net)]
                    new_nets.add(scan_net)
                    chosen[f"buffer of {scan_net}"] = buffer_name
                    distances[f"buffer of {scan_net}"] = (gap, places[name])
                    lines.append(f"  {buffer_name} drives the scan link {scan_net} ({len(scan)} loads), {gap:.1f} um "
                                 f"from {name}: {slew:.0f} ps on the whole net without it, {own_slew:.0f} ps on "
                                 f"the register's own loads and {buffered:.0f} ps on the link with it")
                    continue

            taken = take_buffer(places[name], points, load)
            if taken is None:
                lines.append(f"  WARNING no spare buffer within {reach:.0f} um of {name} for {net}: "
                             f"{slew:.0f} ps over {wire:.0f} um")
                print(f"metal eco: warning: {net} reaches {slew:.0f} ps at SS and no spare buffer is in reach")
                continue
            master, buffer_name, gap, buffered = taken
            free[master].remove(buffer_name)
            source_net = f"{net}_source"
            connect = [(cell, cell_pin, source_net if (cell, cell_pin) == (name, pin) else value)
                       for cell, cell_pin, value in connect]
            connect += [(buffer_name, "A", source_net), (buffer_name, "Y", net)]
            new_nets.add(source_net)
            chosen[f"buffer of {net}"] = buffer_name
            distances[f"buffer of {net}"] = (gap, places[name])
            lines.append(f"  {buffer_name} drives {net} ({len(loads)} loads, {wire:.0f} um), {gap:.1f} um from "
                         f"{name}: {slew:.0f} ps without it, {buffered:.0f} ps with it")

        # Give the new loads of a weak base driver an equal net or a buffer
        pins_on = defaultdict(list)
        for index, (name, pin, net) in enumerate(connect):
            pins_on[net].append(index)
        for net in sorted(pins_on):
            if net in new_nets or net not in start.driver or not start.driver[net][0]:
                continue
            driver = start.driver[net]
            if SPARE.match(driver[0]) or plain_name(net) not in setup_nets or setup_nets[plain_name(net)][2] is None:
                continue
            loads = [index for index in pins_on[net] if not is_output(*connect[index][:2])
                     and moved.get(connect[index][:2]) == net and start.cells[connect[index][0]][1].get(connect[index][1]) != net]
            if not loads:
                continue
            kept = [places[cell] for cell, cell_pin in start.loads.get(net, []) + [driver]
                    if cell in places and moved.get((cell, cell_pin), net) == net]
            added = sum(pin_load(*connect[index][:2]) for index in loads)
            branch = sum(min(distance(places[connect[index][0]], point) for point in kept) for index in loads)
            if (start.cells[driver[0]][0], driver[1]) not in drive_tables:
                continue
            base_load = load_of(drive_tables[(start.cells[driver[0]][0], driver[1])], setup_nets[plain_name(net)][2])
            _, slew = drive(*driver, base_load + added + WIRE_FF_PER_UM * branch)
            if slew <= SLEW_AIM_PS:
                continue
            points = [places[connect[index][0]] for index in loads]
            centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

            # Take an equal net of the base with the drive to spare, or the
            # complement of one through a spare inverter beside the loads
            # Neither may lie before a hold buffer of the net or arrive
            # earlier at FF, so that no hold delay is lost.
            excluded = before_hold(net)
            inverters = sorted((master for master in free if base(master) == "INV"),
                               key=lambda master: capacitance.get((master, "A"), 0.0))
            options = []
            for inverted in (False, True):
                value = start_value(net) ^ mask if inverted else start_value(net)
                for other in start_by_value.get(value, []):
                    if other == net or other in excluded or plain_name(other) not in setup_nets:
                        continue
                    if setup_nets[plain_name(other)][2] is None or (start.cells[start.driver[other][0]][0],
                                                                    start.driver[other][1]) not in drive_tables:
                        continue
                    if (early(other) or 0.0) + (GATE_PS / 4 if inverted else 0.0) < (early(net) or 0.0) - 5.0:
                        continue
                    options.append((inverted, distance(places.get(start.driver[other][0], centre), centre), other))
            options.sort()
            replaced = None
            for inverted, gap, other in options[:12]:
                other_driver = start.driver[other]
                other_load = load_of(drive_tables[(start.cells[other_driver[0]][0], other_driver[1])],
                                     setup_nets[plain_name(other)][2])
                other_points = [places[cell] for cell, _ in start.loads.get(other, []) + [other_driver] if cell in places]
                inverter = None
                if inverted:
                    spares = sorted((distance(places[name], centre), name, master)
                                    for master in inverters for name in free[master])
                    if not spares or spares[0][0] > reach:
                        continue
                    inverter = spares[0]
                    reached = [places[inverter[1]]]
                    extra = capacitance.get((inverter[2], "A"), 0.0)
                else:
                    reached = points
                    extra = added
                other_branch = sum(min(distance(point, known) for known in other_points) for point in reached)
                _, other_slew = drive(*other_driver, other_load + extra + WIRE_FF_PER_UM * other_branch)
                if other_slew > SLEW_AIM_PS:
                    continue
                if inverter:
                    _, inverter_slew = drive(inverter[1], "Y", added + WIRE_FF_PER_UM * wire_um(reached + points))
                    if inverter_slew > SLEW_AIM_PS:
                        continue
                side = ("not", (0, other)) if inverted else (0, other)
                if logic.prove([((0, net), side)], [(start, start_leaf)])[0]:
                    replaced = (other, other_slew, inverter)
                    break
            if replaced:
                other, other_slew, inverter = replaced
                target = other
                how = "the equal net"
                if inverter:
                    gap, inverter_name, master = inverter
                    free[master].remove(inverter_name)
                    target = f"metal_eco_inverse_{len(lines)}"
                    connect += [(inverter_name, "A", other), (inverter_name, "Y", target)]
                    new_nets.add(target)
                    chosen[f"inverse of {other}"] = inverter_name
                    distances[f"inverse of {other}"] = (gap, centre)
                    how = f"{inverter_name} on the complement"
                for index in loads:
                    cell, cell_pin, _ = connect[index]
                    connect[index] = (cell, cell_pin, target)
                lines.append(f"  {len(loads)} new loads of {net} ({driver[0]}, {slew:.0f} ps) moved to {how} "
                             f"{other} ({start.driver[other][0]}, {other_slew:.0f} ps)")
                continue

            # Or a spare buffer beside the driver
            taken = take_buffer(places[driver[0]], points, added, room_of(*driver, base_load))
            if taken is None:
                lines.append(f"  WARNING no equal net or spare buffer within {reach:.0f} um of {driver[0]} for "
                             f"{len(loads)} new loads of {net}: {slew:.0f} ps")
                print(f"metal eco: warning: {net} reaches {slew:.0f} ps at SS and neither an equal net nor a spare "
                      f"buffer is in reach")
                continue
            master, buffer_name, gap, buffered = taken
            free[master].remove(buffer_name)
            branch_net = f"metal_eco_branch_{len(lines)}"
            for index in loads:
                cell, cell_pin, _ = connect[index]
                connect[index] = (cell, cell_pin, branch_net)
            connect += [(buffer_name, "A", net), (buffer_name, "Y", branch_net)]
            new_nets.add(branch_net)
            chosen[f"branch of {net}"] = buffer_name
            distances[f"branch of {net}"] = (gap, places[driver[0]])
            lines.append(f"  {buffer_name} drives {len(loads)} new loads of {net}, {gap:.1f} um from {driver[0]}: "
                         f"{slew:.0f} ps without it, {buffered:.0f} ps with it")
        return connect

    # Drive each new net and each base net with new loads within the slew limit
    buffer_lines = []
    if "drive" in rules:
        connect = drive_nets(connect, new_nets, buffer_lines)
    else:
        # Drive each long new net through a spare buffer beside its driver
        # An x1 spare cannot drive a net across the strip in one cycle at SS, and
        # no repair follows, so a net whose pins span more than the set length
        # gets the nearest free BUFx4, taken in the driver's own group.
        span_limit = float(os.environ.get("METAL_ECO_BUFFER_UM", "60"))
        buffer_master = "BUFx4_ASAP7_75t_R"
        pins_on = defaultdict(list)
        for name, pin, net in connect:
            pins_on[net].append((name, pin))
        for net in sorted(new_nets):
            driver = [(name, pin) for name, pin in pins_on[net] if directions.get((start.cells[name][0], pin)) == "OUTPUT"]
            if len(driver) != 1:
                continue
            points = [places[name] for name, pin in pins_on[net] if name in places]
            points += [places[db_name(name)] for name, pin in
                       [(target, pin) for target, pin, reconnected in reconnect if reconnected == net]
                       if db_name(name) in places]
            span = (max(x for x, _ in points) - min(x for x, _ in points)) + (max(y for _, y in points) - min(y for _, y in points))
            if span <= span_limit:
                continue
            source = places[driver[0][0]]
            options = sorted((distance(places[name], source), name) for name in free[buffer_master])
            if not options or options[0][0] > span_limit / 2:
                refuse(f"no free {buffer_master} within {span_limit / 2:.0f} um of {driver[0][0]} to drive {net} "
                       f"across {span:.0f} um")
            gap, buffer_name = options[0]
            free[buffer_master].remove(buffer_name)
            source_net = f"{net}_source"
            connect = [(name, pin, source_net if (name, pin) == driver[0] else value) for name, pin, value in connect]
            connect.append((buffer_name, "A", source_net))
            connect.append((buffer_name, "Y", net))
            new_nets.add(source_net)
            chosen[f"buffer of {net}"] = buffer_name
            distances[f"buffer of {net}"] = (gap, source)
            buffer_lines.append(f"  {buffer_name} drives {net} across {span:.0f} um, {gap:.1f} um from its driver")

        # Give the far new loads of a base net a spare buffer beside its driver
        # A base net keeps its own wiring, and new pins far from its driver would
        # slow every old load on it, so they move to a branch behind a buffer.
        pins_on = defaultdict(list)
        for index, (name, pin, net) in enumerate(connect):
            pins_on[net].append(index)
        for net in sorted(pins_on):
            if net in new_nets or net not in start.driver or not start.driver[net][0]:
                continue
            driver = start.driver[net][0]
            if driver not in places or SPARE.match(driver):
                continue
            source = places[driver]
            loads = [index for index in pins_on[net] if connect[index][0] in places
                     and directions.get((start.cells[connect[index][0]][0], connect[index][1])) != "OUTPUT"
                     and distance(places[connect[index][0]], source) > span_limit / 2]
            if not loads:
                continue
            options = sorted((distance(places[name], source), name) for name in free[buffer_master])
            if not options or options[0][0] > span_limit / 3:
                buffer_lines.append(f"  none free within {span_limit / 3:.0f} um of {driver} for {len(loads)} far loads of {net}")
                continue
            gap, buffer_name = options[0]
            free[buffer_master].remove(buffer_name)
            branch = f"metal_eco_branch_{len(buffer_lines)}"
            for index in loads:
                name, pin, _ = connect[index]
                connect[index] = (name, pin, branch)
            connect.append((buffer_name, "A", net))
            connect.append((buffer_name, "Y", branch))
            new_nets.add(branch)
            chosen[f"branch of {net}"] = buffer_name
            distances[f"branch of {net}"] = (gap, source)
            buffer_lines.append(f"  {buffer_name} drives {len(loads)} far new loads of {net}, {gap:.1f} um from its driver")

    # Check the patched connectivity before writing anything
    pins_of = {name: dict(pins) for name, (master, pins) in start.cells.items()}
    for name, pin, net in connect:
        if name not in pins_of:
            refuse(f"no cell {name} in the base")
        pins_of[name][pin] = net
    patched = Netlist(directions)
    for name, (master, _) in start.cells.items():
        patched.add_cell(name, master, pins_of[name])
    for port, (net, direction) in start.ports.items():
        patched.add_port(port, net, direction)
    for net in new_nets:
        if net not in patched.driver:
            refuse(f"new net {net} has no driver")
    patched_leaf = leaf_keys(patched)
    patched_value = logic.simulator(patched, patched_leaf)
    spare_value = logic.simulator(spare, spare_leaf)
    netlists = [(spare, spare_leaf), (patched, patched_leaf)]

    def patched_net(name, pin):
        if name == "":
            return patched.ports[pin][0]
        key = db_name(name)
        return patched.cells[register_spare.get(key, key)][1][pin]

    checks = [(name, pin, net) for (name, pin), net in targets]
    proofs = logic.prove([((0, net), (1, patched_net(name, pin))) for name, pin, net in checks], netlists)
    unequal = [f"{name} {pin}" for (name, pin, _), equal in zip(checks, proofs) if not equal]
    changed_keys = {(name, pin) for (name, pin), _ in targets}
    for name, pin, _, _ in endpoints:
        if (name, pin) in changed_keys:
            continue
        net = patched_net(name, pin)
        before = start.ports[pin][0] if name == "" else start.cells[db_name(name)][1][pin]
        if patched_value(net) != start_value(before):
            unequal.append(f"{name} {pin}")
    if os.environ.get("METAL_ECO_PLANT") == "swap" and len(checks) > 1:
        unequal.append("planted")
    if unequal:
        sys.exit(f"metal eco: the patch is wrong at {len(unequal)} endpoints: {', '.join(unequal[:10])}")
    print(f"metal eco: checked the patch: {len(checks)} changed endpoints proved equal to the spare-type "
          f"netlist, {len(endpoints) - len(changed)} others simulate as in the base")

    # Write the patch, the report and the new chain list
    def braced(text):
        return "{" + text + "}"

    with open(patch_path, "w") as patch:
        patch.write("# Metal-only ECO patch, written by flow/metal_eco_map.py\n")
        patch.write("set metal_eco_nets {\n")
        for net in sorted(new_nets):
            patch.write(f"    {braced(net)}\n")
        patch.write("}\nset metal_eco_connect {\n")
        for name, pin, net in connect:
            patch.write(f"    {{{braced(name)} {pin} {braced(net)}}}\n")
        patch.write("}\nset metal_eco_disconnect {\n}\n")
    write_chains(new_chains_path, chains)

    used = defaultdict(list)
    for item, spare_name in chosen.items():
        used[start.cells[spare_name][0]].append((spare_name, item, *distances[item]))
    lines = ["Metal-only ECO patch", "",
             f"Endpoints compared: {len(endpoints)}, changed: {len(changed)}",
             f"New registers: {len(new_registers)}",
             f"New cells in the cones (spare-type netlist): {len(new_cells)}",
             f"Nets of the cones found in the base: {len(equals)}",
             f"New nets: {len(new_nets)}", f"Pin moves: {len(connect)}", "",
             "Changed endpoints (cell, pin)"]
    lines += [f"  {name} {pin}" for name, pin, _, _ in changed]
    lines += ["", "New registers"] + [f"  {name} -> {chosen[name]}" for name in new_registers]
    lines += ["", "Spares used by type (spare, cell of the spare-type netlist, um from its pins' centre)"]
    for master in sorted(used):
        lines.append(f"  {master}: {len(used[master])}")
        for spare_name, item, gap, centre in sorted(used[master]):
            lines.append(f"    {spare_name} {item} {gap:.1f} um from ({centre[0]:.1f}, {centre[1]:.1f})")
    lines += ["", "Scan chain insertions"] + scan_lines
    lines += ["", "Buffers on long new nets"] + (buffer_lines or ["  none"])
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    gaps = [gap for gap, _ in distances.values()]
    print(f"metal eco: {len(chosen)} spares used, {len(new_nets)} new nets, {len(connect)} pin moves, "
          f"spares {sum(gaps) / len(gaps):.1f} um from their pins' centre on average, {max(gaps):.1f} um at most")


if __name__ == "__main__":
    main()
