#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Floorplan, pin and scan-chain rules of a placed DEF
# ============================================================================

import argparse
import glob
import os
import re
import sys

# ============================================================================
# Limits
# ============================================================================

# Scan flops, taps and repair buffers raise the utilization above the target
# that sized the core, by about 4 to 8 points.
UTIL_BELOW = 2.0
UTIL_ABOVE = 10.0

CHAINS = 16
CHAIN_SPREAD = 2          # a synchronizer pair moves a cut by one flop
MIN_PIN_CHANNEL = 10.0    # um in front of a macro's pin edge
MIN_ROW_SEGMENT = 14.0    # narrower row segments beside a macro get no tap
FLUSH = 0.5               # um, gap counted as abutting
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"
LINE_GROUPS = 8
GROUP_LINES = 256

MACRO_KINDS = {
    "config": ("*dispatch*", "fakeram_256x64", 8),
    "status": ("*status_bank*", "fakeregfile_64x64", 4),
    "fifo": ("*msg_fifo*", "fakeregfile_64x64", 2),
    "queue": ("*defer_queue*", "fakeram7_256x32", 2),
}


# ============================================================================
# Readers
# ============================================================================

def read_lef_sizes(lef_dir):
    sizes, classes, grid = {}, {}, None
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        macro = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MANUFACTURINGGRID":
                    grid = float(words[1])
                elif words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes, grid


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


class Def:
    def __init__(self, path):
        with open(path, errors="replace") as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())

        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                                 text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units,
                              int(count_x) * max(int(step_x), 1) / self.units))

        self.components = []
        for statement in section(text, "COMPONENTS"):
            words = statement.split()
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
            self.components.append({
                "name": name,
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "x_dbu": int(place.group(2)) if place else None,
                "y_dbu": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(v) / self.units for v in halo.groups()) if halo else None,
            })

        self.pins = []
        for statement in section(text, "PINS"):
            words = statement.split()
            use = re.search(r"\+ USE (\w+)", statement)
            layers = re.findall(r"\+ LAYER (\w+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            self.pins.append({
                "name": words[1],
                "use": use.group(1) if use else "SIGNAL",
                "layers": layers,
                "x": int(place.group(1)) / self.units if place else None,
                "y": int(place.group(2)) / self.units if place else None,
            })

        self.blockages = []
        for statement in section(text, "BLOCKAGES"):
            if "PLACEMENT" not in statement:
                continue
            kind = "soft" if "+ SOFT" in statement else "partial" if "+ PARTIAL" in statement else "hard"
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                self.blockages.append((kind, tuple(int(v) / self.units for v in rect)))

        self.net_layers = set()
        for statement in section(text, "NETS"):
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", statement))


def read_setup(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*(?:;.*)?$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"").split()
    return settings


def read_chains(path):
    chains, lockups = {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("# lockup"):
                lockups.append(line.split()[2])
                continue
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 4:
                raise ValueError("line %d: expected chain, position, instance, clock" % number)
            chains.setdefault(int(words[0]), []).append((int(words[1]), words[2], words[3]))
    return chains, lockups


# ============================================================================
# Geometry
# ============================================================================

def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def pins_facing_east(orient):
    return orient in ("FN", "S")


def base_name(name):
    return name.split("$", 1)[0]


def glob_match(pattern, name):
    return re.fullmatch(pattern.replace("\\", "\\\\").replace("[", "\\[").replace("]", "\\]")
                        .replace(".", "\\.").replace("*", ".*"), name) is not None


# ============================================================================
# Rules
# ============================================================================

class Checker:
    def __init__(self, args):
        self.args = args
        self.results = []
        self.missing = [path for path in (args.def_file, args.chains, args.setup)
                        if not os.path.isfile(path)]
        if not os.path.isdir(args.lef_dir):
            self.missing.append(args.lef_dir)
        self.layout = self.settings = self.chains = None
        self.lockups = []
        self.sizes, self.classes, self.grid = {}, {}, None
        self.errors = {}
        for key, loader in (("def", lambda: Def(args.def_file)),
                            ("setup", lambda: read_setup(args.setup)),
                            ("chains", lambda: read_chains(args.chains)),
                            ("lef", lambda: read_lef_sizes(args.lef_dir))):
            try:
                value = loader()
            except Exception as error:  # reported as a failed rule
                self.errors[key] = "%s: %s" % (type(error).__name__, error)
                continue
            if key == "def":
                self.layout = value
            elif key == "setup":
                self.settings = value
            elif key == "chains":
                self.chains, self.lockups = value
            else:
                self.sizes, self.classes, self.grid = value

    def rule(self, name, needs, function):
        lacking = [need for need in needs if need in self.errors]
        if lacking:
            self.results.append((name, False, "cannot run: " + "; ".join(
                "%s unreadable (%s)" % (need, self.errors[need]) for need in lacking)))
            return
        try:
            faults, summary = function()
        except Exception as error:
            faults, summary = ["%s: %s" % (type(error).__name__, error)], "crashed"
        detail = summary if not faults else "%d faults, first: %s" % (len(faults), "; ".join(faults[:3]))
        self.results.append((name, not faults, detail))

    # ------------------------------------------------------------------ helpers
    def core(self):
        rows = self.layout.rows
        if not rows:
            raise ValueError("DEF has no rows")
        height = self.sizes_site_height()
        return (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + height)

    def sizes_site_height(self):
        for component in self.layout.components:
            if component["master"].startswith("TAPCELL"):
                return self.sizes[component["master"]][1]
        return 0.27

    def macros(self):
        return [c for c in self.layout.components if self.classes.get(c["master"]) == "BLOCK"]

    def macros_of(self, kind):
        pattern = MACRO_KINDS[kind][0]
        return [m for m in self.macros() if glob_match(pattern, m["name"])]

    def pins_matching(self, pattern):
        return [p for p in self.layout.pins if glob_match(pattern, p["name"])]

    # ------------------------------------------------------------------ utilization
    def utilization(self):
        core = self.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        area = 0.0
        unknown = set()
        for component in self.layout.components:
            # Fill and decap cells of a finished layout take no logic area
            if component["master"].startswith(("FILLER", "DECAP")):
                continue
            if component["master"] not in self.sizes:
                unknown.add(component["master"])
                continue
            width, height = self.sizes[component["master"]]
            area += width * height
        target = float(self.settings["core_utilization"][0])
        util = 100.0 * area / core_area
        faults = ["masters without a LEF size: %s" % sorted(unknown)[:5]] if unknown else []
        if not target - UTIL_BELOW <= util <= target + UTIL_ABOVE:
            faults.append("%.1f %% outside %.1f .. %.1f %%" % (util, target - UTIL_BELOW, target + UTIL_ABOVE))
        return faults, "%.1f %% of %.0f um2 (target %.0f %%, band %.0f .. %.0f)" % (
            util, core_area, target, target - UTIL_BELOW, target + UTIL_ABOVE)

    # ------------------------------------------------------------------ keep-outs
    def keepouts(self):
        zones = []
        for macro in self.macros():
            box = component_box(macro, self.sizes)
            halo = macro["halo"] or (0, 0, 0, 0)
            zones.append((macro["name"], (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])))
        for kind, rect in self.layout.blockages:
            if kind == "hard":
                zones.append(("placement blockage", rect))
        faults = []
        cells = 0
        for component in self.layout.components:
            if self.classes.get(component["master"]) == "BLOCK" or component["x"] is None:
                continue
            cells += 1
            box = component_box(component, self.sizes)
            for name, zone in zones:
                if overlap(box, zone):
                    faults.append("%s in the keep-out of %s" % (component["name"], name))
        summary = "%d cells clear of %d keep-outs" % (cells, len(zones))
        if getattr(self.args, "baseline", None) and not getattr(self, "in_baseline", False):
            # An ECO answers only for what it adds: faults that the layout it
            # started from has in the same cells are inherited.
            start = Checker.__new__(Checker)
            start.args, start.sizes, start.classes, start.in_baseline = self.args, self.sizes, self.classes, True
            start.layout = Def(self.args.baseline)
            inherited = set(start.keepouts()[0])
            kept = [fault for fault in faults if fault not in inherited]
            summary += ", %d faults inherited from %s" % (len(faults) - len(kept), self.args.baseline)
            faults = kept
        return faults, summary

    # ------------------------------------------------------------------ pins
    def line_pins(self):
        return sorted(self.pins_matching("irq_line[*]"), key=lambda p: bus_index(p["name"]))

    def pins_line_sides(self):
        faults = []
        for pin in self.line_pins():
            group = bus_index(pin["name"]) // GROUP_LINES
            want = "west" if group < 3 else "south" if group < 6 else "east"
            layers = ("M4", "M6") if want in ("west", "east") else ("M5", "M7")
            if pin["x"] is None:
                faults.append("%s unplaced" % pin["name"])
                continue
            side = pin_side(pin, self.layout.die)
            if side != want:
                faults.append("%s on the %s edge, group %d belongs %s" % (pin["name"], side, group, want))
            if not set(pin["layers"]) <= set(layers):
                faults.append("%s on %s, not %s" % (pin["name"], pin["layers"], "/".join(layers)))
        count = len(self.line_pins())
        if count != LINE_GROUPS * GROUP_LINES:
            faults.append("%d line pins, %d expected" % (count, LINE_GROUPS * GROUP_LINES))
        return faults, "groups 0-2 west on M4/M6, 3-5 south on M5/M7, 6-7 east on M4/M6"

    def pins_line_order(self):
        faults = []
        by_side = {"west": [], "south": [], "east": []}
        for pin in self.line_pins():
            side = pin_side(pin, self.layout.die)
            if side in by_side:
                by_side[side].append(pin)
        # counter-clockwise: down the west edge, east along the south, up the east
        keys = {"west": lambda p: -p["y"], "south": lambda p: p["x"], "east": lambda p: p["y"]}
        for side, pins in by_side.items():
            along = [keys[side](p) for p in pins]
            for first, second, pin in zip(along, along[1:], pins[1:]):
                if second <= first:
                    faults.append("%s out of counter-clockwise order on the %s edge" % (pin["name"], side))
                    break
            layers = {layer for p in pins for layer in p["layers"]}
            if pins and len(layers) < 2:
                faults.append("the %s lines use only %s" % (side, sorted(layers)))
        west = by_side["west"]
        die = self.layout.die
        if west and west[0]["name"] != "irq_line[0]":
            faults.append("irq_line[0] does not start the west edge")
        if west and die[3] - max(p["y"] for p in west) > 0.1 * (die[3] - die[1]):
            faults.append("group 0 starts far from the north-west corner")
        return faults, "counter-clockwise from the north-west corner, two layers a side"

    def pins_wake(self):
        faults = []
        die = self.layout.die
        east_lines = [p for p in self.line_pins() if pin_side(p, die) == "east"]
        lowest_line = min((p["y"] for p in east_lines), default=die[3])
        wake = self.pins_matching("aon_*") + self.pins_matching("clk_aon") + self.pins_matching("rst_aon_n")
        if len(wake) < 5:
            faults.append("only %d wake, clk_aon and rst_aon_n pins" % len(wake))
        for pin in wake:
            if pin["x"] is None or pin_side(pin, die) != "east":
                faults.append("%s not on the east edge" % pin["name"])
            elif pin["y"] >= lowest_line or pin["y"] > die[1] + 0.25 * (die[3] - die[1]):
                faults.append("%s not at the south end of the east edge" % pin["name"])
            if not set(pin["layers"]) <= {"M4", "M6"}:
                faults.append("%s on %s" % (pin["name"], pin["layers"]))
        return faults, "%d pins at the south end of the east edge" % len(wake)

    def pins_north(self):
        faults = []
        die = self.layout.die
        width = die[2] - die[0]
        groups = {
            "clk_core": self.pins_matching("clk_core"),
            "clk_div2_out": self.pins_matching("clk_div2_out"),
            "cfg": self.pins_matching("cfg_*"),
            "axi": self.pins_matching("axi_*"),
            "test": self.pins_matching("scan_*") + self.pins_matching("rst_core_n"),
        }
        for name, pins in groups.items():
            if not pins:
                faults.append("no %s pins" % name)
            for pin in pins:
                if pin["x"] is None or pin_side(pin, die) != "north":
                    faults.append("%s not on the north edge" % pin["name"])
                elif not set(pin["layers"]) <= {"M5", "M7"}:
                    faults.append("%s on %s" % (pin["name"], pin["layers"]))
        if faults:
            return faults, ""
        clock_x = groups["clk_core"][0]["x"]
        forward_x = groups["clk_div2_out"][0]["x"]
        if abs(clock_x - (die[0] + die[2]) / 2) > 0.05 * width:
            faults.append("clk_core %.1f um from the middle" % abs(clock_x - (die[0] + die[2]) / 2))
        if max(p["x"] for p in groups["cfg"]) >= forward_x:
            faults.append("link pins reach east of clk_div2_out")
        if min(p["x"] for p in groups["cfg"]) > die[0] + 0.25 * width:
            faults.append("link pins not at the west end")
        if min(p["x"] for p in groups["axi"]) <= max(clock_x, forward_x):
            faults.append("AXI pins reach west of clk_core or clk_div2_out")
        return faults, "link west, clk_div2_out, clk_core middle, AXI east, test ports north"

    def pins_layers(self):
        faults = []
        supplies = 0
        for pin in self.layout.pins:
            if pin["use"] in ("POWER", "GROUND"):
                supplies += 1
                if set(pin["layers"]) != {SUPPLY_LAYER}:
                    faults.append("supply pin %s on %s" % (pin["name"], sorted(set(pin["layers"]))))
            elif not pin["layers"] or not set(pin["layers"]) <= set(SIGNAL_LAYERS):
                faults.append("%s on %s" % (pin["name"], pin["layers"]))
        if supplies < 2:
            faults.append("no VDD and VSS block pins")
        return faults, "signal pins on M1..M7, %d supply pins on %s" % (supplies, SUPPLY_LAYER)

    # ------------------------------------------------------------------ macros
    def macro_set(self):
        faults = []
        known = set()
        for kind, (pattern, master, count) in MACRO_KINDS.items():
            found = self.macros_of(kind)
            known.update(m["name"] for m in found)
            if len(found) != count or any(m["master"] != master for m in found):
                faults.append("%d %s banks of %s, %d expected" % (len(found), kind, master, count))
        for macro in self.macros():
            if macro["name"] not in known:
                faults.append("%s belongs to no bank kind" % macro["name"])
            if macro["status"] not in ("FIXED", "FIRM", "COVER"):
                faults.append("%s is %s" % (macro["name"], macro["status"]))
        return faults, "%d macros: 8 configuration, 4 status, 2 FIFO, 2 deferred-queue" % len(self.macros())

    def macro_legal(self):
        faults = []
        core = self.core()
        step = round((self.grid or 0.001) * self.layout.units)
        boxes = []
        for macro in self.macros():
            box = component_box(macro, self.sizes)
            if macro["x_dbu"] % step or macro["y_dbu"] % step:
                faults.append("%s off the manufacturing grid" % macro["name"])
            if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
                faults.append("%s outside the core" % macro["name"])
            if macro["orient"] not in ("N", "FN", "S", "FS"):
                faults.append("%s turned %s; its M4 pins need a vertical edge" % (macro["name"], macro["orient"]))
            for name, other in boxes:
                if overlap(box, other):
                    faults.append("%s overlaps %s" % (macro["name"], name))
            boxes.append((macro["name"], box))
        return faults, "on the grid, inside the core, no overlap, pin edges vertical"

    def free_run(self, macro, direction):
        """Distance from one edge of a macro to the next macro or the core edge."""
        core = self.core()
        box = component_box(macro, self.sizes)
        limit = {"east": core[2] - box[2], "west": box[0] - core[0],
                 "north": core[3] - box[3], "south": box[1] - core[1]}[direction]
        for other in self.macros():
            if other is macro:
                continue
            obox = component_box(other, self.sizes)
            if direction in ("east", "west"):
                if obox[1] >= box[3] or obox[3] <= box[1]:
                    continue
                gap = obox[0] - box[2] if direction == "east" else box[0] - obox[2]
            else:
                if obox[0] >= box[2] or obox[2] <= box[0]:
                    continue
                gap = obox[1] - box[3] if direction == "north" else box[1] - obox[3]
            if gap > -1e-6:
                limit = min(limit, gap)
        return limit

    def macro_channels(self):
        faults = []
        for macro in self.macros():
            pin_edge = "east" if pins_facing_east(macro["orient"]) else "west"
            for direction in ("east", "west", "north", "south"):
                gap = self.free_run(macro, direction)
                if direction == pin_edge and gap < MIN_PIN_CHANNEL:
                    faults.append("%s: %.1f um in front of its pins" % (macro["name"], gap))
                elif FLUSH < gap < MIN_ROW_SEGMENT:
                    faults.append("%s: %.1f um %s, a short row" % (macro["name"], gap, direction))
        return faults, "pin channels at least %.0f um, other gaps flush or at least %.0f um" % (
            MIN_PIN_CHANNEL, MIN_ROW_SEGMENT)

    def macro_regions(self):
        faults = []
        core = self.core()
        centre_x = (core[0] + core[2]) / 2
        centre_y = (core[1] + core[3]) / 2
        config = self.macros_of("config")
        rows = {}
        for macro in config:
            box = component_box(macro, self.sizes)
            rows.setdefault(round(box[1], 1), []).append(macro)
            if box[1] < centre_y - 1.0:
                faults.append("%s below the northern half" % macro["name"])
            west = box[2] <= centre_x
            if west != pins_facing_east(macro["orient"]):
                faults.append("%s does not face the centre line" % macro["name"])
        if sorted(len(row) for row in rows.values()) != [4, 4]:
            faults.append("configuration banks in rows of %s, not two rows of four" %
                          sorted(len(row) for row in rows.values()))
        for row in rows.values():
            west = sum(1 for m in row if component_box(m, self.sizes)[2] <= centre_x)
            if west != 2:
                faults.append("a configuration row has %d banks west of the centre line" % west)
        for macro in self.macros_of("status"):
            box = component_box(macro, self.sizes)
            mid_x, mid_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if abs(mid_x - centre_x) > 0.3 * (core[2] - core[0]) or abs(mid_y - centre_y) > 0.25 * (core[3] - core[1]):
                faults.append("%s far from the centre" % macro["name"])
            if (mid_x < centre_x) != pins_facing_east(macro["orient"]):
                faults.append("%s does not face the centre line" % macro["name"])
        for kind in ("fifo", "queue"):
            for macro in self.macros_of(kind):
                box = component_box(macro, self.sizes)
                if box[1] < centre_y - 1.0:
                    faults.append("%s below the northern half" % macro["name"])
        if not any(abs(component_box(m, self.sizes)[3] - core[3]) < FLUSH for m in self.macros_of("fifo") + self.macros_of("queue")):
            faults.append("no FIFO or deferred-queue bank along the north edge")
        return faults, "configuration rows north, facing the centre line; status banks at the centre; FIFO and queue north"

    # ------------------------------------------------------------------ chains
    def chain_shape(self):
        faults = []
        numbers = sorted(self.chains)
        if numbers != list(range(CHAINS)):
            faults.append("chains %s, not 0..%d" % (numbers[:20], CHAINS - 1))
        lengths = []
        for number in numbers:
            positions = sorted(p for p, _, _ in self.chains[number])
            if positions != list(range(len(positions))):
                faults.append("chain %d positions are not 0..%d" % (number, len(positions) - 1))
            lengths.append(len(positions))
        spread = self.args.chain_spread
        if lengths and max(lengths) - min(lengths) > spread:
            faults.append("lengths %d .. %d differ by more than %d" % (min(lengths), max(lengths), spread))
        summary = "%d chains of %d .. %d flops" % (len(lengths), min(lengths, default=0), max(lengths, default=0))
        return faults, summary

    def chain_cover(self):
        faults = []
        scan_flops = {c["name"] for c in self.layout.components if c["master"].startswith("SDFH")}
        seen = {}
        for number, members in self.chains.items():
            for position, name, _ in members:
                if name in seen:
                    faults.append("%s in chain %d and chain %d" % (name, seen[name], number))
                seen[name] = number
        for name in sorted(set(seen) - scan_flops):
            faults.append("%s is no scan flop of the layout" % name)
        for name in sorted(scan_flops - set(seen)):
            faults.append("scan flop %s in no chain" % name)
        return faults, "%d scan flops, each in one chain" % len(scan_flops)

    def chain_plain_flops(self):
        faults = []
        kept = 0
        for component in self.layout.components:
            if not component["master"].startswith("DFF"):
                continue
            base = base_name(component["name"])
            if base.startswith("u_clk_rst.") and (".sync_q" in base or re.search(r"\.div[24]_q$", base)):
                kept += 1
            else:
                faults.append("%s (%s) is no scan flop" % (component["name"], component["master"]))
        return faults, "%d reset-synchronizer and divider flops kept out of scan, no other plain flop" % kept

    def chain_synchronizers(self):
        faults = []
        pairs = 0
        for number, members in self.chains.items():
            ordered = [name for _, name, _ in sorted(members)]
            if ordered and "stage1_q" in ordered[-1]:
                faults.append("chain %d ends on the first stage %s" % (number, ordered[-1]))
            for index, name in enumerate(ordered):
                if "stage1_q" not in base_name(name):
                    continue
                partner = base_name(name).replace("stage1_q", "stage2_q")
                following = ordered[index + 1] if index + 1 < len(ordered) else None
                if following is None or base_name(following) != partner:
                    faults.append("%s is not followed by its second stage" % name)
                else:
                    pairs += 1
        return faults, "%d synchronizer pairs in order, no chain ends on a first stage" % pairs

    def chain_clocks(self):
        faults = []
        changes = 0
        clocks = set()
        for number, members in self.chains.items():
            ordered = [clock for _, _, clock in sorted(members)]
            clocks.update(ordered)
            changes += sum(1 for a, b in zip(ordered, ordered[1:]) if a != b)
        if changes > max(len(clocks) - 1, 0):
            faults.append("%d clock changes for %d clocks" % (changes, len(clocks)))
        if len(self.lockups) != changes:
            faults.append("%d lockup latches listed for %d clock changes" % (len(self.lockups), changes))
        names = {c["name"]: c["master"] for c in self.layout.components}
        for lockup in self.lockups:
            if not names.get(lockup, "").startswith("DLLx1"):
                faults.append("lockup %s is no DLLx1 in the layout" % lockup)
        return faults, "%d clock changes over %d clocks, each with a DLLx1 lockup latch" % (changes, len(clocks))

    # ------------------------------------------------------------------ routing
    def routing_settings(self):
        faults = []
        for key in ("signal_layers", "clock_layers"):
            value = self.settings.get(key)
            if not value or len(value) != 2:
                faults.append("setup has no %s range" % key)
                continue
            for layer in value:
                if layer not in SIGNAL_LAYERS:
                    faults.append("%s reaches %s" % (key, layer))
            if value[0] in SIGNAL_LAYERS and value[1] in SIGNAL_LAYERS and \
                    SIGNAL_LAYERS.index(value[0]) > SIGNAL_LAYERS.index(value[1]):
                faults.append("%s runs backwards" % key)
        return faults, "signal_layers %s, clock_layers %s" % (
            "..".join(self.settings.get("signal_layers", ["?"])), "..".join(self.settings.get("clock_layers", ["?"])))

    def routing_wiring(self):
        routed = {layer for layer in self.layout.net_layers if re.fullmatch(r"M\d+", layer)}
        faults = ["signal wiring on %s" % layer for layer in sorted(routed - set(SIGNAL_LAYERS))]
        return faults, "signal wiring on %s" % (", ".join(sorted(routed)) or "no layer yet")

    # ------------------------------------------------------------------ run
    def run(self):
        self.results.append(("inputs", not self.missing, "missing: " + ", ".join(self.missing)
                             if self.missing else "DEF, chain file, settings and LEFs read"))
        if self.missing:
            for path in self.missing:
                key = {self.args.def_file: "def", self.args.chains: "chains",
                       self.args.setup: "setup", self.args.lef_dir: "lef"}[path]
                self.errors.setdefault(key, "missing file %s" % path)
        layout = ("def", "lef")
        self.rule("utilization", layout + ("setup",), self.utilization)
        self.rule("keep-outs", layout, self.keepouts)
        self.rule("pins: line sides and layers", layout, self.pins_line_sides)
        self.rule("pins: line order", layout, self.pins_line_order)
        self.rule("pins: wake and always-on", layout, self.pins_wake)
        self.rule("pins: north edge", layout, self.pins_north)
        self.rule("pins: layers", layout, self.pins_layers)
        self.rule("macros: set", layout, self.macro_set)
        self.rule("macros: legal", layout, self.macro_legal)
        self.rule("macros: channels", layout, self.macro_channels)
        self.rule("macros: regions and orientation", layout, self.macro_regions)
        self.rule("chains: count and balance", ("chains",), self.chain_shape)
        self.rule("chains: cover", layout + ("chains",), self.chain_cover)
        self.rule("chains: plain flops", layout, self.chain_plain_flops)
        self.rule("chains: synchronizers", ("chains",), self.chain_synchronizers)
        self.rule("chains: clocks and lockups", layout + ("chains",), self.chain_clocks)
        self.rule("routing layers: settings", ("setup",), self.routing_settings)
        self.rule("routing layers: wiring", ("def",), self.routing_wiring)

        for name, passed, detail in self.results:
            print("%s  %-34s %s" % ("PASS" if passed else "FAIL", name, detail))
        failed = sum(1 for _, passed, _ in self.results if not passed)
        print("%d passed, %d failed" % (len(self.results) - failed, failed))
        return 1 if failed else 0


# ============================================================================
# Bad inputs
# ============================================================================

# Each file in the cases folder names, in an 'expect-fail:' line, the rule it
# breaks. It stands in for the input of its kind (.def, .txt chain file, .tcl
# settings), and the rule must fail on its own findings.
def self_test(folder, defaults):
    slots = {".def": "def_file", ".txt": "chains", ".tcl": "setup"}
    cases = sorted(glob.glob(os.path.join(folder, "floorplan_*")))
    passed = failed = 0
    for path in cases:
        with open(path) as handle:
            match = re.search(r"expect-fail:\s*(.+?)\s*$", handle.read(), re.M)
        slot = slots.get(os.path.splitext(path)[1])
        if not match or not slot:
            print("FAIL  %-44s no expect-fail line or unknown kind" % os.path.basename(path))
            failed += 1
            continue
        args = argparse.Namespace(**vars(defaults))
        setattr(args, slot, path)
        checker = Checker(args)
        with open(os.devnull, "w") as quiet:
            stdout, sys.stdout = sys.stdout, quiet
            try:
                code = checker.run()
            finally:
                sys.stdout = stdout
        results = {name: (ok, detail) for name, ok, detail in checker.results}
        ok, detail = results.get(match.group(1), (True, "no such rule"))
        if code != 0 and not ok and not detail.startswith("cannot run"):
            print("PASS  %-44s fails '%s': %s" % (os.path.basename(path), match.group(1), detail))
            passed += 1
        else:
            print("FAIL  %-44s '%s' did not fail: %s" % (os.path.basename(path), match.group(1), detail))
            failed += 1
    if not cases:
        print("FAIL  no cases in %s" % folder)
        failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main():
    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser = argparse.ArgumentParser(description="Floorplan and scan-chain rules of a placed layout")
    parser.add_argument("--def", dest="def_file", default="build/flow/3_place.def")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--setup", default="flow/iag/setup.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    parser.add_argument("--chain-spread", type=int, default=CHAIN_SPREAD,
                        help="flops by which chain lengths may differ")
    parser.add_argument("--baseline", metavar="DEF",
                        help="layout an ECO started from, whose keep-out faults are inherited")
    parser.add_argument("--self-test", metavar="FOLDER", help="run the bad inputs in FOLDER")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.self_test, args)
    return Checker(args).run()


if __name__ == "__main__":
    sys.exit(main())
