#!/usr/bin/env python3
"""Scan fault in a copy of a placed netlist."""

import re
import sys

if len(sys.argv) != 5 or sys.argv[4] not in ("swap", "cut"):
    sys.exit("usage: plant_fault.py NETLIST CHAIN_LIST OUT.v swap|cut")
netlist_path, chain_path, out_path, fault = sys.argv[1:]

# Read the flip-flops of each chain in order
chains = []
for line in open(chain_path):
    if line.startswith("chain "):
        chains.append([])
    elif line.strip() and not line.split()[0] == "lockup":
        chains[-1].append(line.split()[0].replace("\\", ""))

text = open(netlist_path).read()


# Find the net on an instance's SI pin
def scan_input(name):
    escaped = re.escape(name)
    start = re.search(r"\s\\?" + escaped + r"\s+\(", text)
    if not start:
        sys.exit(f"instance {name} not found")
    end = text.index(";", start.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end(), end)
    if not pin:
        sys.exit(f"instance {name} has no SI pin")
    return pin.span(1)


# Pick flops by their place in the chains, so that no name is fixed
if fault == "swap":
    first = chains[3][len(chains[3]) // 2]
    second = chains[11][len(chains[11]) // 4]
    spans = sorted([scan_input(first), scan_input(second)])
    nets = [text[begin:end] for begin, end in spans]
    text = (text[:spans[0][0]] + nets[1] + text[spans[0][1]:spans[1][0]] + nets[0]
            + text[spans[1][1]:])
    print(f"plant: SI of {first} and {second} swapped ({nets[0]}, {nets[1]})")
else:
    victim = chains[12][len(chains[12]) // 3]
    begin, end = scan_input(victim)
    print(f"plant: SI of {victim} cut from {text[begin:end]} and tied to 0")
    text = text[:begin] + "1'b0" + text[end:]

open(out_path, "w").write(text)
