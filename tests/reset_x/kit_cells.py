#!/usr/bin/env python3
# ============================================================================
# kit_cells.py    Kit cell models for every flavour the netlists use
# ============================================================================

import argparse
import pathlib
import re
import sys

# ============================================================================
# Arguments
# ============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--tags", nargs="+", default=["R", "L", "SL"])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ============================================================================
# Split into primitives and modules
# ============================================================================

# The RVT models are the only ones the platform ships. Each flavour gets a
# renamed copy of every module, and the shared primitives are written once.
block_pattern = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.M | re.S)

primitives = {}
modules = {}
for path in args.models:
    text = pathlib.Path(path).read_text()
    for match in block_pattern.finditer(text):
        kind, name = match.group(1), match.group(2)
        if kind == "primitive":
            primitives.setdefault(name, match.group(0))
        elif name.endswith("_ASAP7_75t_R"):
            modules.setdefault(name, match.group(0))
        else:
            modules.setdefault(name, match.group(0))

if not modules:
    sys.exit("kit_cells: no cell modules found")

# ============================================================================
# Output
# ============================================================================

lines = ["`timescale 1ns/10ps", ""]
lines += list(primitives.values())
for tag in args.tags:
    for name, body in modules.items():
        if not name.endswith("_ASAP7_75t_R"):
            continue
        renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", body)
        lines += ["`celldefine", renamed, "`endcelldefine"]
    # Taps and fillers carry no logic
    for cell in ("TAPCELL_ASAP7_75t", "FILLERxp5_ASAP7_75t", "DECAPx1_ASAP7_75t"):
        lines.append(f"module {cell}_{tag}; endmodule")

pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
print(f"kit_cells: {len(modules)} cells in {len(args.tags)} flavours, {len(primitives)} primitives -> {args.out}")
