#!/usr/bin/env python3
"""Models of LVT and SLVT cells."""

import re
import sys
from pathlib import Path

# Read the RVT models
if len(sys.argv) < 4:
    sys.exit("usage: vt_cell_models.py MODEL_DIR OUT.v NETLIST...")
model_dir = Path(sys.argv[1])
out_path = Path(sys.argv[2])
netlists = [Path(name) for name in sys.argv[3:]]

header = re.compile(r"^module\s+(\w+)_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
declaration = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
ports = {}
for model in sorted(model_dir.glob("asap7sc7p5t_*.v")) + [model_dir / "empty.v"]:
    for match in header.finditer(model.read_text()):
        directions = []
        for kind, names in declaration.findall(match.group(3)):
            directions += [(kind, name.strip()) for name in names.split(",")]
        ports[match.group(1)] = directions

# Collect the other flavours in use
used = set()
cell = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", re.M)
for netlist in netlists:
    for base, flavour in cell.findall(netlist.read_text()):
        used.add((base + "_ASAP7_75t", flavour))

# Write one module per cell. The kit has Verilog models of its RVT cells
# only, and the other flavours share their functions.
lines = []
missing = []
for base, flavour in sorted(used):
    if base not in ports:
        missing.append(f"{base}_{flavour}")
        continue
    names = [name for _, name in ports[base]]
    lines.append(f"module {base}_{flavour} ({', '.join(names)});")
    for kind, name in ports[base]:
        lines.append(f"  {kind} {name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {base}_R u_rvt ({connections});")
    lines.append("endmodule")
    lines.append("")

if missing:
    sys.exit("no RVT model for: " + " ".join(missing))
out_path.parent.mkdir(parents=True, exist_ok=True)
out_path.write_text("\n".join(lines))
print(f"cell models: {len(used)} LVT and SLVT cells written to {out_path}")
