#!/usr/bin/env python3
"""Pin-for-pin comparison of two abstracts"""

import re
import sys

PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")
END = re.compile(r"^\s*END\s+(\S+)\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
ATTRIBUTE = re.compile(r"^\s*(DIRECTION|USE)\s+(\S+)\s*;")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")


def read_pins(path):
    pins = {}
    size = None
    current = None
    layer = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if current is None:
                match = PIN.match(line)
                if match:
                    current = match.group(1)
                    pins[current] = {"shapes": [], "attributes": {}}
                    layer = None
                elif SIZE.match(line) and size is None:
                    size = tuple(float(value) for value in SIZE.match(line).groups())
                continue
            match = END.match(line)
            if match and match.group(1) == current:
                if not pins[current]["shapes"]:
                    sys.exit(f"compare_lef_pins: {path}:{number}: pin {current} has no shape")
                current = None
                continue
            if LAYER.match(line):
                layer = LAYER.match(line).group(1)
            elif RECT.match(line):
                if layer is None:
                    sys.exit(f"compare_lef_pins: {path}:{number}: RECT before any LAYER in pin {current}")
                box = tuple(round(float(value), 4) for value in RECT.match(line).groups())
                pins[current]["shapes"].append((layer, box))
            elif ATTRIBUTE.match(line):
                key, value = ATTRIBUTE.match(line).groups()
                pins[current]["attributes"][key] = value
    if current is not None:
        sys.exit(f"compare_lef_pins: {path}: pin {current} has no END")
    if not pins or size is None:
        sys.exit(f"compare_lef_pins: {path}: no macro size or no pin found")
    for pin in pins.values():
        pin["shapes"].sort()
    return size, pins


def main(args):
    if len(args) != 2:
        sys.exit("usage: scripts/compare_lef_pins.py OLD.lef NEW.lef")
    old_size, old = read_pins(args[0])
    new_size, new = read_pins(args[1])
    print(f"compare: {len(old)} pins in {args[0]}, {len(new)} in {args[1]}")
    faults = []
    if old_size != new_size:
        faults.append(f"size {old_size[0]} by {old_size[1]} became {new_size[0]} by {new_size[1]}")
    for name in sorted(set(old) - set(new)):
        faults.append(f"{name}: missing")
    for name in sorted(set(new) - set(old)):
        faults.append(f"{name}: added")
    for name in sorted(set(old) & set(new)):
        if old[name]["attributes"] != new[name]["attributes"]:
            faults.append(f"{name}: {old[name]['attributes']} became {new[name]['attributes']}")
        if old[name]["shapes"] != new[name]["shapes"]:
            faults.append(f"{name}: shapes {old[name]['shapes']} became {new[name]['shapes']}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"compare: {len(faults)} differences")
        return 1
    print(f"ok   size {new_size[0]} by {new_size[1]} um and every pin's direction, use, layers and shapes are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
