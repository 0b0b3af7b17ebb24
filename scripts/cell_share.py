#!/usr/bin/env python3
# ============================================================================
# cell_share.py    Threshold-voltage shares and utilization of a DEF
# ============================================================================

import argparse
import os
import pathlib
import re
import sys

# ============================================================================
# Arguments
# ============================================================================

parser = argparse.ArgumentParser(description="Cells by flavour, SLVT share and utilization of a DEF")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--setup", default="flow/iag/setup.tcl", help="block settings with core_utilization")
parser.add_argument("--lef-dir", default=None, help="platform LEF folder")
parser.add_argument("--slvt-limit", type=float, default=25.0, help="most SLVT share in percent")
parser.add_argument("--tolerance", type=float, default=0.0,
                    help="percentage points the utilization may lie above its target")
parser.add_argument("--target", type=float, default=None, help="utilization target, overrides --setup")
parser.add_argument("--judge", default="share,utilization",
                    help="figures held to their limits: share, utilization or both")
args = parser.parse_args()
judged = set(args.judge.split(","))
if not judged or not judged <= {"share", "utilization"}:
    sys.exit(f"cell_share: --judge takes share, utilization or both, not {args.judge}")

lef_dir = args.lef_dir or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
problems = []

# ============================================================================
# Target
# ============================================================================

target = args.target
if target is None:
    match = re.search(r"^\s*set\s+core_utilization\s+([0-9.]+)", pathlib.Path(args.setup).read_text(), re.M)
    if not match:
        sys.exit(f"cell_share: no core_utilization in {args.setup}")
    target = float(match.group(1))

# ============================================================================
# LEF sizes
# ============================================================================

sizes = {}
site_height = None
for lef in sorted(pathlib.Path(lef_dir).glob("*.lef")):
    macro = None
    for line in lef.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
            macro = (words[0], words[1])
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            width, height = float(words[1]), float(words[3])
            if macro[0] == "MACRO":
                sizes.setdefault(macro[1], (width, height))
            elif macro[1] == "asap7sc7p5t":
                site_height = height
            macro = None
if not sizes or site_height is None:
    sys.exit(f"cell_share: no cell sizes or no asap7sc7p5t site in {lef_dir}")

# ============================================================================
# DEF
# ============================================================================

text = pathlib.Path(args.def_file).read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not units or not section:
    sys.exit(f"cell_share: no UNITS or COMPONENTS in {args.def_file}")
dbu = int(units.group(1))

# Core: the rows' bounding box
row_pattern = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", re.M)
x0 = y0 = float("inf")
x1 = y1 = float("-inf")
for match in row_pattern.finditer(text):
    x, y, count, rows, step_x, step_y = (int(v) for v in match.groups())
    x0, y0 = min(x0, x), min(y0, y)
    x1 = max(x1, x + count * step_x)
    y1 = max(y1, y + rows * site_height * dbu)
if x0 == float("inf"):
    sys.exit(f"cell_share: no ROW in {args.def_file}")
core_area = (x1 - x0) * (y1 - y0) / dbu / dbu

declared = int(section.group(1))
statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
if len(statements) != declared:
    problems.append(f"COMPONENTS declares {declared} but lists {len(statements)}")

physical_only = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
taps = fill = macros = 0
unknown = {}
for statement in statements:
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        problems.append(f"component not parsed: {statement[:60]}")
        continue
    master = words[2]
    if master not in sizes:
        unknown[master] = unknown.get(master, 0) + 1
        continue
    width, height = sizes[master]
    area = width * height
    if master.startswith("TAPCELL"):
        taps += 1
        areas["taps"] += area
    elif physical_only.match(master):
        fill += 1
        areas["fill"] += area
    elif not re.search(r"_ASAP7_75t_(SL|L|R)$", master):
        macros += 1
        areas["macros"] += area
    else:
        flavour = {"SL": "SLVT", "L": "LVT", "R": "RVT"}[master.rsplit("_", 1)[1]]
        counts[flavour] += 1
        areas["cells"] += area
for master, number in sorted(unknown.items()):
    problems.append(f"{number} instances of {master}, which no LEF in {lef_dir} sizes")

# ============================================================================
# Report
# ============================================================================

cells = sum(counts.values())
if cells == 0:
    problems.append("no standard cells")
slvt_share = 100.0 * counts["SLVT"] / max(cells, 1)
utilization = 100.0 * (areas["cells"] + areas["taps"] + areas["macros"]) / core_area

print(f"Cells of {args.def_file}, taps and fill left out of the shares")
print()
print(f"{'flavour':<10} {'cells':>8} {'share':>8}")
for flavour in ("SLVT", "LVT", "RVT"):
    print(f"{flavour:<10} {counts[flavour]:>8} {100.0 * counts[flavour] / max(cells, 1):>7.2f}%")
print(f"{'all':<10} {cells:>8}")
print()
print(f"{'area':<10} {'count':>8} {'um2':>12}")
print(f"{'cells':<10} {cells:>8} {areas['cells']:>12.1f}")
print(f"{'taps':<10} {taps:>8} {areas['taps']:>12.1f}")
print(f"{'macros':<10} {macros:>8} {areas['macros']:>12.1f}")
print(f"{'fill':<10} {fill:>8} {areas['fill']:>12.1f}")
print(f"{'core':<10} {'':>8} {core_area:>12.1f}")
print()

# The starting utilization is judged on the floorplan, where it must lie
# within the tolerance of its target on either side; later stages add tree,
# hold and repair cells, so there it is only printed.
results = []
if "share" in judged:
    results.append(("SLVT share", f"{slvt_share:.2f}%", f"at most {args.slvt_limit:g}%",
                    slvt_share <= args.slvt_limit))
if "utilization" in judged:
    results.append(("utilization", f"{utilization:.2f}%", f"{target:g}% +/- {args.tolerance:g}",
                    abs(utilization - target) <= args.tolerance))
else:
    print(f"utilization {utilization:.2f}% (printed only)")
print(f"{'figure':<12} {'value':>9}  {'limit':<18} result")
for name, value, limit, passed in results:
    print(f"{name:<12} {value:>9}  {limit:<18} {'pass' if passed else 'FAIL'}")

for problem in problems:
    print(f"cell_share: {problem}")
failed = [name for name, _, _, passed in results if not passed]
if problems or failed:
    print(f"CELL_SHARE FAIL: {', '.join(failed + (['unreadable DEF'] if problems else []))}")
    sys.exit(1)
print("CELL_SHARE PASS")
