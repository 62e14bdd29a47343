#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import json
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_SIGNOFF = ROOT / "build/signoff/release"
LIMITS = ROOT / "signoff/mdp_parser_1200.limits.toml"
CLOCK_PORT = "core_clk"
MACRO = "fakeram_256x64"

# Figures that must match the sign-off's own sums, in mW
SUM_TOLERANCE_MW = 0.001
# Share of cycles by which a bit may change more often than it loads
CHANGE_TOLERANCE = 0.002

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "CI", "D", "E",
              "CLK", "ENA", "SE", "SI", "addr_in", "wd_in", "we_in", "ce_in", "clk"}

BUFFER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL|ICG|fakeram)")
FLOP = re.compile(r"^(SDF|DFF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Cell classes: name, instance name pattern, master pattern. Every instance
# must match exactly one.
CLASSES = [
    ("SRAM macros", r".", rf"^{MACRO}$"),
    ("flip-flops", r".", r"^(SDF|DFF)"),
    ("clock gates", r".", r"^ICG"),
    ("lockup latches", r".", r"^(DLL|DHL)"),
    ("clock tree buffers", r"^clkbuf_", r"^(BUF|INV|CKINV|CKBUF)"),
    ("hold buffers", r"^hold\d+$", r"^(BUF|HB)"),
    ("other buffers and inverters", r"^(?!clkbuf_|hold\d+$)", r"^(BUF|INV|HB|CKINV|CKBUF)"),
    ("logic", r"^(?!clkbuf_|hold\d+$)",
     r"^(?!SDF|DFF|DLL|DHL|ICG|BUF|INV|HB|CKINV|CKBUF|TAPCELL|FILLER|DECAP|fakeram)[A-Z]\w*_ASAP7_75t_(R|L|SL)$"),
    ("taps, fill and decap", r".", r"^(TAPCELL|FILLER|DECAP)"),
]

# Units by instance name prefix, in table order
UNIT_ROWS = [
    ("u_ingress", "u_ingress"),
    ("u_resolver", "u_resolver"),
    ("u_store", "u_store"),
    ("u_aligner", "u_aligner"),
    ("u_config", "u_config"),
    ("u_time", "u_time"),
    ("u_core_reset", "reset synchronizers"),
    ("u_tod_reset", "reset synchronizers"),
]
REPAIR_NAME = re.compile(r"^(rebuffer|hold|load_slew|remap|split|wire)\d+$")
STORE_WORD = re.compile(r"\.u_bank\.(in_word|head_word|second_word)$")
GROUP_MINIMUM = 32


def fail(message):
    sys.exit(f"power breakdown: {message}")


def progress(message):
    print(f"power breakdown: {message}", file=sys.stderr, flush=True)


def need(path):
    if not path.is_file():
        fail(f"missing input {path}")
    return path


# Sign-off figures and per-instance power

def read_figures(folder):
    path = need(folder / "report.json")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: no figures ({error})")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{path}: no {key}")
    return figures


def read_instances(folder):
    path = need(folder / "power/instances.tsv")
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: unparsed: {line.strip()}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: unparsed: {line.strip()}")
            if fields[0] in power:
                fail(f"{path} line {number}: {fields[0]} listed twice")
            power[fields[0]] = (fields[1], *values)
    if not power:
        fail(f"{path}: no instances")
    return power


def read_activity(folder):
    path = need(folder / "activity/activity.tcl")
    line_pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as script:
        for number, line in enumerate(script, 1):
            line = line.rstrip("\n")
            # The block that applies the array to the pins ends the file
            if line.startswith("foreach {objects setter}"):
                break
            if not line.strip():
                continue
            match = line_pattern.match(line)
            if not match:
                fail(f"{path} line {number}: unparsed: {line}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path} line {number}: unparsed: {line}")
    if CLOCK_PORT not in activity:
        fail(f"{path}: no activity for {CLOCK_PORT}")
    return activity


# Netlist

class Netlist:
    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.widths = {}
        self.alias = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)

    def canon(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def is_constant(net):
    return re.fullmatch(r"\d*'[bh][01xz]+", net) is not None


def split_items(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [item.strip() for item in expression[1:-1].split(",")]
    return [expression]


def read_netlist(path):
    need(path)
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = Netlist()
    declaration = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
    assignment = re.compile(r"^assign\s+(\S+)\s*=\s*(\S+)$")
    instance = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module "):
            modules += 1
            if modules > 1:
                fail(f"{path}: more than one module")
            continue
        match = declaration.match(statement)
        if match:
            kind, msb, lsb, names = match.groups()
            for name in (name.strip() for name in names.split(",")):
                if msb is not None:
                    netlist.widths[name] = (int(msb), int(lsb))
                if kind != "wire":
                    netlist.ports[name] = kind
            continue
        match = assignment.match(statement)
        if match:
            netlist.alias[match.group(1)] = match.group(2)
            continue
        match = instance.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {' '.join(statement.split())[:160]}")
        master, name, body = match.groups()
        pins = {}
        for pin, expression in connection.findall(body):
            items = split_items(expression)
            if len(items) == 1 and items[0] and "[" not in items[0]:
                items = netlist.bits(items[0])
            if len(items) == 1:
                pins[pin] = items[0]
            else:
                for index, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - index}]"] = item
        if not pins and not PHYSICAL.match(master):
            fail(f"{path}: {name} ({master}) has no connections")
        netlist.cells[name.lstrip("\\")] = (master, pins)
    if modules != 1:
        fail(f"{path}: no module")
    return netlist


def connect(netlist, path):
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if not net:
                continue
            net = netlist.canon(net)
            pins[pin] = net
            if base in OUTPUT_PINS:
                if net in netlist.driver:
                    fail(f"{path}: net {net} has two drivers")
                netlist.driver[net] = (name, pin)
            elif base in INPUT_PINS:
                netlist.loads[net].append((name, pin))
            else:
                fail(f"{path}: pin {pin} of {master} has no known direction")
    for port, kind in netlist.ports.items():
        for bit in netlist.bits(port):
            if kind == "input":
                if bit in netlist.driver:
                    fail(f"{path}: input {bit} is also driven inside")
                netlist.driver[bit] = (None, bit)
            else:
                netlist.outputs[netlist.canon(bit)].append(bit)
    for net in list(netlist.loads) + list(netlist.outputs):
        if net not in netlist.driver and not is_constant(net):
            fail(f"{path}: net {net} has loads and no driver")


# Activity lookups

def pin_activity(activity, name, pin):
    key = pin if name is None else f"{name}.{pin}"
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


def net_activity(netlist, activity, net):
    if is_constant(net):
        value = 1.0 if net.endswith("1") else 0.0
        return 0.0, value
    name, pin = netlist.driver[net]
    return pin_activity(activity, name, pin)


# Classes and units

def classify(power, netlist):
    compiled = [(label, re.compile(name), re.compile(master)) for label, name, master in CLASSES]
    classes = {}
    for name, (master, *_) in power.items():
        found = [label for label, name_pattern, master_pattern in compiled
                 if name_pattern.search(name) and master_pattern.search(master)]
        if len(found) != 1:
            fail(f"{name} ({master}) is taken by {len(found)} classes, not one")
        classes[name] = found[0]
    for name, (master, _) in netlist.cells.items():
        if name not in power:
            fail(f"{name} ({master}) is in the netlist but has no power")
        if power[name][0] != master:
            fail(f"{name} is {master} in the netlist and {power[name][0]} in the power report")
    for name, (master, *_) in power.items():
        if name not in netlist.cells and not PHYSICAL.match(master):
            fail(f"{name} ({master}) has power but is not in the netlist")
    return classes


def named_unit(name, master):
    prefix = name.split(".", 1)[0]
    for unit, row in UNIT_ROWS:
        if prefix == unit and "." in name:
            return row
    if re.match(r"^u_\w+\.", name):
        return prefix
    if name.startswith("clkbuf_"):
        return "clock tree"
    if name.startswith("port_buffer"):
        return "port buffers"
    if PHYSICAL.match(master):
        return "taps, fill and decap"
    return None


def assign_units(power, netlist):
    units = {}
    pending = set()
    for name, (master, *_) in power.items():
        unit = named_unit(name, master)
        if unit is None:
            pending.add(name)
        units[name] = unit
    proper = {row for _, row in UNIT_ROWS} | {unit for unit in units.values()
                                             if unit and unit.startswith("u_")}

    # Charge a cell that synthesis or repair named to the unit that most of
    # its loads belong to, working back from the registers.
    waiting = {}
    for name in pending:
        if name not in netlist.cells:
            fail(f"{name} has no unit in its name and is not in the netlist")
        master, pins = netlist.cells[name]
        load_cells = set()
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                load_cells.update(load for load, _ in netlist.loads.get(net, []) if load in pending)
        waiting[name] = load_cells
    users = defaultdict(set)
    for name, load_cells in waiting.items():
        for load in load_cells:
            users[load].add(name)
    ready = [name for name, load_cells in waiting.items() if not load_cells]
    order = [row for _, row in UNIT_ROWS]
    unowned = []
    while ready:
        name = ready.pop()
        master, pins = netlist.cells[name]
        votes = Counter()
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                for load, _ in netlist.loads.get(net, []):
                    if units[load] in proper:
                        votes[units[load]] += 1
        units[name] = vote(votes, order)
        if units[name] is None:
            unowned.append(name)
        pending.discard(name)
        for driver in users.pop(name, ()):
            waiting[driver].discard(name)
            if not waiting[driver]:
                ready.append(driver)
    if pending:
        fail(f"{len(pending)} cells sit on a loop without a register, for example {sorted(pending)[0]}")

    # Charge a cell whose loads lie in no unit (an inverter in front of an
    # output pin, say) to the unit that drives it
    changed = True
    while changed:
        changed = False
        for name in unowned:
            if units[name] is not None:
                continue
            votes = Counter()
            for pin, net in netlist.cells[name][1].items():
                if pin.split("[")[0] in INPUT_PINS and net in netlist.driver:
                    driver = netlist.driver[net][0]
                    if driver is not None and units[driver] in proper:
                        votes[units[driver]] += 1
            units[name] = vote(votes, order)
            changed = changed or units[name] is not None
    for name in unowned:
        if units[name] is None:
            units[name] = "repair cells outside units" if REPAIR_NAME.match(name) else "synthesized cells outside units"
    return units


def vote(votes, order):
    if not votes:
        return None
    best = max(votes.values())
    winners = sorted((unit for unit, count in votes.items() if count == best),
                     key=lambda unit: order.index(unit) if unit in order else len(order))
    return winners[0]


# Tracing

# Walk back through buffers and inverters, counting the inversions
def through(netlist, net):
    inversions = 0
    while net in netlist.driver:
        name, _ = netlist.driver[net]
        if name is None:
            break
        master, pins = netlist.cells[name]
        if not BUFFER.match(master):
            break
        if INVERTER.match(master):
            inversions ^= 1
        net = pins["A"]
    return net, inversions


def clock_source(netlist, net):
    while net in netlist.driver:
        name, pin = netlist.driver[net]
        if name is None:
            return pin
        master, pins = netlist.cells[name]
        if master.startswith("ICG"):
            return name
        if not BUFFER.match(master):
            return f"logic {name}"
        net = pins["A"]
    return net


def gated_sinks(netlist, gate):
    master, pins = netlist.cells[gate]
    sinks = []
    nets = [pins["GCLK"]]
    while nets:
        net = nets.pop()
        for name, pin in netlist.loads.get(net, []):
            load_master, load_pins = netlist.cells[name]
            if BUFFER.match(load_master):
                nets.append(load_pins["Y"])
            elif pin in ("CLK", "clk") and SEQUENTIAL.match(load_master):
                sinks.append(name)
            else:
                fail(f"gated clock of {gate} reaches {name}.{pin}, which is not a clock pin")
        if netlist.outputs.get(net):
            fail(f"gated clock of {gate} reaches a port")
    return sinks


def term_of(master, pin):
    match = re.match(r"^(AOI|OAI|AO|OA)\d", master)
    if match:
        return ("and" if match.group(1) in ("AO", "AOI") else "or"), pin[0]
    match = re.match(r"^(NAND|NOR|AND|OR)\d", master)
    if match:
        return ("and" if match.group(1) in ("AND", "NAND") else "or"), None
    return None, None


def inverting(master):
    return re.match(r"^(AOI|OAI|NAND|NOR|INV|CKINV|XNOR)", master) is not None


# Find the select of the hold term that feeds a flip-flop's output back to
# D, and the share of cycles in which it lets the flip-flop load. Returns the
# result, or None and the reason.
def find_enable(netlist, activity, flop, depth=6):
    master, pins = netlist.cells[flop]
    own = {}
    if "QN" in pins:
        own[pins["QN"]] = 1
    if "Q" in pins:
        own[pins["Q"]] = 0
    start, parity = through(netlist, pins["D"])
    frontier = [(start, parity)]
    seen = set()
    for _ in range(depth):
        following = []
        for net, parity in frontier:
            if net in seen or net not in netlist.driver:
                continue
            seen.add(net)
            name, _ = netlist.driver[net]
            if name is None:
                continue
            cell_master, cell_pins = netlist.cells[name]
            if SEQUENTIAL.match(cell_master):
                continue
            cell_parity = parity ^ inverting(cell_master)
            inputs = [(pin, pin_net, *through(netlist, pin_net))
                      for pin, pin_net in cell_pins.items() if pin.split("[")[0] in INPUT_PINS]
            feedback = [entry for entry in inputs if entry[2] in own]
            if feedback:
                pin, _, root, inversions = feedback[0]
                kind, letter = term_of(cell_master, pin)
                if kind is None:
                    return None, f"its output enters {cell_master} {name}"
                if own[root] ^ inversions ^ cell_parity:
                    return None, f"its output enters {name} inverted"
                partners = [(partner_pin, partner_net) for partner_pin, partner_net, partner_root, _ in inputs
                            if partner_root not in own and (letter is None or partner_pin[0] == letter)]
                if not partners:
                    return None, f"no select beside its output at {name}.{pin}"

                # The hold term passes the output while every partner holds its
                # non-controlling value: 1 in an AND term, 0 in an OR term.
                passing = []
                for partner_pin, partner_net in partners:
                    duty = pin_activity(activity, name, partner_pin)[1]
                    passing.append((duty if kind == "and" else 1.0 - duty, partner_net))
                passing.sort()
                hold_high = passing[0][0]
                hold_low = max(0.0, 1.0 - sum(1.0 - share for share, _ in passing))
                select = passing[0][1]
                return {
                    "cell": name,
                    "master": cell_master,
                    "pin": pin,
                    "select": select,
                    "root": through(netlist, select)[0],
                    "load_low": 1.0 - hold_high,
                    "load_high": 1.0 - hold_low,
                }, None
            following.extend((entry[2], cell_parity ^ entry[3]) for entry in inputs)
        frontier = following
    return None, f"no path from its output to D within {depth} cells"


# Tables

def table(header, rows, caption, numeric=()):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, (text, width) in enumerate(zip(row, widths)):
            text = str(text)
            cells.append(text.rjust(width) if column in numeric else text.ljust(width))
        return "  ".join(cells).rstrip()

    body = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    lines = [f".. table:: {caption}", ""] + ["   " + text for text in body]
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def percent(share):
    return f"{100.0 * share:.1f}"


def share_range(low, high):
    if high - low < 0.001:
        return percent((low + high) / 2)
    return f"{percent(low)} to {percent(high)}"


def bit_changes(netlist, activity, flop):
    pins = netlist.cells[flop][1]
    return net_activity(netlist, activity, pins.get("QN") or pins["Q"])[0]


def register_of(flop):
    return re.sub(r"(\[\d+\])+$", "", flop.split("$", 1)[0])


def has_enable(flop):
    match = re.search(r"\$_(\w+?)_", flop)
    return bool(match) and match.group(1).endswith("E")


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off run as reStructuredText tables.")
    parser.add_argument("signoff", nargs="?", type=Path, default=DEFAULT_SIGNOFF,
                        help=f"sign-off output folder (default {DEFAULT_SIGNOFF.relative_to(ROOT)})")
    parser.add_argument("--netlist", type=Path,
                        help="final netlist (default the one that the sign-off exported, layout/final.v)")
    arguments = parser.parse_args()
    folder = arguments.signoff
    netlist_path = arguments.netlist or folder / "layout/final.v"

    # Read the inputs
    progress(f"reading {folder}")
    figures = read_figures(folder)
    power = read_instances(folder)
    progress(f"{len(power)} instances in the power report")
    activity = read_activity(folder)
    progress(f"{len(activity)} pins and ports with activity")
    progress(f"reading {netlist_path}")
    netlist = read_netlist(netlist_path)
    connect(netlist, netlist_path)
    progress(f"{len(netlist.cells)} instances and {len(netlist.driver)} driven nets in the netlist")
    limits = tomllib.loads(need(LIMITS).read_text())
    macro_fixed_mw = limits.get("power", {}).get("macro_mw", {}).get(MACRO)
    if macro_fixed_mw is None:
        fail(f"{LIMITS}: no power.macro_mw.{MACRO}")

    # Hold the sums to the sign-off's figures
    columns = {"internal": 1, "switching": 2, "leakage": 3, "total": 4}
    sums = {key: sum(values[index] for values in power.values()) for key, index in columns.items()}
    for key in ("internal", "switching", "leakage"):
        if abs(sums[key] * 1e3 - figures[f"{key}_power_mw"]) > SUM_TOLERANCE_MW:
            fail(f"{key} power sums to {sums[key] * 1e3:.4f} mW, report.json gives {figures[f'{key}_power_mw']} mW")
    macros = sorted(name for name, values in power.items() if values[0] == MACRO)
    fixed_w = len(macros) * macro_fixed_mw * 1e-3
    if abs((sums["total"] + fixed_w) * 1e3 - figures["power_mw"]) > SUM_TOLERANCE_MW:
        fail(f"instances ({sums['total'] * 1e3:.3f} mW) and {len(macros)} macros at {macro_fixed_mw} mW "
             f"do not add up to power_mw {figures['power_mw']:.3f} mW")
    progress(f"instances {sums['total'] * 1e3:.3f} mW + {len(macros)} x {macro_fixed_mw} mW = power_mw {figures['power_mw']:.3f} mW")
    total_w = sums["total"] + fixed_w
    cycles = pin_activity(activity, None, CLOCK_PORT)[0] / 2.0

    def power_rows(groups, order):
        rows = []
        for label in order:
            names = groups.get(label, [])
            values = [sum(power[name][index] for name in names) for index in (1, 2, 3, 4)]
            rows.append([label, f"{len(names)}", *(mw(value) for value in values), percent(values[3] / total_w)])
            if label == "SRAM macros":
                rows.append(["SRAM macros, fixed figure", "", "", "", "", mw(fixed_w), percent(fixed_w / total_w)])
        rows.append(["total", f"{len(power)}", mw(sums["internal"]), mw(sums["switching"]), mw(sums["leakage"]),
                     mw(total_w), percent(1.0)])
        return rows

    header = ["", "Instances", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]

    # Power by cell class
    progress("sorting instances into classes")
    classes = classify(power, netlist)
    by_class = defaultdict(list)
    for name, label in classes.items():
        by_class[label].append(name)
    class_table = table(["Class"] + header[1:], power_rows(by_class, [label for label, _, _ in CLASSES]),
                        "Power by cell class at TT on the workload", numeric=range(1, 7))

    # Power by threshold flavour of the standard cells, fill and taps left out
    flavour_names = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
    by_flavour = defaultdict(list)
    for name, values in power.items():
        match = re.match(r"^\w+_ASAP7_75t_(L|R|SL)$", values[0])
        if match and classes[name] != "taps, fill and decap":
            by_flavour[flavour_names[match.group(1)]].append(name)
    flavour_rows = []
    for label in ("LVT", "RVT", "SLVT"):
        names = by_flavour.get(label, [])
        values = [sum(power[name][index] for name in names) for index in (1, 2, 3, 4)]
        flavour_rows.append([label, f"{len(names)}", *(mw(value) for value in values), percent(values[3] / total_w)])
    flavour_table = table(["Threshold"] + header[1:], flavour_rows,
                          "Standard cells by threshold at TT on the workload", numeric=range(1, 7))

    # Power by unit
    progress("charging unnamed cells to units")
    units = assign_units(power, netlist)
    by_unit = defaultdict(list)
    for name, unit in units.items():
        by_unit[unit].append(name)
    unit_order = []
    for _, row in UNIT_ROWS:
        if row not in unit_order:
            unit_order.append(row)
    unit_order += sorted(unit for unit in by_unit if unit not in unit_order and unit.startswith("u_"))
    unit_order += ["clock tree", "port buffers", "repair cells outside units", "synthesized cells outside units",
                   "taps, fill and decap"]
    rows = power_rows(by_unit, unit_order)
    # The fixed macro figure follows the unit that holds the macros
    fixed_row = ["SRAM macros, fixed figure", "", "", "", "", mw(fixed_w), percent(fixed_w / total_w)]
    rows.insert(len(rows) - 1, fixed_row)
    unit_table = table(["Unit"] + header[1:], rows, "Power by unit at TT on the workload", numeric=range(1, 7))
    repaired = Counter(units[name] for name in power if REPAIR_NAME.match(name))

    # Clock sources of the flip-flops
    flops = sorted(name for name, values in power.items() if FLOP.match(values[0]))
    source = {flop: clock_source(netlist, netlist.cells[flop][1]["CLK"]) for flop in flops}

    # Clock gates
    progress("tracing the gated clocks")
    gates = sorted(name for name, values in power.items() if values[0].startswith("ICG"))
    gate_rows = []
    gate_registers = []
    for gate in gates:
        master = netlist.cells[gate][0]
        sinks = gated_sinks(netlist, gate)
        behind = [sink for sink in sinks if FLOP.match(netlist.cells[sink][0])]
        others = [sink for sink in sinks if sink not in behind]
        traced = sorted(flop for flop in flops if source[flop] == gate)
        if sorted(behind) != traced:
            fail(f"{gate}: the forward and backward traces of its clock disagree")
        clock_in = pin_activity(activity, gate, "CLK")[0]
        clock_out = pin_activity(activity, gate, "GCLK")[0]
        enable = pin_activity(activity, gate, "ENA")[1]
        flop_w = sum(power[flop][4] for flop in behind)
        gate_rows.append([f"``{gate}``", master.split("_")[0], f"{len(behind)}", percent(clock_out / clock_in),
                          percent(enable), mw(flop_w), mw(power[gate][4])])
        unit_prefix = gate.split(".", 1)[0] + "."
        registers = Counter(re.sub(r"\[\d+\]", "[]", register_of(flop)).removeprefix(unit_prefix) for flop in behind)
        listed = ", ".join(f"``{register}`` ({count})" for register, count in sorted(registers.items()))
        if others:
            listed += f", and {len(others)} other clock pins"
        gate_registers.append(f"``{gate}``\n   {listed}")
        progress(f"{gate}: {len(behind)} flip-flops, clock passed in {percent(clock_out / clock_in)}% of cycles")
    gate_table = table(["Gate", "Cell", "Flip-flops", "Clock passed (% cycles)", "ENA high (% cycles)",
                        "Flip-flops (mW)", "Gate (mW)"], gate_rows,
                       "Clock gates on the workload", numeric=range(2, 7))

    # Banks
    progress("reading the bank enables")
    banks = defaultdict(list)
    for macro in macros:
        match = re.match(r"^(.*)\.g_column\[\d+\]\.u_sram\.u_macro$", macro)
        if not match:
            fail(f"macro {macro} is in no bank")
        banks[match.group(1)].append(macro)
    bank_rows = []
    for bank in sorted(banks):
        members = banks[bank]
        enable = [pin_activity(activity, macro, "ce_in")[1] for macro in members]
        write = [pin_activity(activity, macro, "we_in")[1] for macro in members]
        clock = [pin_activity(activity, macro, "clk")[0] / 2.0 / cycles for macro in members]
        if max(enable) - min(enable) > 1e-6 or max(write) - min(write) > 1e-6:
            fail(f"{bank}: the macros of one bank see different enables")
        bank_rows.append([f"``{bank}``", f"{len(members)}", percent(enable[0]), percent(write[0]),
                          percent(min(clock)), mw(sum(power[macro][1] for macro in members)),
                          mw(sum(power[macro][3] for macro in members))])
    bank_table = table(["Bank", "Macros", "ce_in high (% cycles)", "we_in high (% cycles)",
                        "Clock edges (% cycles)", "Internal (mW)", "Leakage (mW)"], bank_rows,
                       "SRAM banks on the workload (typical-only Liberty, estimates)", numeric=range(1, 7))

    # Register groups clocked every cycle
    progress("tracing the enables of the register groups clocked every cycle")
    groups = defaultdict(list)
    plain = defaultdict(list)
    for flop in flops:
        if source[flop] != CLOCK_PORT:
            continue
        (groups if has_enable(flop) else plain)[register_of(flop)].append(flop)
    chosen = sorted(group for group, members in groups.items()
                    if STORE_WORD.search(group) or len(members) >= GROUP_MINIMUM)
    group_rows = []
    unresolved = []
    found_at = Counter()
    for group in chosen:
        members = groups[group]
        results = []
        for flop in members:
            result, reason = find_enable(netlist, activity, flop)
            if result is None:
                unresolved.append(f"``{flop}``: {reason}")
            else:
                results.append(result)
                found_at[re.sub(r"_ASAP7\w+$", "", result["master"])] += 1
        internal = sum(power[flop][1] for flop in members)
        total = sum(power[flop][4] for flop in members)
        busiest = max(bit_changes(netlist, activity, flop) for flop in members) / cycles
        if results:
            low = statistics.median(result["load_low"] for result in results)
            high = statistics.median(result["load_high"] for result in results)
            spread = max(result["load_low"] for result in results) - min(result["load_low"] for result in results)
            roots = Counter(result["root"] for result in results)
            root_text = f"``{roots.most_common(1)[0][0]}``" if len(roots) == 1 else f"{len(roots)} nets"
            if spread > 0.01:
                unresolved.append(f"``{group}``: the selects disagree by {percent(spread)}% of cycles")

            # A flip-flop can change only in a cycle in which it loads
            if busiest > high + CHANGE_TOLERANCE:
                unresolved.append(f"``{group}``: a bit changes in {percent(busiest)}% of cycles, "
                                  f"more than the select lets it load")
            load_text = share_range(low, high)
            idle = mw(internal * (1.0 - (low + high) / 2))
        else:
            root_text, load_text, idle = "not found", "not found", "not found"
        group_rows.append([f"``{group}``", f"{len(members)}", f"{len(results)}", root_text, load_text,
                           percent(busiest), mw(internal), mw(total), idle])
        progress(f"{group}: {len(results)} of {len(members)} selects found, loads in {load_text}% of cycles")
    group_table = table(["Register", "Flip-flops", "Selects found", "Select root", "Loads (% cycles)",
                         "Busiest bit changes (% cycles)", "Internal (mW)", "Total (mW)", "Idle clock (mW)"],
                        group_rows, "Register groups with an enable, clocked every cycle",
                        numeric=(1, 2, 4, 5, 6, 7, 8))

    # Large groups without an enable, clocked every cycle
    plain_rows = []
    for group in sorted(group for group, members in plain.items() if len(members) >= GROUP_MINIMUM):
        members = plain[group]
        changes = max(bit_changes(netlist, activity, flop) for flop in members) / cycles
        plain_rows.append([f"``{group}``", f"{len(members)}", percent(changes),
                           mw(sum(power[flop][1] for flop in members)), mw(sum(power[flop][4] for flop in members))])
    plain_table = table(["Register", "Flip-flops", "Busiest bit changes (% cycles)", "Internal (mW)", "Total (mW)"],
                        plain_rows, "Register groups of 32 or more without an enable, clocked every cycle",
                        numeric=range(1, 5))

    # Print the tables
    ungated = sum(1 for flop in flops if source[flop] == CLOCK_PORT)
    print(class_table)
    print()
    print(f"The SRAM macros' rows are their Liberty power and the fixed {macro_fixed_mw} mW per macro "
          f"({len(macros)} macros) that the power check adds. Hold buffers are the cells named ``holdN``, "
          "clock tree buffers those named ``clkbuf_``, and the other buffers and inverters include "
          "the port buffers, the setup, slew and load repair buffers and the inverters from synthesis.")
    print()
    print(flavour_table)
    print()
    print("The share is of the block's whole power, the macros' fixed figure included. Leakage is read at "
          "the power check's corner (TT).")
    print()
    print(unit_table)
    print()
    print("Cells with a unit in their name are charged to that unit. Cells named by synthesis (``_N_``) "
          "or by repair (``rebufferN``, ``holdN``, ``remapN``, ``load_slewN``) are charged to the unit that "
          "most of their load pins belong to, worked back from the registers, so a repair buffer goes "
          "to the unit that it drives. A cell whose loads lie in no unit, such as an inverter in front "
          "of an output pin, is charged to the unit that drives it. "
          "Repair cells charged: " + ", ".join(f"{unit} {count}" for unit, count in repaired.most_common()) + ".")
    print()
    print(gate_table)
    print()
    print("Clock passed is GCLK toggles over CLK toggles. The flip-flops are traced from GCLK through "
          "the clock buffers, and their registers are:")
    print()
    print("\n\n".join(gate_registers))
    print()
    print(bank_table)
    print()
    gated = sum(1 for flop in flops if source[flop] in gates)
    print(f"Of the {len(flops)} flip-flops, {gated} are behind the clock gates, {ungated} are clocked every "
          f"cycle from ``{CLOCK_PORT}`` and {len(flops) - gated - ungated} are on other clocks.")
    print()
    print(group_table)
    print()
    print("The select is found from the netlist: the search walks back from D through the cells in front "
          "of it until one takes the flip-flop's own output (through buffers and inverters), and takes "
          "the other inputs of that AND term (AO cells) or OR term (OA cells) as the select. The "
          "flip-flop holds while the select is at its passing value, so it loads in the other cycles, "
          "by the select pin's duty. Where the term has several selects the share is given as a range. "
          "The select root is the net behind the select's buffers and inverters. Idle clock is the "
          "internal power times the share of cycles in which the group does not load. Cells at which "
          "the selects were found: " + ", ".join(f"{master} {count}" for master, count in found_at.most_common()) + ".")
    print()
    print(plain_table)
    print()
    print("A register without an enable loads every cycle. The busiest bit is the one whose output "
          "changes most often, and bounds from below the share of cycles in which the group changes.")
    if unresolved:
        print()
        print("Not resolved:")
        print()
        for line in unresolved:
            print(f"* {line}")
        fail(f"{len(unresolved)} flip-flops or groups without a resolved enable")
    progress("done")


if __name__ == "__main__":
    main()
