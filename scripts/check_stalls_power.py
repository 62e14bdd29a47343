#!/usr/bin/env python3
"""Power bound on a second workload"""

import json
import math
import re
import sys

TOTAL = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
# Inputs that tie both runs to one layout
LAYOUT_INPUTS = ("final/mdp_parser.def", "synth/mdp_parser.v")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_report(path):
    try:
        with open(path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        fail(f"cannot read the sign-off report {path}: {error}")
    for key in ("name", "verdict", "figures", "checks", "inputs"):
        if key not in report:
            fail(f"{path} has no '{key}'")
    return report


def main(args):
    if len(args) != 4:
        sys.exit("usage: scripts/check_stalls_power.py WORKLOAD_REPORT OUTLINE_REPORT WORKLOAD MAX_MW")
    workload_path, outline_path, workload, bound_text = args
    try:
        bound = float(bound_text)
    except ValueError:
        fail(f"the bound '{bound_text}' is not a number")

    # Read both runs
    run = read_report(workload_path)
    outline = read_report(outline_path)
    print(f"read {workload_path} ({run['name']}, {run['verdict']}) and {outline_path} ({outline['name']}, {outline['verdict']})")
    if run["verdict"] not in ("PASS", "PARTIAL", "OPEN"):
        fail(f"the run {run['name']} ended {run['verdict']}")

    # Match the layout of both runs
    shared = sorted(set(run["inputs"]) & set(outline["inputs"]))
    for suffix in LAYOUT_INPUTS:
        if not any(path.endswith(suffix) for path in shared):
            fail(f"no input ending in {suffix} was read by both runs")
    for path in shared:
        if run["inputs"][path] != outline["inputs"][path]:
            fail(f"the runs read different copies of {path}")
    print(f"ok   both runs read the same {len(shared)} inputs, the layout included")

    # Take the power check's total
    power = run["checks"].get("power")
    if not power:
        fail(f"the run {run['name']} has no power check")
    if power.get("status") != "pass":
        fail(f"the power check of {run['name']} is {power.get('status')}, so its figure is not taken")
    totals = [item for item in power.get("items", []) if item.get("name") == "total"]
    if len(totals) != 1:
        fail(f"the power check of {run['name']} has {len(totals)} total items")
    match = TOTAL.match(totals[0].get("text", ""))
    if not match:
        fail(f"unparsed power total: {totals[0].get('text')}")
    rounded, run_name, mode, corner = match.groups()
    if run_name != workload:
        fail(f"the power total is on the run {run_name}, not {workload}")
    figure = run["figures"].get("power_mw")
    if not isinstance(figure, (int, float)) or not math.isfinite(figure):
        fail(f"the run {run['name']} has no power_mw figure")
    if abs(figure - float(rounded)) > 0.006:
        fail(f"power_mw {figure:.3f} disagrees with the total item's {rounded} mW")
    print(f"read {figure:.3f} mW on {run_name}, mode {mode}, corner {corner}")

    # Compare with the bound
    if figure > bound:
        fail(f"{figure:.3f} mW on {workload} is over the bound of {bound:.3f} mW by {figure - bound:.3f} mW")
    print(f"ok   {figure:.3f} mW on {workload} is within the bound of {bound:.3f} mW ({bound - figure:.3f} mW under)")


if __name__ == "__main__":
    main(sys.argv[1:])
