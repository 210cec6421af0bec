#!/usr/bin/env python3
# Top floorplan and scan check

import argparse
import os
import re
import sys
from collections import defaultdict

# Share the bank check's DEF and configuration readers
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_config, section, statements, unescape  # noqa: E402

MAX_PLAIN_CHANNEL = 12.0
MAX_CHAIN = 1200
CORE_CHAINS = range(32, 47)
REG_CHAIN = 47
SOUTH_PREFIXES = ("res_", "reg_", "clk_", "rst_", "scan_", "test_mode")
ELBOW_MODULES = ("u_control", "u_return", "u_drain_output")
ARRIVAL_PATTERN = r"u_control[./]u_arrival_[ab][./]"
PORT_PATTERN = r"u_control[./]u_arrival_[ab][./](port_|g_entry|in_|response_)"
WRITE_DATA_PATTERN = r"u_write_register_a[./]data"
EDGE_TOLERANCE = 2.0
BANK_LAYERS = ("M1", "M2", "M3", "M4", "M5")


class Layout:
    """What the checks need of a DEF and its LEFs, in microns."""

    def __init__(self, def_path, lef_paths):
        self.masters = {}
        self.directions = defaultdict(dict)
        self.routing_layers = []
        self.sites = {}
        for path in lef_paths:
            self.read_lef(path)
        self.read_def(def_path)

    def read_lef(self, path):
        macro = None
        pin = None
        layer = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and macro is None and site:
                    self.sites[site] = float(words[3])
                    site = None
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[:2] == ["TYPE", "ROUTING"] and layer and macro is None:
                    if layer not in self.routing_layers:
                        self.routing_layers.append(layer)
                elif words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    self.masters[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    self.directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def read_def(self, path):
        with open(path) as handle:
            text = handle.read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) / units for value in re.search(r"DIEAREA(.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
        self.die = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))

        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site = match.group(1)
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
            width = max(count_x * step_x, 1) / units
            height = self.sites.get(site, 0.0)
            self.rows.append((x / units, y / units, x / units + width, y / units + height))

        self.components = {}
        for words in statements(section(text, "COMPONENTS")):
            if words[0] != "-":
                continue
            name, master = unescape(words[1]), words[2]
            location = None
            orientation = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    location = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                    orientation = words[index + 5]
            self.components[name] = (master, location, orientation)

        self.pins = {}
        for words in statements(section(text, "PINS")):
            if words[0] != "-":
                continue
            name = unescape(words[1])
            rect = None
            location = None
            for index, word in enumerate(words):
                if word == "LAYER" and rect is None:
                    layer = words[index + 1]
                    numbers = [int(value) / units for value in words[index + 2:index + 10] if value.lstrip("-").isdigit()]
                    rect = (layer, numbers[:4])
                if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                    location = (int(words[index + 2]) / units, int(words[index + 3]) / units)
            if rect and location:
                layer, (x0, y0, x1, y1) = rect
                self.pins[name] = (layer, (location[0] + x0, location[1] + y0, location[0] + x1, location[1] + y1))
            else:
                self.pins[name] = (None, None)

        self.blockages = defaultdict(list)
        for words in statements(section(text, "BLOCKAGES")):
            if words[0] != "-":
                continue
            kind = words[2] if words[1] == "LAYER" else "PLACEMENT"
            numbers = [int(value) / units for value in words if value.lstrip("-").isdigit()]
            for offset in range(0, len(numbers) - 3, 4):
                self.blockages[kind].append(tuple(numbers[offset:offset + 4]))

        self.nets = {}
        self.net_of = {}
        self.signal_layers = set()
        for words in statements(section(text, "NETS")):
            if words[0] != "-":
                continue
            net = unescape(words[1])
            members = []
            for index, word in enumerate(words):
                if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    members.append((unescape(words[index + 1]), words[index + 2]))
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    self.signal_layers.add(words[index + 1])
            self.nets[net] = members
            for member in members:
                self.net_of[member] = net

    def master_of(self, component):
        return self.components[component][0]

    def box(self, component):
        master, location, orientation = self.components[component]
        width, height = self.masters.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (location[0], location[1], location[0] + width, location[1] + height)

    def is_output(self, component, pin):
        return self.directions[self.master_of(component)].get(pin) == "OUTPUT"


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 0.01 and \
        min(first[3], second[3]) - max(first[1], second[1]) > 0.01


class Checker:
    def __init__(self, layout, config):
        self.layout = layout
        self.config = config
        self.failures = 0

    def report(self, passed, what):
        print(("pass  " if passed else "FAIL  ") + what)
        if not passed:
            self.failures += 1

    def outline(self):
        print("checking the outline and the notch")
        x0, y0, x1, y1 = self.layout.die
        width, height = x1 - x0, y1 - y0
        self.notch = (x0 + 2 * width / 3, y0 + height / 2, x1, y1)
        self.report(True, "die %.3f x %.3f um, notch from x %.3f, y %.3f" % (width, height, self.notch[0], self.notch[1]))
        rows_in = [row for row in self.layout.rows if overlap(row, self.notch)]
        self.report(not rows_in, "no rows in the notch (%d found)" % len(rows_in))
        cells_in = [name for name, (master, location, _) in self.layout.components.items()
                    if location and master in self.layout.masters and overlap(self.layout.box(name), self.notch)]
        self.report(not cells_in, "no instances in the notch (%s)" % ", ".join(cells_in[:3]))
        placement = any(covers(box, self.notch) for box in self.layout.blockages["PLACEMENT"])
        self.report(placement, "notch blocked for placement")
        missing = [layer for layer in self.layout.routing_layers
                   if not any(covers(box, self.notch) for box in self.layout.blockages[layer])]
        self.report(not missing and self.layout.routing_layers,
                    "notch blocked on every routing layer (missing: %s)" % " ".join(missing))

    def banks(self):
        print("checking the banks")
        banks = {}
        for name, (master, location, orientation) in self.layout.components.items():
            if master == "ofb_bank":
                match = re.search(r"(\d+)$", name)
                banks[int(match.group(1))] = name
        self.report(sorted(banks) == list(range(8)), "eight banks u_bank_0 to u_bank_7 (%s)" % sorted(banks))
        if sorted(banks) != list(range(8)):
            self.bank_boxes = {}
            return
        self.bank_boxes = {index: self.layout.box(name) for index, name in banks.items()}
        for index, name in sorted(banks.items()):
            orientation = self.layout.components[name][2]
            self.report(orientation in ("N", "FN"), "%s is R0 or MY (%s)" % (name, orientation))
        middle = self.notch[1]
        south = [self.bank_boxes[index] for index in range(5)]
        north = [self.bank_boxes[index] for index in range(5, 8)]
        self.report(all(box[3] <= middle for box in south), "u_bank_0 to u_bank_4 below the central channel")
        self.report(all(box[1] >= middle - 0.01 for box in north), "u_bank_5 to u_bank_7 above the notch's south edge")
        for row in (list(range(5)), list(range(5, 8))):
            boxes = [self.bank_boxes[index] for index in row]
            ordered = all(boxes[step][2] <= boxes[step + 1][0] for step in range(len(boxes) - 1))
            self.report(ordered, "banks %d to %d from west to east" % (row[0], row[-1]))
            for step in range(len(boxes) - 1):
                gap = boxes[step + 1][0] - boxes[step][2]
                self.report(0 <= gap <= MAX_PLAIN_CHANNEL,
                            "plain channel between u_bank_%d and u_bank_%d is %.3f um" % (row[step], row[step + 1], gap))
        self.report(all(box[2] <= self.notch[0] for box in north), "north row west of the notch")
        for index, box in sorted(self.bank_boxes.items()):
            for layer in BANK_LAYERS:
                blocked = [block for block in self.layout.blockages[layer] if covers(box, block, 0.2)]
                area = sum((block[2] - block[0]) * (block[3] - block[1]) for block in blocked)
                share = area / ((box[2] - box[0]) * (box[3] - box[1]))
                self.report(share > 0.5, "u_bank_%d obstructed on %s for the top (%.0f%%)" % (index, layer, 100 * share))

    def regions(self):
        if not self.bank_boxes:
            return
        print("checking where the top's modules sit")
        notch_x, notch_y = self.notch[0], self.notch[1]
        elbow_box = (self.bank_boxes[7][2], notch_y - EDGE_TOLERANCE, notch_x, self.layout.die[3])
        column = (self.layout.die[0], self.layout.die[1], self.bank_boxes[0][0], self.layout.die[3])

        def centre(name):
            x0, y0, x1, y1 = self.layout.box(name)
            return ((x0 + x1) / 2, (y0 + y1) / 2, x0, y0, x1, y1)

        def inside(point, box):
            return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]

        placed = [name for name, (_, location, _) in self.layout.components.items() if location]
        elbow = [name for name in placed if name.startswith(tuple(m + s for m in ELBOW_MODULES for s in "./"))
                 and not re.match(ARRIVAL_PATTERN, name)]
        inside_elbow = sum(1 for name in elbow if inside(centre(name), elbow_box))
        self.report(elbow and inside_elbow >= 0.8 * len(elbow),
                    "elbow block between the north row and the notch (%d of %d registers)" % (inside_elbow, len(elbow)))
        arrival = [name for name in placed if re.match(PORT_PATTERN, name)]
        inside_column = sum(1 for name in arrival if inside(centre(name), column))
        self.report(arrival and inside_column >= 0.8 * len(arrival),
                    "arrival port registers at the west end (%d of %d registers)" % (inside_column, len(arrival)))
        port_a_south = (column[0], self.bank_boxes[5][1] - EDGE_TOLERANCE, column[2],
                        (self.bank_boxes[5][1] + self.layout.die[3]) / 2 + EDGE_TOLERANCE)
        write_data = [name for name in placed if re.match(WRITE_DATA_PATTERN, name)]
        inside_south = sum(1 for name in write_data if inside(centre(name), port_a_south))
        self.report(write_data and inside_south >= 0.8 * len(write_data),
                    "port A's write command data registers in the south half of its column (%d of %d registers)"
                    % (inside_south, len(write_data)))
        for index in range(8):
            prefix = "u_write_channel_%d" % index
            xs = sorted(centre(name)[0] for name in placed if name.startswith((prefix + ".", prefix + "/")))
            box = self.bank_boxes[index]
            if not xs:
                self.report(False, "%s has placed cells" % prefix)
                continue
            middle = xs[len(xs) // 2]
            self.report(box[0] - 20 <= middle <= box[2] + 20,
                        "%s sits at u_bank_%d (median x %.1f, bank %.1f to %.1f)" % (prefix, index, middle, box[0], box[2]))

    def pins(self):
        print("checking the pin edges")
        x0, y0, x1, y1 = self.layout.die
        placed = {name: rect for name, (layer, rect) in self.layout.pins.items() if rect}

        def on_edge(rect, edge):
            if edge == "west":
                return rect[0] <= x0 + EDGE_TOLERANCE
            if edge == "south":
                return rect[1] <= y0 + EDGE_TOLERANCE
            notch_x, notch_y = self.notch[0], self.notch[1]
            west_inner = abs(rect[2] - notch_x) <= EDGE_TOLERANCE and rect[1] >= notch_y - EDGE_TOLERANCE
            south_inner = abs(rect[3] - notch_y) <= EDGE_TOLERANCE and rect[0] >= notch_x - EDGE_TOLERANCE
            return west_inner or south_inner

        groups = [("arr_a_", "west"), ("arr_b_", "west"), ("drn_", "notch"), (SOUTH_PREFIXES, "south")]
        for prefix, edge in groups:
            names = [name for name in self.layout.pins if name.startswith(prefix)]
            wrong = [name for name in names if name not in placed or not on_edge(placed[name], edge)]
            label = prefix if isinstance(prefix, str) else "res_, reg_, clocks, resets, scan and test"
            self.report(names and not wrong, "%s on the %s edge (%d pins, wrong: %s)" % (label, edge, len(names), " ".join(wrong[:4])))
        a_low = min((placed[name][1] for name in placed if name.startswith("arr_a_")), default=0)
        b_high = max((placed[name][3] for name in placed if name.startswith("arr_b_")), default=0)
        self.report(a_low >= b_high, "port A north of port B on the west edge")
        if self.bank_boxes:
            elbow = (self.bank_boxes[7][2], self.notch[0])
            span = (x1 - x0) / 6
            far = [name for name in placed if name.startswith(SOUTH_PREFIXES)
                   and not elbow[0] - span <= (placed[name][0] + placed[name][2]) / 2 <= elbow[1] + span]
            self.report(not far, "south pins near the elbow (far: %s)" % " ".join(far[:4]))

    def layers(self):
        print("checking the routing layers")
        top = self.config.get("MAX_ROUTING_LAYER")
        self.report(top == "M7", "flow routes signals up to M7 (MAX_ROUTING_LAYER %s)" % top)
        above = sorted(layer for layer in self.layout.signal_layers if layer in ("M8", "M9", "Pad"))
        self.report(not above, "no signal wire above M7 (%s)" % " ".join(above))

    def clock_of(self, component):
        for _ in range(20):
            net = self.layout.net_of.get((component, "CLK"))
            if net is None:
                return None
            members = self.layout.nets[net]
            ports = [pin for owner, pin in members if owner == "PIN"]
            if ports:
                return ports[0]
            drivers = [owner for owner, pin in members if owner != "PIN" and self.layout.is_output(owner, pin)]
            if not drivers:
                return None
            component = drivers[0]
            if (component, "CLK") not in self.layout.net_of:
                net = self.layout.net_of.get((component, "A"))
                if net is None:
                    return None
                members = self.layout.nets[net]
                ports = [pin for owner, pin in members if owner == "PIN"]
                if ports:
                    return ports[0]
                drivers = [owner for owner, pin in members if owner != "PIN" and self.layout.is_output(owner, pin)]
                if not drivers:
                    return None
                component = drivers[0]
        return None

    def follow(self, net, seen):
        """Next scan flop on a net, through its buffer tree, or the scan output port."""
        pending = [net]
        while pending:
            members = self.layout.nets.get(pending.pop(0), [])
            flops = [owner for owner, pin in members if pin == "SI" and owner != "PIN"]
            if flops:
                return flops[0], None
            ports = [pin for owner, pin in members if owner == "PIN" and pin.startswith("scan_out")]
            if ports:
                return None, ports[0]
            for owner, pin in members:
                if owner != "PIN" and pin == "A" and owner not in seen and \
                        self.layout.master_of(owner).startswith(("BUF", "HB")):
                    seen.add(owner)
                    pending.append(self.layout.net_of.get((owner, "Y")))
        return None, None

    def chains(self):
        print("checking the scan chains")
        flops = {name for name, (master, _, _) in self.layout.components.items() if master.startswith("SDF")}
        on_chain = set()
        for bit in list(CORE_CHAINS) + [REG_CHAIN]:
            port = "scan_in[%d]" % bit
            net = self.layout.net_of.get(("PIN", port))
            chain = []
            end = None
            seen = set()
            while net is not None:
                flop, end = self.follow(net, seen)
                if flop is None or flop in chain:
                    break
                chain.append(flop)
                net = self.layout.net_of.get((flop, "QN"))
            expected = "scan_out[%d]" % bit
            clocks = {self.clock_of(flop) for flop in chain}
            wanted = {"clk_reg"} if bit == REG_CHAIN else {"clk_core"}
            self.report(end == expected and 0 < len(chain) <= MAX_CHAIN and clocks == wanted,
                        "chain %d: %d flops from %s to %s on %s" % (bit, len(chain), port, end, " ".join(sorted(map(str, clocks)))))
            on_chain.update(chain)
        missing = flops - on_chain
        self.report(not missing, "every top scan flop on a chain (%d of %d; not: %s)" % (len(on_chain), len(flops), " ".join(sorted(missing)[:3])))
        for bank in range(8):
            for chain in range(4):
                bit = 4 * bank + chain
                net = self.layout.net_of.get(("PIN", "scan_in[%d]" % bit))
                members = self.layout.nets.get(net, [])
                self.report(("u_bank_%d" % bank, "scan_in[%d]" % chain) in members or self.passes(net, "u_bank_%d" % bank, chain),
                            "scan_in[%d] reaches u_bank_%d chain %d" % (bit, bank, chain))

    def passes(self, net, bank, chain):
        seen = set()
        # A buffer chain of any length still connects; the seen set ends a loop.
        while True:
            members = self.layout.nets.get(net, [])
            if (bank, "scan_in[%d]" % chain) in members:
                return True
            buffers = [owner for owner, pin in members if owner != "PIN" and pin == "A" and owner not in seen]
            if not buffers:
                return False
            seen.add(buffers[0])
            net = self.layout.net_of.get((buffers[0], "Y"))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed top to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of ofb_top")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and bank LEFs")
    parser.add_argument("--config", default="flow/ofb_top/config.mk", help="flow settings of the top")
    args = parser.parse_args()

    print("reading %s" % args.def_path)
    layout = Layout(args.def_path, args.lef)
    checker = Checker(layout, read_config(args.config))
    checker.outline()
    checker.banks()
    checker.regions()
    checker.pins()
    checker.layers()
    checker.chains()
    print("%d failed" % checker.failures)
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
