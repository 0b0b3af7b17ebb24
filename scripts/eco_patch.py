#!/usr/bin/env python3
# ============================================================================
# eco_patch.py    Changed fan-in cones from a new netlist
# ============================================================================
"""Compare the old and new synthesized netlists, find the endpoints whose
input support changed or that are new, and write the edits that carry the
new netlist's cones of those endpoints into the routed layout's netlist.

Register, port and macro names match between the netlists; gate and net
names do not, so a cone is copied down to registers, ports, macros and tie
cells, and joined to the layout's nets there.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE        = re.compile(r"^TIE(LO|HI)x")
BUFFER     = re.compile(r"^(BUF|HB)x")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rdata_out", "rd_out", "dout"}


# ============================================================================
# Netlist reading
# ============================================================================

class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}                  # instance -> master
        self.pins = {}                   # instance -> {pin: net}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}                 # net -> (instance, pin) or ("PORT", name)
        self.loads = defaultdict(list)   # net -> [(instance, pin) or ("PORT", name)]
        self._read()

    def _read(self):
        text = open(self.path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index("module"):text.rindex("endmodule")]
        statements = body.split(";")
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output"):
                self._declare(word, statement)
            elif word in ("wire", "reg", "assign"):
                if word == "assign":
                    raise SystemExit(f"{self.path}: assign statements are not read: {statement[:80]}")
            else:
                self._instance(statement)
        for port in self.inputs:
            self.driver[port] = ("PORT", port)
        for port in self.outputs:
            self.loads[port].append(("PORT", port))

    def _declare(self, word, statement):
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        names = [n.strip() for n in match.group(5).split(",")]
        bits = []
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                step = -1 if high >= low else 1
                bits += [f"{name}[{i}]" for i in range(high, low + step, step)]
            else:
                bits.append(name)
        (self.inputs if word == "input" else self.outputs).update(bits)

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"{self.path}: cannot read statement: {statement[:120]}")
        master, name, connections = match.groups()
        name = name.lstrip("\\")
        self.cells[name] = master
        pins = {}
        position = 0
        while True:
            start = connections.find(".", position)
            if start < 0:
                break
            open_at = connections.index("(", start)
            pin = connections[start + 1:open_at].strip()
            depth, index = 1, open_at + 1
            while depth:
                if connections[index] == "(":
                    depth += 1
                elif connections[index] == ")":
                    depth -= 1
                index += 1
            expression = connections[open_at + 1:index - 1].strip()
            position = index
            nets = self._nets(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                    pins[f"{pin}[{bit}]"] = net
        self.pins[name] = pins

    @staticmethod
    def _nets(expression):
        if not expression:
            return [None]
        if expression.startswith("{"):
            parts = [p.strip() for p in expression[1:-1].split(",")]
        else:
            parts = [expression]
        nets = []
        for part in parts:
            if re.match(r"\d+'b[01]", part):
                raise SystemExit(f"constant {part} in a connection is not read")
            nets.append(part.lstrip("\\").strip())
        return nets

    def index(self, directions):
        for name, pins in self.pins.items():
            master = self.cells[name]
            for pin, net in pins.items():
                if net is None:
                    continue
                if directions.is_output(master, pin):
                    if net in self.driver and self.driver[net][0] != "PORT":
                        raise SystemExit(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


# ============================================================================
# Pin directions from the LEF files
# ============================================================================

class Directions:
    def __init__(self, lef_files):
        self.output = defaultdict(set)
        self.known = set()
        for path in lef_files:
            macro = pin = None
            for line in open(path):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.known.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1] == "OUTPUT":
                        self.output[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None

    def is_output(self, master, pin):
        if master not in self.known:
            raise SystemExit(f"no LEF for {master}")
        base = re.sub(r"\[\d+\]$", "", pin)
        return pin in self.output[master] or base in self.output[master]


def boundary(netlist, instance):
    master = netlist.cells[instance]
    return bool(SEQUENTIAL.match(master)) or master.startswith("fake")


# ============================================================================
# Support of every endpoint
# ============================================================================

def support(netlist, net, memo):
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    source = netlist.driver.get(net)
    if source is None:
        result = frozenset({("UNDRIVEN", net)})
    elif source[0] == "PORT":
        result = frozenset({("PORT", source[1])})
    else:
        instance, pin = source
        master = netlist.cells[instance]
        if TIE.match(master):
            result = frozenset({("CONST", master[:5])})
        elif boundary(netlist, instance):
            result = frozenset({("CELL", instance, pin)})
        else:
            parts = [support(netlist, n, memo) for p, n in netlist.pins[instance].items()
                     if n is not None and not netlist_output(netlist, instance, p)]
            result = frozenset().union(*parts) if parts else frozenset()
    memo[net] = result
    return result


def netlist_output(netlist, instance, pin):
    return netlist.driver.get(netlist.pins[instance][pin]) == (instance, pin)


def structure(netlist, net, memo):
    """A key for the logic that drives a net, in terms of registers, ports,
    macros and ties, equal in two netlists when the same gates build it."""
    if net in memo:
        return memo[net]
    memo[net] = None
    source = netlist.driver.get(net)
    if source is None:
        key = ("UNDRIVEN", net)
    elif source[0] == "PORT":
        key = ("PORT", source[1])
    else:
        instance, pin = source
        master = netlist.cells[instance]
        if TIE.match(master):
            key = ("CONST", master[:5])
        elif boundary(netlist, instance):
            key = ("CELL", instance, pin)
        else:
            inputs = tuple((p, structure(netlist, n, memo)) for p, n in sorted(netlist.pins[instance].items())
                           if n is not None and not netlist_output(netlist, instance, p))
            key = hash((master, pin, inputs))
    memo[net] = key
    return key


def endpoints(netlist):
    found = {}
    for instance, pins in netlist.pins.items():
        if not boundary(netlist, instance):
            continue
        for pin, net in pins.items():
            if net is None or netlist_output(netlist, instance, pin) or pin in ("CLK", "rclk", "wclk", "clk"):
                continue
            found[(instance, pin)] = net
    for port in netlist.outputs:
        found[("PORT", port)] = port
    return found


# ============================================================================
# Main
# ============================================================================

def odb_name(name):
    """Instance names from escaped identifiers keep their brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="final netlist of the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="scan chain file of the released layout")
    parser.add_argument("--tcl", required=True, help="edit list for the layout stage")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = Directions(args.lef)
    old, new, layout = (Netlist(p) for p in (args.old, args.new, args.layout))
    for netlist in (old, new, layout):
        netlist.index(directions)

    # Changed endpoints: new registers and endpoints whose support differs
    old_memo, new_memo = {}, {}
    old_ends, new_ends = endpoints(old), endpoints(new)
    new_registers = sorted(i for i in new.cells if boundary(new, i) and i not in old.cells)
    gone = sorted(i for i in old.cells if boundary(old, i) and i not in new.cells)
    if gone:
        raise SystemExit(f"registers or macros removed by the change are not handled: {gone[:5]}")
    missing = sorted(i for i in new.cells if boundary(new, i) and i in old.cells and i not in layout.cells)
    if missing:
        raise SystemExit(f"registers missing from the layout: {missing[:5]}")
    # An endpoint whose support differs only by the way synthesis shared
    # equal logic keeps the layout's cone; equivalence proves it.
    new_set = set(new_registers)
    changed, restructured = [], []
    for key, net in sorted(new_ends.items()):
        if key[0] in new_set:
            changed.append(key)
            continue
        if key not in old_ends:
            raise SystemExit(f"endpoint {key} is new but its cell is not")
        now, before = support(new, net, new_memo), support(old, old_ends[key], old_memo)
        if now == before:
            continue
        constant_only = lambda items: all(item[0] == "CONST" for item in items)
        if any(item[0] == "CELL" and item[1] in new_set for item in now) or \
           constant_only(now) or constant_only(before):
            changed.append(key)
        else:
            restructured.append(key)

    # Nets of the new netlist built exactly as a net of the old one, which
    # the layout still has under the same name and driver
    old_structure, new_structure = {}, {}
    old_by_key = {}
    for net in old.driver:
        key = structure(old, net, old_structure)
        source = old.driver[net]
        # a net that reaches a port stays out: the change may drive it anew
        if isinstance(key, int) and source[0] != "PORT" and net not in old.outputs:
            if layout.driver.get(net) == source:
                old_by_key.setdefault(key, net)

    # Cones in the new netlist, down to the boundaries
    cone_cells = []
    seen = set()
    boundary_nets = {}
    ties = {}

    def walk(net):
        if net in seen:
            return
        seen.add(net)
        source = new.driver.get(net)
        if source is None:
            raise SystemExit(f"undriven net {net} in a changed cone")
        if source[0] == "PORT":
            boundary_nets[net] = ("PORT", source[1])
            return
        instance, pin = source
        master = new.cells[instance]
        reused = old_by_key.get(structure(new, net, new_structure))
        if reused is not None:
            boundary_nets[net] = ("NET", reused)
            return
        if TIE.match(master):
            ties[net] = master
            return
        if boundary(new, instance):
            boundary_nets[net] = ("CELL", instance, pin)
            return
        cone_cells.append(instance)
        for p, n in new.pins[instance].items():
            if n is not None and not netlist_output(new, instance, p):
                walk(n)

    for key in changed:
        walk(new_ends[key])
    cone_cells = sorted(set(cone_cells))

    # Layout nets at the boundaries
    def layout_net(label):
        if label[0] == "NET":
            return label[1]
        if label[0] == "PORT":
            port = label[1]
            loads = layout.loads.get(port, [])
            # past the port buffer when there is one
            if len(loads) == 1 and loads[0][0] != "PORT" and BUFFER.match(layout.cells[loads[0][0]]):
                return layout.pins[loads[0][0]]["Y"]
            return port
        instance, pin = label[1], label[2]
        if instance in new_registers:
            return "eco11_" + new.pins[instance][pin]
        net = layout.pins[instance].get(pin)
        if net is None:
            raise SystemExit(f"layout has no net on {instance}/{pin}")
        return net

    net_map = {}
    for net, label in boundary_nets.items():
        kind = "new" if label[0] == "CELL" and label[1] in new_set else "old"
        net_map[net] = (kind, layout_net(label))
    for net in ties:
        net_map[net] = ("new", "eco11_" + net)
    for instance in cone_cells:
        for pin, net in new.pins[instance].items():
            if net is not None and net not in net_map:
                net_map[net] = ("new", "eco11_" + net)
    for instance in new_registers:
        for pin, net in new.pins[instance].items():
            if pin == "QN":
                net_map.setdefault(net, ("new", "eco11_" + net))

    # Clock of each new register: a register of the released design that
    # shares its clock net in the new netlist. The one in the shortest chain
    # is taken, then the one with the longest common name, so the chains
    # stay balanced.
    chain_of, chain_length = {}, defaultdict(int)
    for line in open(args.chains):
        words = line.split()
        if len(words) == 4 and not line.startswith("#"):
            chain_of[words[2].replace("\\", "")] = words[0]
            chain_length[words[0]] += 1
    siblings = {}
    for instance in new_registers:
        clock = new.pins[instance]["CLK"]
        candidates = [i for i, p in new.loads.get(clock, []) if i != "PORT" and i in layout.cells
                      and SEQUENTIAL.match(layout.cells[i]) and i in chain_of]
        if not candidates:
            raise SystemExit(f"no register of the layout shares the clock of {instance}")

        def rank(other):
            length = 0
            for a, b in zip(instance, other):
                if a != b:
                    break
                length += 1
            return (-chain_length.get(chain_of.get(other), 10 ** 9), length, other)
        siblings[instance] = max(candidates, key=rank)
        chain_length[chain_of[siblings[instance]]] += 1

    # Endpoint hook-up in the layout
    hooks = []
    port_buffers = []
    for key in changed:
        net = new_ends[key]
        if net in net_map:
            target = net_map[net][1]
        else:
            raise SystemExit(f"no layout net for endpoint {key}")
        if key[0] == "PORT":
            port = key[1]
            # follow buffers back from the port while each drives one pin
            chain = []
            current = port
            while True:
                source = layout.driver.get(current)
                if source is None or source[0] == "PORT":
                    break
                instance = source[0]
                master = layout.cells[instance]
                if not BUFFER.match(master):
                    break
                chain.append(instance)
                current = layout.pins[instance]["A"]
                if len(layout.loads.get(current, [])) != 1:
                    break
            named = [i for i in chain if i.startswith("output")]
            if named:
                # keep the port buffer and the hold buffers before it
                hooks.append({"instance": odb_name(chain[-1]), "pin": "A", "net": target})
            else:
                port_buffers.append({"port": port, "net": target,
                                     "old_driver": odb_name(chain[0]) if chain else None})
        elif key[0] in new_registers:
            continue
        else:
            hooks.append({"instance": odb_name(key[0]), "pin": key[1], "net": target})

    # Edit list
    def tcl_net(net):
        kind, name = net_map[net]
        return name if kind == "old" else name

    lines = ["# Generated by scripts/eco_patch.py from", f"#   {args.old}", f"#   {args.new}",
             f"#   {args.layout}", ""]
    lines.append("set eco_nets {")
    for net in sorted({n for k, n in net_map.values() if k == "new"}):
        lines.append(f"  {{{net}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for instance in cone_cells:
        lines.append(f"  {{{{eco11_{instance}}} {new.cells[instance]}}}")
    for net, master in sorted(ties.items()):
        lines.append(f"  {{{{eco11_tie_{net}}} {master}}}")
    lines.append("}")
    lines.append("set eco_flops {")
    for instance in new_registers:
        lines.append(f"  {{{{{odb_name(instance)}}} {new.cells[instance]} {{{odb_name(siblings[instance])}}}}}")
    lines.append("}")
    lines.append("set eco_pins {")
    for instance in cone_cells:
        for pin, net in sorted(new.pins[instance].items()):
            if net is not None:
                lines.append(f"  {{{{eco11_{instance}}} {pin} {{{tcl_net(net)}}}}}")
    for net, master in sorted(ties.items()):
        lines.append(f"  {{{{eco11_tie_{net}}} {'L' if 'LO' in master else 'H'} {{{tcl_net(net)}}}}}")
    for instance in new_registers:
        for pin, net in sorted(new.pins[instance].items()):
            if pin != "CLK" and net is not None:
                lines.append(f"  {{{{{odb_name(instance)}}} {pin} {{{tcl_net(net)}}}}}")
    lines.append("}")
    lines.append("set eco_hooks {")
    for hook in hooks:
        lines.append(f"  {{{{{hook['instance']}}} {hook['pin']} {{{hook['net']}}}}}")
    lines.append("}")
    lines.append("set eco_port_buffers {")
    for item in port_buffers:
        lines.append(f"  {{{{{item['port']}}} {{{item['net']}}} {{{item['old_driver'] or ''}}}}}")
    lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    summary = {
        "changed_endpoints": [list(k) for k in changed],
        "new_registers": new_registers,
        "siblings": siblings,
        "chain_lengths": dict(sorted(chain_length.items(), key=lambda item: int(item[0]))),
        "cone_cells": len(cone_cells),
        "tie_cells": len(ties),
        "port_buffers": [p["port"] for p in port_buffers],
        "hooks": len(hooks),
        "boundary_nets": len(boundary_nets),
        "reused_nets": sum(1 for label in boundary_nets.values() if label[0] == "NET"),
        "restructured_endpoints": [list(k) for k in restructured],
    }
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(f"eco_patch: {len(changed)} changed endpoints, {len(new_registers)} new registers, "
          f"{len(cone_cells)} cone cells, {len(ties)} tie cells, {len(port_buffers)} port buffers, "
          f"{len(hooks)} pins rejoined, {len(restructured)} endpoints restructured only, "
          f"{sum(1 for label in boundary_nets.values() if label[0] == 'NET')} nets of the layout reused")


if __name__ == "__main__":
    main()
