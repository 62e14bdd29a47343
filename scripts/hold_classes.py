#!/usr/bin/env python3
"""Hold buffers by the register that each one protects, with the causes.

For each build given as NAME=DUMP_DIR:FLOW_RUN:POWER_DIR[:STALLS_POWER_DIR]
it reads what flow/hold_report.tcl wrote from the sign-off's fast timing
session (DUMP_DIR/signoff), what flow/hold_stage.tcl wrote from the flow's
own timing at the end of the clock tree stage and of global route
(DUMP_DIR/cts_FF.tsv and grt_FF.tsv), the flow's clock tree and
global route DEFs (which hold buffers each stage had), and the sign-off
power reports' instances. It prints reStructuredText tables: hold buffers
by stage, by class with the clock skew, data path and on-chip variation
behind them, the gated branches, the hold buffers' power, and histograms
of the routed slack behind hold buffers and of each endpoint's loss
between global route and sign-off.

A class is an endpoint register group: the unit, the register name without
bit indices and the pin. A buffer counts once, to the class of the endpoint
in its fan-out with the least hold slack at sign-off, which it protects. Every missing input or unparsed line stops the
script with an error.
"""

import json
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

HOLD = re.compile(r"^hold\d+$")
DEF_HOLD = re.compile(r"^\s+- (hold\d+) ", re.M)
# Derates of the sign-off's constraints on clock cells and wires (design
# specification, Timing constraints): early 0.95 on the launch clock, late
# 1.05 on the capture clock at a hold check.
EARLY, LATE = 0.95, 1.05
CLASS_MIN = 50
# The hold bound at FF (+7.7 ps) and the 0.28 ps that the stall flag
# rehearsal lost, rounded up
UNNEEDED_BOUND = 8.0


def fail(message):
    sys.exit(f"hold classes: {message}")


def read_tsv(path, columns):
    if not path.is_file():
        fail(f"missing {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != columns:
            fail(f"{path}:{number}: {len(fields)} fields, expected {columns}")
        rows.append(fields)
    if not rows:
        fail(f"{path} has no rows")
    return rows


def def_holds(path):
    if not path.is_file():
        fail(f"missing {path}")
    return set(DEF_HOLD.findall(path.read_text()))


def group_of(pin):
    """Register group of an endpoint pin: no synthesis suffix, no indices."""
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]", "[]", pin)
    inst, name = pin.rsplit("/", 1)
    inst = re.sub(r"\$.*", "", inst)
    inst = re.sub(r"\[\d+\]", "[]", inst)
    name = re.sub(r"\[\d+\]", "[]", name)
    return f"{inst}/{name}"


def unit_of(group):
    return group.split(".", 1)[0] if "." in group else group.split("/", 1)[0]


def power_of(folder):
    path = folder / "power/instances.tsv"
    rows = read_tsv(path, 6)
    total = hold = 0.0
    for inst, _cell, _internal, _switching, _leakage, watts in rows[1:] if rows[0][0] == "instance" else rows:
        total += float(watts)
        if HOLD.match(inst):
            hold += float(watts)
    return hold * 1e3, total * 1e3


def clock_facts(path_list):
    """Arrival at the register and the gate and leaf buffer on the way."""
    gate = "free"
    for point in path_list:
        if point["cell"].startswith("ICG"):
            gate = re.sub(r"\.u_cell$", "", point["instance"])
    leaf = path_list[-2]["instance"] if len(path_list) > 1 else ""
    return path_list[-1]["arrival"] * 1e12, gate, leaf


def uncommon(source, target):
    """Launch and capture clock delay after the last pin that both share."""
    common = 0
    for a, b in zip(source, target):
        if a["pin"] != b["pin"]:
            break
        common += 1
    if common == 0:
        return source[-1]["arrival"] * 1e12, target[-1]["arrival"] * 1e12, ""
    split = source[common - 1]
    launch = (source[-1]["arrival"] - split["arrival"]) * 1e12
    capture = (target[-1]["arrival"] - target[common - 1]["arrival"]) * 1e12
    return launch, capture, split["instance"] or split["pin"]


def data_facts(source_path, launch_arrival):
    """Clock to output, cell and wire delay of the data path, and hold buffers."""
    clock_to_q = (source_path[0]["arrival"] * 1e12 - launch_arrival) if source_path else 0.0
    cells = wires = buffers = 0.0
    count = 0
    for before, after in zip(source_path, source_path[1:]):
        step = (after["arrival"] - before["arrival"]) * 1e12
        if before["instance"] == after["instance"] and before["instance"]:
            if HOLD.match(after["instance"]):
                buffers += step
                count += 1
            else:
                cells += step
        else:
            wires += step
    return clock_to_q, cells, buffers, wires, count


class Build:
    def __init__(self, name, spec):
        parts = spec.split(":")
        if len(parts) not in (3, 4):
            fail(f"{name}: expected DUMP_DIR:FLOW_RUN:POWER_DIR[:STALLS_POWER_DIR], got {spec}")
        self.name = name
        dump, run, power = (Path(p) for p in parts[:3])
        stalls = Path(parts[3]) if len(parts) == 4 else None

        # Hold buffers and their endpoints at sign-off
        self.buffers = {}
        for buffer, cell, _x, _y, ends in read_tsv(dump / "signoff/buffers.tsv", 5):
            self.buffers[buffer] = (cell, ends.split())
        self.signoff = {pin: float(slack) for slack, pin in read_tsv(dump / "signoff/ends.tsv", 2)}
        self.grt = {pin: float(slack) for slack, pin in read_tsv(dump / "grt_FF.tsv", 2)}
        json_path = dump / "signoff/paths.json"
        if not json_path.is_file():
            fail(f"missing {json_path}")
        self.paths = {}
        for check in json.loads(json_path.read_text())["checks"]:
            self.paths[check["endpoint"]] = check

        # The stage that inserted each buffer
        at_tree = def_holds(run / "5_cts.def")
        at_grt = def_holds(run / "6_grt.def")
        self.stage = {}
        for buffer in self.buffers:
            self.stage[buffer] = "tree" if buffer in at_tree else "grt" if buffer in at_grt else "routed"

        self.tree = {pin: float(slack) for slack, pin in read_tsv(dump / "cts_FF.tsv", 2)}

        # Class of each buffer: the group of the endpoint in its fan-out
        # with the least hold slack at sign-off, the one that it protects
        self.buffer_class = {}
        self.ends = defaultdict(set)
        for buffer, (_cell, ends) in self.buffers.items():
            if not ends:
                fail(f"{name}: {buffer} feeds no endpoint")
            missing = [pin for pin in ends if pin not in self.signoff]
            if missing:
                fail(f"{name}: {buffer} feeds {missing[0]}, which the sign-off did not time")
            binding = min(ends, key=lambda pin: (self.signoff[pin], pin))
            self.buffer_class[buffer] = group_of(binding)
            self.ends[group_of(binding)].add(binding)
        missing = [pin for pins in self.ends.values() for pin in pins if pin not in self.paths]
        if missing:
            fail(f"{name}: {len(missing)} endpoints behind hold buffers have no path, first {missing[0]}")

        self.workload = power_of(power)
        self.stalls = power_of(stalls) if stalls else None

    def facts(self, pin):
        check = self.paths[pin]
        # A path from an input port has no launch clock path: its input
        # delay counts from the clock arrival at the port budgets'
        # reference register, which is its launch, with no common path.
        source_clock = check.get("source_clock_path") or []
        target_clock = check.get("target_clock_path") or []
        if source_clock:
            launch, launch_gate, launch_leaf = clock_facts(source_clock)
        else:
            launch, launch_gate, launch_leaf = check["source_path"][0]["arrival"] * 1e12, "port", ""
        if target_clock:
            capture, capture_gate, capture_leaf = clock_facts(target_clock)
        else:
            capture, capture_gate, capture_leaf = 0.0, "port", ""
        if source_clock and target_clock:
            launch_unc, capture_unc, _split = uncommon(source_clock, target_clock)
        else:
            launch_unc, capture_unc = launch, capture
        ocv = capture_unc * (1 - 1 / LATE) + launch_unc * (1 / EARLY - 1)
        if source_clock:
            clock_to_q, cells, buffers, wires, count = data_facts(check["source_path"], launch)
        else:
            clock_to_q, cells, buffers, wires, count = data_facts(check["source_path"], launch)
        return {
            "slack": check["slack"] * 1e12,
            "launch": launch, "capture": capture, "skew": capture - launch,
            "crpr": -check["crpr"] * 1e12, "ocv": ocv,
            "launch_unc": launch_unc, "capture_unc": capture_unc,
            "clock_to_q": clock_to_q, "cells": cells, "buffer_delay": buffers, "wires": wires,
            "buffers_on_path": count, "hold_time": check["margin"] * 1e12,
            "branch": f"{launch_gate} > {capture_gate}",
            "leaves": (launch_leaf, capture_leaf),
        }


def mean(values):
    return statistics.fmean(values) if values else float("nan")


def table(title, header, rows, widths=None):
    widths = widths or [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule,
             "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)),
             "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines += ["   " + rule, ""]
    return "\n".join(lines)


def histogram(values, edges):
    counts = [0] * (len(edges) + 1)
    for value in values:
        index = 0
        while index < len(edges) and value >= edges[index]:
            index += 1
        counts[index] += 1
    labels = [f"< {edges[0]:g}"] + [f"{low:g} to {high:g}" for low, high in zip(edges, edges[1:])] + [f">= {edges[-1]:g}"]
    return labels, counts


def main():
    if len(sys.argv) < 2:
        fail("usage: hold_classes.py NAME=DUMP_DIR:FLOW_RUN:POWER_DIR[:STALLS_POWER_DIR]...")
    builds = []
    for argument in sys.argv[1:]:
        if "=" not in argument:
            fail(f"bad argument {argument}")
        name, spec = argument.split("=", 1)
        builds.append(Build(name, spec))
    names = [build.name for build in builds]
    out = []

    # Hold buffers by stage and their power
    rows = []
    for build in builds:
        stages = Counter(build.stage.values())
        hold_w, total_w = build.workload
        stalls = f"{build.stalls[0]:.3f} of {build.stalls[1]:.3f}" if build.stalls else "not run"
        rows.append([build.name, len(build.buffers), stages["tree"], stages["grt"], stages["routed"],
                     f"{hold_w:.3f} of {total_w:.3f}", stalls])
    out.append(table("Hold buffers by the stage that inserted them, and their power at TT (mW)",
                     ["Build", "Buffers", "Tree", "Global route", "Routed", "Workload power", "Stalls power"], rows))

    # Classes with more than CLASS_MIN buffers in any build
    counts = {build.name: Counter(build.buffer_class.values()) for build in builds}
    classes = sorted({group for build in builds for group, count in counts[build.name].items() if count > CLASS_MIN},
                     key=lambda group: (-max(counts[name][group] for name in names), group))
    rows = []
    for group in classes:
        rows.append([group] + [counts[name][group] for name in names])
    others = [sum(count for group, count in counts[name].items() if group not in classes) for name in names]
    rows.append(["all other classes"] + others)
    rows.append(["all"] + [len(build.buffers) for build in builds])
    out.append(table(f"Hold buffers by the class of the endpoints that they feed (classes over {CLASS_MIN} in a build)",
                     ["Class (unit.register/pin)"] + names, rows))

    # Per build and class: stage, skew, data path, OCV and branches
    for build in builds:
        rows = []
        branch_rows = []
        for group in classes:
            buffers = [b for b, g in build.buffer_class.items() if g == group]
            if not buffers:
                continue
            stages = Counter(build.stage[b] for b in buffers)
            facts = [build.facts(pin) for pin in sorted(build.ends[group])]
            rows.append([
                group, len(buffers), f"{stages['tree']}/{stages['grt']}/{stages['routed']}", len(facts),
                f"{mean([f['launch'] for f in facts]):.1f}", f"{mean([f['capture'] for f in facts]):.1f}",
                f"{mean([f['skew'] for f in facts]):+.1f}", f"{mean([f['crpr'] for f in facts]):.1f}",
                f"{mean([f['ocv'] for f in facts]):.1f}",
                f"{mean([f['clock_to_q'] + f['cells'] for f in facts]):.1f}", f"{mean([f['wires'] for f in facts]):.1f}",
                f"{mean([f['buffer_delay'] for f in facts]):.1f}",
                f"{mean([build.tree[pin] for pin in build.ends[group]]):.1f}",
                f"{mean([build.grt[pin] for pin in build.ends[group]]):.1f}",
                f"{mean([f['slack'] for f in facts]):.1f}",
            ])
            branches = Counter(f["branch"] for f in facts)
            leaves = Counter(f["leaves"][0] == f["leaves"][1] for f in facts)
            branch, share = branches.most_common(1)[0]
            branch_rows.append([group, branch, f"{100 * share / len(facts):.0f}%", len(branches),
                                f"{100 * leaves[True] / len(facts):.0f}%"])
        out.append(table(
            f"{build.name}: hold buffers by class, with the mean over the class's endpoints at FF (ps)",
            ["Class", "Buffers", "Tree/GR/routed", "Ends", "Launch clock", "Capture clock", "Skew",
             "CRPR", "OCV on uncommon", "Clock-to-Q and cells", "Wires", "Hold buffers",
             "Slack at tree", "Slack at GR", "Slack at sign-off"],
            rows))
        out.append(table(
            f"{build.name}: clock branches of each class (launch gate > capture gate)",
            ["Class", "Most common branch pair", "Share", "Pairs", "Same leaf"], branch_rows))

    # Endpoints that would keep the bound at sign-off without their hold
    # buffers: the slack less the buffers' delay on the path. Taking a
    # buffer out also unloads its driver, which this leaves out.
    rows = []
    for build in builds:
        ends = {pin for pins in build.ends.values() for pin in pins}
        bare = {pin: build.facts(pin)["slack"] - build.facts(pin)["buffer_delay"] for pin in ends}
        on_path = {pin: build.facts(pin)["buffers_on_path"] for pin in ends}
        row = [build.name, len(ends)]
        for bound in (UNNEEDED_BOUND, 15.0):
            kept = [pin for pin in ends if bare[pin] >= bound]
            row += [len(kept), sum(on_path[pin] for pin in kept)]
        over = [build.facts(pin)["slack"] - UNNEEDED_BOUND for pin in ends]
        row.append(f"{statistics.median(over):.1f}")
        rows.append(row)
    out.append(table(
        f"Endpoints behind hold buffers that would keep {UNNEEDED_BOUND} ps or 15 ps at sign-off without their buffers (FF)",
        ["Build", "Endpoints", f"Keep {UNNEEDED_BOUND} ps", "Their buffers", "Keep 15 ps", "Their buffers",
         f"Median slack over {UNNEEDED_BOUND} ps"], rows))

    # Histograms: the margin given away, and the loss that a margin must cover
    edges = [0, 2, 4, 6, 8, 10, 12, 14, 16, 18, 20, 25, 30]
    rows = []
    per_build = []
    for build in builds:
        behind = {pin for pins in build.ends.values() for pin in pins}
        labels, counts_ = histogram([build.signoff[pin] for pin in behind], edges)
        per_build.append(counts_)
    for index, label in enumerate(labels):
        rows.append([label] + [counts_[index] for counts_ in per_build])
    out.append(table("Routed hold slack at FF of the endpoints behind hold buffers (endpoints per bin, ps)",
                     ["Slack (ps)"] + names, rows))

    edges = [-4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 8]
    rows = []
    per_build = []
    worst = []
    for build in builds:
        near = [pin for pin in build.signoff if pin in build.grt and build.grt[pin] < 30]
        losses = [build.grt[pin] - build.signoff[pin] for pin in near]
        labels, counts_ = histogram(losses, edges)
        per_build.append(counts_)
        top = max(near, key=lambda pin: build.grt[pin] - build.signoff[pin])
        everywhere = [pin for pin in build.signoff if pin in build.grt]
        worst.append([build.name, len(near), f"{max(losses):.1f}", top, f"{build.grt[top]:.1f}", f"{build.signoff[top]:.1f}",
                      len(everywhere), f"{max(build.grt[p] - build.signoff[p] for p in everywhere):.1f}",
                      len(build.signoff) - len(everywhere)])
    for index, label in enumerate(labels):
        rows.append([label] + [counts_[index] for counts_ in per_build])
    out.append(table("Loss of hold slack at FF from the flow's timing at global route to sign-off, endpoints under 30 ps at global route (endpoints per bin, ps)",
                     ["Loss (ps)"] + names, rows))
    out.append(table("Largest loss at FF between global route and sign-off (ps)",
                     ["Build", "Ends under 30 ps", "Largest loss", "At", "GR slack", "Sign-off slack",
                      "All ends", "Largest loss, all", "Ends not at GR"], worst))
    print("\n".join(out))


if __name__ == "__main__":
    main()
