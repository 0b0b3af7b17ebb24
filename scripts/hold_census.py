#!/usr/bin/env python3
# ============================================================================
# hold_census.py    Hold buffers of a routed netlist, by endpoint class
# ============================================================================
#
# Usage: hold_census.py NETLIST.v [STAGE=DEF ...]
#
# Counts the hold buffers of repair (hold<N>) and of the hold ECO
# (eco_hold_<N>) by the class of the pins that they finally feed, through
# any buffers and logic, and by the first stage whose DEF holds them. It
# fails on an unreadable file or a buffer without an output net.

import collections
import re
import sys

sys.setrecursionlimit(100000)

HOLD = re.compile(r"^(hold\d+|eco_hold_\d+)$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")
BUS = re.compile(r"\.(\w+)\(\s*\{([^}]*)\}\s*\)")


def fail(message):
    print(f"hold_census: FAIL: {message}")
    sys.exit(1)


def parse(path):
    """{instance: (master, {pin: net})} and the set of output port nets."""
    instances, outputs = {}, set()
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = text.split(";")
    for statement in body:
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("output "):
            for name in re.sub(r"\[[^\]]*\]", "", statement[7:]).split(","):
                outputs.add(name.strip())
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        master, name, rest = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(rest)}
        # A bus pin of a macro takes a concatenation, most significant first
        for pin, nets in BUS.findall(rest):
            nets = [net.strip() for net in nets.split(",")]
            for bit, net in enumerate(nets):
                pins[f"{pin}[{len(nets) - 1 - bit}]"] = net
        if pins:
            instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        fail(f"no instances in {path}")
    return instances, outputs


def classify(instance, master, pin):
    if pin == "SI" or "scan_lockup" in instance and pin == "D":
        return "scan_in"
    if re.search(r"u_sampler\.u_sync\.stage1_q", instance) and pin == "D":
        return "line_stage1"
    if master.startswith(("fakeram", "fakeregfile")):
        return "memory"
    if pin == "D" and re.match(r"(S?DFF|SDF|DHL|DLL)", master):
        return "data"
    return "other"


def main():
    if len(sys.argv) < 2:
        fail("usage: hold_census.py NETLIST.v [STAGE=DEF ...]")
    instances, outputs = parse(sys.argv[1])
    stages = []
    for argument in sys.argv[2:]:
        stage, _, def_path = argument.partition("=")
        try:
            names = set(re.findall(r"^\s*-\s+(\S+)\s", open(def_path).read(), re.M))
        except OSError as error:
            fail(f"cannot read {def_path}: {error}")
        stages.append((stage, {name.replace("\\", "") for name in names}))

    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                loads[net].append((name, master, pin))

    holds = [name for name in instances if HOLD.match(name)]
    if stages and not holds:
        fail("no hold buffers in the netlist")

    # Classes of the pins that a net finally feeds, through hold buffers and
    # any combinational cell, to registers, latches, memories and ports
    sequential = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
    memo = {}

    def reached(net, trail):
        if net in memo:
            return memo[net]
        if net in trail:
            return frozenset()
        trail.add(net)
        found = {"output"} if net in outputs or net.split("[")[0] in outputs else set()
        for load, load_master, pin in loads[net]:
            if HOLD.match(load) or not sequential.match(load_master):
                out = instances[load][1].get("Y") or instances[load][1].get("CON") or instances[load][1].get("SN")
                if out is None:
                    fail(f"{load} ({load_master}) has no output net")
                found |= reached(out, trail)
            else:
                found.add(classify(load, load_master, pin))
        trail.discard(net)
        memo[net] = frozenset(found)
        return memo[net]

    def ends(name, seen):
        master, pins = instances[name]
        if "Y" not in pins:
            fail(f"hold buffer {name} has no output net")
        return set(reached(pins["Y"], set()))

    table = collections.Counter()
    by_stage = collections.Counter()
    for name in holds:
        classes = ends(name, {name})
        kind = classes.pop() if len(classes) == 1 else "mixed" if classes else "other"
        stage = next((stage for stage, names in stages if name in names), "final")
        table[kind] += 1
        by_stage[stage, kind] += 1

    kinds = ["line_stage1", "scan_in", "data", "memory", "output", "other", "mixed"]
    columns = [stage for stage, _ in stages] + (["final"] if any(s == "final" for s, _ in by_stage) else [])
    print(f"Hold buffers of {sys.argv[1]}: {len(holds)} of {len(instances)} instances")
    print()
    header = f"{'endpoint class':<14}" + "".join(f"{column:>10}" for column in columns) + f"{'total':>10}"
    print(header)
    print("-" * len(header))
    for kind in kinds:
        if not table[kind]:
            continue
        print(f"{kind:<14}" + "".join(f"{by_stage[column, kind]:>10}" for column in columns) + f"{table[kind]:>10}")
    print("-" * len(header))
    print(f"{'total':<14}" + "".join(f"{sum(by_stage[column, k] for k in kinds):>10}" for column in columns)
          + f"{len(holds):>10}")


if __name__ == "__main__":
    main()
