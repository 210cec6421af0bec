#!/usr/bin/env python3
# Bank floorplan and scan check

import argparse
import re
import sys
from collections import defaultdict

START_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 0.5
PLACED_GROWTH = 10.0
TOP_LAYER = "M5"
PIN_LAYER = "M5"
CHAINS = 4
MAX_CHAIN = 1200
WEST_MACROS = ("u_data_0", "u_check")
EAST_MACROS = ("u_data_1", "u_link")
SYNCHRONIZER_FIRST_STAGE = "stage_1"
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad")
DEF_ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def statements(text):
    """Split DEF text into statements ending with a semicolon."""
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def section(text, name):
    match = re.search(r"^%s\b.*?;(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def read_config(path):
    """Read the flow variables that a configuration file exports."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Lefs:
    """Sizes, classes and pin directions of the cells."""

    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.directions = defaultdict(dict)
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and pin is None:
                    self.classes[macro] = " ".join(words[1:])
                elif macro and words[0] == "SIZE" and pin is None:
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None


class Layout:
    """What the checks need of a DEF, in microns."""

    def __init__(self, path, lefs):
        self.lefs = lefs
        with open(path) as handle:
            text = handle.read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) / units for value in
               re.search(r"DIEAREA(.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
        self.die = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))

        rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
            rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units))
        self.row_height = min((b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]),
                                                           sorted(rows, key=lambda r: r[1])[1:]) if b[1] > a[1]),
                              default=0.27)
        self.core = (min(r[0] for r in rows), min(r[1] for r in rows),
                     max(r[2] for r in rows), max(r[3] for r in rows) + self.row_height)

        self.components = {}
        for words in statements(section(text, "COMPONENTS")):
            if words[0] != "-":
                continue
            location = None
            orientation = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                    location = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                    orientation = words[index + 5]
            self.components[unescape(words[1])] = (words[2], location, orientation)

        self.pins = {}
        for words in statements(section(text, "PINS")):
            if words[0] != "-" or "POWER" in words or "GROUND" in words:
                continue
            layer = None
            shape = None
            location = None
            for index, word in enumerate(words):
                if word == "LAYER" and shape is None:
                    layer = words[index + 1]
                    numbers = [int(value) / units for value in words[index + 2:index + 10]
                               if value.lstrip("-").isdigit()]
                    shape = numbers[:4]
                if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                    location = (int(words[index + 2]) / units, int(words[index + 3]) / units)
            box = None
            if shape and location:
                box = (location[0] + shape[0], location[1] + shape[1], location[0] + shape[2], location[1] + shape[3])
            self.pins[unescape(words[1])] = (layer, box)

        self.nets = {}
        self.wire_layers = set()
        for name in ("NETS", "SPECIALNETS"):
            for words in statements(section(text, name)):
                if words[0] != "-":
                    continue
                members = []
                for index, word in enumerate(words):
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        members.append((unescape(words[index + 1]), words[index + 2]))
                    if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words) \
                            and words[index + 1] in LAYERS:
                        self.wire_layers.add(words[index + 1])
                if name == "NETS":
                    self.nets[unescape(words[1])] = members

    def box(self, name):
        master, location, orientation = self.components[name]
        width, height = self.lefs.sizes[master]
        return (location[0], location[1], location[0] + width, location[1] + height)

    def is_macro(self, name):
        return self.lefs.classes.get(self.components[name][0], "").startswith("BLOCK")


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 0.001 and \
        min(first[3], second[3]) - max(first[1], second[1]) > 0.001


def grown(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


class Checker:
    def __init__(self, layout, settings):
        self.layout = layout
        self.settings = settings
        self.failures = 0

    def report(self, passed, what):
        print(("pass  " if passed else "FAIL  ") + what)
        if not passed:
            self.failures += 1

    def flow_settings(self):
        print("checking the flow settings")
        settings = self.settings
        self.report(settings.get("BANK_UTILIZATION") == "%g" % START_UTILIZATION,
                    "starting utilization set to %s%% (target %g%%)" % (settings.get("BANK_UTILIZATION"), START_UTILIZATION))
        self.report(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
                    "top routing layer %s (target %s)" % (settings.get("MAX_ROUTING_LAYER"), TOP_LAYER))
        self.report(settings.get("BANK_SCAN_CHAINS") == str(CHAINS),
                    "%s scan chains set (target %d)" % (settings.get("BANK_SCAN_CHAINS"), CHAINS))
        self.report(int(settings.get("BANK_SCAN_MAX", "0")) <= MAX_CHAIN,
                    "longest chain set to %s flops (limit %d)" % (settings.get("BANK_SCAN_MAX"), MAX_CHAIN))
        for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
            self.report(float(settings.get(name, "0")) > 0, "%s is %s um" % (name, settings.get(name)))

    def utilization(self, layout, low, high, what):
        area = 0.0
        for name, (master, location, _) in layout.components.items():
            if master in layout.lefs.sizes and not master.startswith(("FILLER", "DECAP")):
                width, height = layout.lefs.sizes[master]
                area += width * height
        core = layout.core
        percent = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
        self.report(low <= percent <= high, "%s utilization %.2f%% (cells, taps and macros over the core; %.1f to %.1f)"
                    % (what, percent, low, high))

    def macros(self):
        print("checking the macros")
        layout = self.layout
        core = layout.core
        site = 0.054
        placed = {}
        for name in layout.components:
            if layout.is_macro(name):
                placed[re.split(r"[./]", name)[0]] = name
        for short in WEST_MACROS + EAST_MACROS:
            if short not in placed or layout.components[placed[short]][1] is None:
                self.report(False, "%s is placed" % short)
                continue
            name = placed[short]
            box = layout.box(name)
            orientation = DEF_ORIENTATIONS.get(layout.components[name][2], layout.components[name][2])
            if short in WEST_MACROS:
                self.report(orientation == "MY", "%s mirrored MY, pins facing east (%s)" % (short, orientation))
                self.report(abs(box[0] - core[0]) < site, "%s flush with the west edge of the core (x %.3f)" % (short, box[0]))
            else:
                self.report(orientation == "R0", "%s in R0, pins facing west (%s)" % (short, orientation))
                self.report(core[2] - box[2] < site, "%s flush with the east edge of the core (x %.3f)" % (short, box[2]))
            self.report(core[1] - 0.001 <= box[1] and box[3] <= core[3] + 0.001, "%s inside the core" % short)
        names = sorted(placed.values())
        crossing = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(layout.box(a), layout.box(b))]
        self.report(not crossing, "macros overlap nothing (%d pairs overlap)" % len(crossing))

        halo_x = float(self.settings.get("MACRO_ROWS_HALO_X", "0"))
        halo_y = float(self.settings.get("MACRO_ROWS_HALO_Y", "0"))
        keep_outs = [grown(layout.box(name), halo_x, halo_y) for name in names]
        inside = [name for name, (master, location, _) in layout.components.items()
                  if location and not layout.is_macro(name) and master in layout.lefs.sizes
                  and any(overlap(layout.box(name), box) for box in keep_outs)]
        self.report(not inside, "no cell inside a macro's halo of %.2f x %.2f um (%d found%s)"
                    % (halo_x, halo_y, len(inside), ", " + inside[0] if inside else ""))

    def pins(self):
        print("checking the pins")
        north = self.layout.die[3]
        wrong_side = []
        wrong_layer = []
        for name, (layer, box) in self.layout.pins.items():
            if box is None or abs(box[3] - north) > 0.001:
                wrong_side.append(name)
            if layer != PIN_LAYER:
                wrong_layer.append(name)
        self.report(not wrong_side, "%d pins on the north edge (%d elsewhere%s)"
                    % (len(self.layout.pins) - len(wrong_side), len(wrong_side), ", " + wrong_side[0] if wrong_side else ""))
        self.report(not wrong_layer, "pins on %s (%d on other layers%s)"
                    % (PIN_LAYER, len(wrong_layer), ", " + wrong_layer[0] if wrong_layer else ""))

    def chains(self):
        print("checking the scan chains")
        layout = self.layout
        lefs = layout.lefs
        loads = defaultdict(list)
        driven = {}
        for net, members in layout.nets.items():
            for component, pin in members:
                if component == "PIN":
                    continue
                master = layout.components[component][0]
                if lefs.directions[master].get(pin) == "OUTPUT":
                    driven[(component, pin)] = net
                else:
                    loads[net].append((component, pin))
        port_net = {}
        for net, members in layout.nets.items():
            for component, pin in members:
                if component == "PIN":
                    port_net[pin] = net

        def next_in_chain(net):
            """Follow a net through buffers to the scan inputs and scan outputs it reaches."""
            found = []
            seen = set()
            todo = [net]
            while todo:
                current = todo.pop()
                if current in seen:
                    continue
                seen.add(current)
                found += [("PIN", port) for port, name in port_net.items()
                          if name == current and port.startswith("scan_out")]
                for component, pin in loads[current]:
                    master = layout.components[component][0]
                    if pin == "SI":
                        found.append((component, pin))
                    elif master.startswith(("BUF", "HB")):
                        output = driven.get((component, "Y"))
                        if output:
                            todo.append(output)
            return found

        flops = {name for name, (master, _, _) in layout.components.items() if master.startswith("SDF")}
        stitched = set()
        scan_ins = sorted((port for port in layout.pins if port.startswith("scan_in")), key=lambda p: int(re.sub(r"\D", "", p)))
        self.report(len(scan_ins) == CHAINS, "%d scan inputs (target %d)" % (len(scan_ins), CHAINS))
        for port in scan_ins:
            index = re.sub(r"\D", "", port)
            net = port_net.get(port)
            length = 0
            last = None
            ended = None
            while net is not None:
                reached = next_in_chain(net)
                if len(reached) != 1:
                    ended = "%d scan loads on one net" % len(reached) if reached else "nothing"
                    break
                component, pin = reached[0]
                if component == "PIN":
                    ended = pin
                    break
                if component in stitched:
                    ended = "a loop"
                    break
                stitched.add(component)
                length += 1
                last = component
                net = driven.get((component, "QN"))
            self.report(ended == "scan_out[%s]" % index, "chain %s from %s reaches %s" % (index, port, ended))
            self.report(0 < length <= MAX_CHAIN, "chain %s holds %d flops (limit %d)" % (index, length, MAX_CHAIN))
            self.report(last is None or SYNCHRONIZER_FIRST_STAGE not in last,
                        "chain %s does not end on a synchronizer's first stage (%s)" % (index, last))
        loose = flops - stitched
        self.report(not loose, "every scan flop is in a chain (%d of %d left out)" % (len(loose), len(flops)))

    def routing_layers(self):
        print("checking the routing layers")
        allowed = LAYERS[:LAYERS.index(TOP_LAYER) + 1]
        above = sorted(self.layout.wire_layers - set(allowed))
        self.report(not above, "wires on %s at most (found %s)" % (TOP_LAYER, ", ".join(above) or "none above"))


def main():
    parser = argparse.ArgumentParser(description="Check the bank floorplan and scan chains.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or later DEF of the bank")
    parser.add_argument("--floorplan", help="floorplan DEF, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--config", required=True, help="the bank's flow configuration")
    args = parser.parse_args()

    lefs = Lefs(args.lef)
    layout = Layout(args.def_path, lefs)
    checker = Checker(layout, read_config(args.config))
    print("checking %s" % args.def_path)
    checker.flow_settings()
    print("checking the utilization")
    if args.floorplan:
        checker.utilization(Layout(args.floorplan, lefs), START_UTILIZATION - UTILIZATION_TOLERANCE,
                            START_UTILIZATION + UTILIZATION_TOLERANCE, "starting")
    checker.utilization(layout, START_UTILIZATION - UTILIZATION_TOLERANCE, START_UTILIZATION + PLACED_GROWTH, "placed")
    checker.macros()
    checker.pins()
    checker.chains()
    checker.routing_layers()
    print("%d failed" % checker.failures if checker.failures else "all checks passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
