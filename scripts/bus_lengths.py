#!/usr/bin/env python3
"""Bus runs of a placed layout

Usage: bus_lengths.py DEF

Measures, for each bank, the window bus from the registers that feed the
bank's write register (in_word) to that register, and the read-back bus
from the bank's macro pins (rd_out) to the first registers that they
reach. A run is the Manhattan distance between the two ends, cell origins
for registers and the pin edge's middle for a macro.
"""
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(SDF|DFF|DLL|ICG)")
MACRO = re.compile(r"^fakeram")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    places = {}
    masters = {}
    nets = defaultdict(list)
    dbu = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name, master = unescape(words[1]), words[2]
                masters[name] = master
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    places[name] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "NETS":
                if words[0] == "-":
                    current = unescape(words[1])
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    if inst != "PIN" and current is not None:
                        nets[current].append((unescape(inst), pin))
    if dbu is None:
        sys.exit("bus lengths: no UNITS line in the DEF")
    return dbu, places, masters, nets


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    dbu, places, masters, nets = read_def(argv[1])

    # Index pins by instance and net
    driver = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            master = masters.get(inst, "")
            if pin in OUTPUT_PINS or (MACRO.match(master) and pin.startswith("rd_out")):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
                inputs[inst].append(net)
    outputs = defaultdict(list)
    for net, (inst, pin) in driver.items():
        outputs[inst].append(net)

    def where(inst):
        x, y, _ = places[inst]
        if MACRO.match(masters[inst]):
            # Pins lie on the macro's left edge, the right one when mirrored
            orient = places[inst][2]
            x = x + (16.72 * dbu if orient in ("FN", "MY") else 0)
            y = y + 21.0 * dbu
        return x / dbu, y / dbu

    def is_register(inst):
        return bool(REGISTER.match(masters.get(inst, ""))) or bool(MACRO.match(masters.get(inst, "")))

    # Walk back from each write register to the registers that feed it
    def sources(inst, pin_net):
        seen = set()
        found = set()
        stack = [pin_net]
        while stack:
            net = stack.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            source, _ = driver[net]
            if is_register(source):
                found.add(source)
            else:
                stack.extend(inputs[source])
        return found

    # Walk forward from a macro output to the registers that it reaches
    def sinks(net):
        seen = set()
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if is_register(inst):
                    found.add(inst)
                else:
                    stack.extend(outputs[inst])
        return found

    print(f"{'bank':>4} {'window max':>11} {'window mean':>12} {'read max':>9} {'read mean':>10}  window source")
    for bank in range(4):
        prefix = f"u_store.g_bank[{bank}].u_bank."
        window = []
        worst_source = ""
        for inst in masters:
            if not inst.startswith(prefix + "in_word"):
                continue
            data_nets = [net for net in inputs[inst] if (inst, "D") in loads[net]]
            end_x, end_y = where(inst)
            for net in data_nets:
                for source in sources(inst, net):
                    if source.startswith(prefix):
                        continue
                    source_x, source_y = where(source)
                    run = abs(source_x - end_x) + abs(source_y - end_y)
                    if not window or run > max(window):
                        worst_source = source
                    window.append(run)
        reads = []
        for inst, master in masters.items():
            if not (MACRO.match(master) and inst.startswith(prefix)):
                continue
            start_x, start_y = where(inst)
            for net in outputs[inst]:
                for sink in sinks(net):
                    sink_x, sink_y = where(sink)
                    reads.append(abs(sink_x - start_x) + abs(sink_y - start_y))
        if not window or not reads:
            sys.exit(f"bus lengths: bank {bank} has no window ({len(window)}) or read-back ({len(reads)}) run")
        print(f"{bank:>4} {max(window):>9.1f}um {sum(window) / len(window):>10.1f}um "
              f"{max(reads):>7.1f}um {sum(reads) / len(reads):>8.1f}um  {worst_source}")


if __name__ == "__main__":
    main(sys.argv)
