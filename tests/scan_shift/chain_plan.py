#!/usr/bin/env python3
# ============================================================================
# chain_plan.py    Chain lengths and inversion from the chain file
# ============================================================================

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="scan_chains.txt of the layout")
parser.add_argument("--netlist", required=True, help="netlist the chains are checked in")
parser.add_argument("--count", type=int, default=16)
parser.add_argument("--out", required=True, help="SystemVerilog include to write")
args = parser.parse_args()

faults = []

# ============================================================================
# Chain file
# ============================================================================

# Lockup latches are transparent while the launching clock is low, so they
# pass a bit within the same cycle and add no shift cycle. Every SDFH flop
# drives the next SI from QN, so each position inverts once.
members = {chain: {} for chain in range(args.count)}
lockups = {chain: 0 for chain in range(args.count)}
lockup_line = re.compile(r"^# lockup (\S+) chain (\d+) before position (\d+) (\S+) -> (\S+)$")
member_line = re.compile(r"^(\d+) (\d+) (\S+) (\S+)$")

for number, line in enumerate(pathlib.Path(args.chains).read_text().splitlines(), 1):
    if not line.strip() or line == "# chain position instance clock":
        continue
    match = lockup_line.match(line)
    if match:
        chain = int(match.group(2))
        if chain not in lockups:
            faults.append(f"line {number}: lockup on chain {chain}, which does not exist")
        else:
            lockups[chain] += 1
        continue
    match = member_line.match(line)
    if not match:
        faults.append(f"line {number}: not parsed: {line[:80]}")
        continue
    chain, position, instance = int(match.group(1)), int(match.group(2)), match.group(3)
    if chain not in members:
        faults.append(f"line {number}: chain {chain} does not exist")
    elif position in members[chain]:
        faults.append(f"line {number}: chain {chain} position {position} given twice")
    else:
        members[chain][position] = instance

lengths = []
for chain in range(args.count):
    positions = sorted(members[chain])
    if not positions:
        faults.append(f"chain {chain} is empty")
    elif positions != list(range(len(positions))):
        missing = sorted(set(range(positions[-1] + 1)) - set(positions))
        faults.append(f"chain {chain}: positions not contiguous, first gap at {missing[0]}")
    lengths.append(len(positions))

# ============================================================================
# Netlist
# ============================================================================

# Each listed flop must be a scan flop of the netlist
netlist = pathlib.Path(args.netlist).read_text()
cells = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", netlist, re.M):
    name = match.group(2)
    cells[name[1:] if name.startswith("\\") else name] = match.group(1)

wrong = 0
for chain in range(args.count):
    for position, instance in members[chain].items():
        plain = instance.replace("\\", "")
        master = cells.get(plain)
        if master is None or not master.startswith("SDFH"):
            wrong += 1
            if wrong <= 5:
                faults.append(f"chain {chain} position {position}: {plain} is "
                              f"{'missing' if master is None else master}, not a scan flop")
if wrong > 5:
    faults.append(f"{wrong - 5} more chain members missing or not scan flops")

# ============================================================================
# Result
# ============================================================================

if faults:
    for fault in faults:
        print(f"chain_plan: {fault}")
    sys.exit(f"chain_plan: {len(faults)} faults in {args.chains}")

out = pathlib.Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
inverts = [length % 2 for length in lengths]
out.write_text(
    f"localparam int CHAINS = {args.count};\n"
    f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};\n"
    f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(n) for n in inverts)}}};\n"
    f"localparam int LOCKUPS [CHAINS] = '{{{', '.join(str(lockups[c]) for c in range(args.count))}}};\n")

print(f"{'chain':>5} {'flops':>6} {'lockups':>8} {'inverts':>8}")
for chain in range(args.count):
    print(f"{chain:>5} {lengths[chain]:>6} {lockups[chain]:>8} {'yes' if inverts[chain] else 'no':>8}")
print(f"chain_plan: {sum(lengths)} flops in {args.count} chains -> {out}")
