#!/usr/bin/env python3
# Cell growth from synthesis to the final netlist

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

from netlist import TOKEN, Flat, Parser

CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
SCAN_REGISTER = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
SRAM = re.compile(r"^fakeram")

# Added cells by name, first match wins
NAMED_CLASSES = [
    ("clock", re.compile(r"^(clkbuf|clkload|clkinv|cts|delaybuf)")),
    ("hold", re.compile(r"^hold")),
    ("rebuffer", re.compile(r"^rebuffer")),
    ("repeater", re.compile(r"^(repeater|split|wire|max_length)")),
    ("load_slew", re.compile(r"^load_slew")),
    ("port", re.compile(r"^(input|output)\d")),
    ("remap", re.compile(r"^remap")),
]
LABELS = {
    "clock": "clock tree buffers and inverters, clock gates",
    "hold scan": "hold buffers, scan links",
    "hold sram": "hold buffers, SRAM pins",
    "hold input": "hold buffers, input ports",
    "hold other": "hold buffers, other paths",
    "rebuffer": "rebuffers from placement and timing repair",
    "repeater": "repeaters on long wires",
    "load_slew": "slew, load and fanout buffers",
    "port": "input and output port buffers",
    "tie": "tie cells",
    "remap": "logic rebuilt by timing repair",
    "other": "other",
}
ROW_ORDER = ["clock", "hold scan", "hold sram", "hold input", "hold other", "rebuffer", "repeater", "load_slew",
             "port", "tie", "remap", "other"]
LENGTH_CLASSES = ("rebuffer", "repeater", "load_slew")


class ParseError(Exception):
    pass


def leaf(name):
    return name.split("/")[-1]


def clean(path):
    """Instance path without the escapes of its segments."""
    return re.sub(r"(^|/)\\", r"\1", path)


def prefix(name):
    match = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", leaf(name).lstrip("\\_"))
    return match.group(0) if match else "_"


def base(master):
    return CELL.sub("", master)


# Strict netlist reading

class StrictParser(Parser):
    def skip_statement(self):
        if self.peek() is None:
            raise ValueError("the file ends inside a statement")
        raise ValueError(f"unexpected {self.peek()!r}")


def read_netlist(path):
    """Modules of a structural netlist; any text the reader does not know stops it."""
    if not path.is_file():
        raise ParseError(f"{path}: netlist does not exist")
    text = path.read_text()
    blank = lambda match: re.sub(r"[^\n]", " ", match.group(0))
    text = re.sub(r"/\*.*?\*/|//[^\n]*|^\s*`[^\n]*", blank, text, flags=re.S | re.M)
    words, offsets = [], []
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            line = text.count("\n", 0, position + len(gap) - len(gap.lstrip())) + 1
            raise ParseError(f"{path}:{line}: cannot parse {gap.strip()[:40]!r}")
        words.append(match.group(0))
        offsets.append(match.start())
        position = match.end()
    if text[position:].strip():
        line = text.count("\n", 0, position) + 1
        raise ParseError(f"{path}:{line}: cannot parse {text[position:].strip()[:40]!r}")
    parser = StrictParser(words)
    try:
        modules = parser.modules()
    except (ValueError, TypeError, IndexError, KeyError) as error:
        index = min(parser.position, len(offsets) - 1)
        line = text.count("\n", 0, offsets[index]) + 1 if offsets else 1
        raise ParseError(f"{path}:{line}: cannot parse ({error or 'end of file'})")
    if not modules:
        raise ParseError(f"{path}: no module")
    return modules


def top_module(modules, path):
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ParseError(f"{path}: expected one top module, found {', '.join(tops) or 'none'}")
    return tops[0]


# Pin directions of cells and blocks

def read_lef(paths):
    """Pin directions and bus ranges of every macro in the LEF files."""
    directions = {}
    for path in paths:
        if not path.is_file():
            raise ParseError(f"{path}: LEF does not exist")
        macro = pin = None
        for number, line in enumerate(path.open(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin = words[1], None
                directions[macro] = {}
            elif macro and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                if len(words) < 2:
                    raise ParseError(f"{path}:{number}: cannot parse {line.strip()!r}")
                directions[macro][pin] = words[1].lower()
            elif macro and words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = pin = None
    return directions


def pin_bits(directions, master, pin, width):
    """Names of a pin's bits, most significant first, as the LEF gives them."""
    if width == 1 and pin in directions:
        return [pin]
    indices = sorted((int(match.group(1)) for name in directions
                      if (match := re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name))), reverse=True)
    if len(indices) != width:
        raise ParseError(f"{master}: pin {pin} has {width} bits in the netlist and {len(indices)} in the LEF")
    return [f"{pin}[{index}]" for index in indices]


# Connectivity of the final netlist

class Design:
    def __init__(self, modules, top, lef):
        self.flat = Flat(modules, top)
        self.top = self.flat.top
        self.cells = []
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.inputs, self.outputs = set(), set()
        for port in self.top.ports:
            nets = {self.flat.net(bit) for bit in self.top.port_bits(port)}
            direction = self.top.directions.get(port)
            if direction == "input":
                self.inputs |= nets
            elif direction == "output":
                self.outputs |= nets
        unknown = set()
        for index, (path, master, pins) in enumerate(self.flat.cells):
            self.cells.append((clean(path), master))
            directions = lef.get(master)
            if directions is None:
                unknown.add(master)
                continue
            for pin, bits in pins.items():
                names = pin_bits(directions, master, pin, len(bits))
                for name, bit in zip(names, bits):
                    net = self.flat.net(bit)
                    if net.startswith("1'b"):
                        continue
                    if directions.get(name) == "output":
                        self.drivers[net] = (index, name)
                    else:
                        self.sinks[net].append((index, name))
        if unknown:
            raise ParseError(f"no LEF macro for {', '.join(sorted(unknown))}")
        self.pin_nets = {}
        for index, (path, master, pins) in enumerate(self.flat.cells):
            for pin, bits in pins.items():
                if len(bits) == 1:
                    self.pin_nets[(index, pin)] = self.flat.net(bits[0])

    def kind(self, index):
        return base(self.cells[index][1])

    def is_buffer(self, index):
        return bool(CELL.search(self.cells[index][1])) and BUFFER.match(self.kind(index)) is not None

    def source(self, index):
        """Driver at the far end of a buffer chain, walking back from a buffer's input."""
        net = self.pin_nets.get((index, "A"))
        for _ in range(1000):
            if net is None or net.startswith("1'b"):
                return ("constant", None, None)
            if net in self.inputs:
                return ("port", None, net)
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", None, net)
            if not self.is_buffer(driver[0]):
                return ("cell", driver[0], driver[1])
            net = self.pin_nets.get((driver[0], "A"))
        raise ParseError(f"buffer loop behind {self.cells[index][0]}")

    def ends(self, index):
        """Sinks at the far ends of the buffer tree that a buffer drives."""
        found = []
        stack = [self.pin_nets.get((index, "Y"))]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.append(("port", None, net))
            for sink, pin in self.sinks.get(net, ()):
                if self.is_buffer(sink):
                    stack.append(self.pin_nets.get((sink, "Y")))
                else:
                    found.append(("cell", sink, pin))
        return found

    def clock_path(self, index):
        """Clock cells from the clock port down to a register, through buffers, inverters and clock gates."""
        path = []
        net = self.pin_nets.get((index, "CLK"))
        while net is not None and net not in self.inputs and len(path) < 100:
            driver = self.drivers.get(net)
            if driver is None:
                break
            kind = self.kind(driver[0])
            path.append(driver[0])
            net = self.pin_nets.get((driver[0], "CLK" if CLOCK_GATE.match(kind) else "A"))
        return path[::-1]

    def scan_links(self):
        """Register-to-scan-input links through buffers, with their hold buffer count."""
        links = []
        for index, (path, master) in enumerate(self.cells):
            if not (CELL.search(master) and SCAN_REGISTER.match(base(master))):
                continue
            net = self.pin_nets.get((index, "SI"))
            holds = 0
            while net in self.drivers and self.is_buffer(self.drivers[net][0]):
                buffer = self.drivers[net][0]
                holds += leaf(self.cells[buffer][0]).startswith("hold")
                net = self.pin_nets.get((buffer, "A"))
            driver = self.drivers.get(net)
            if driver and self.describe_start(("cell",) + driver) == "scan register output":
                links.append((driver[0], index, holds))
        return links

    def describe_start(self, start):
        what, index, pin = start
        if what != "cell":
            return {"port": "input port"}.get(what, what)
        master = self.cells[index][1]
        if SRAM.match(master):
            return "SRAM output"
        if not CELL.search(master):
            return "scan output of a block" if pin.startswith("scan_out") else "block output"
        kind = base(master)
        if SCAN_REGISTER.match(kind):
            return "scan register output"
        if REGISTER.match(kind):
            return "register output"
        if TIE.match(kind):
            return "tie cell"
        return "logic output"

    def describe_end(self, end):
        what, index, pin = end
        if what == "port":
            return "output port"
        master = self.cells[index][1]
        if SRAM.match(master):
            return "SRAM pin"
        if not CELL.search(master):
            return "scan input of a block" if pin.startswith("scan_in") else "block input"
        kind = base(master)
        if REGISTER.match(kind):
            return {"SI": "scan input", "D": "register data"}.get(pin, "register control")
        if CLOCK_GATE.match(kind):
            return "clock gate"
        return "logic input"


def hold_class(start, ends):
    if start in ("scan register output", "scan output of a block") and \
            ends & {"scan input", "scan input of a block"}:
        return "hold scan"
    if "SRAM pin" in ends:
        return "hold sram"
    if start == "input port":
        return "hold input"
    return "hold other"


# Placement and routed lengths from the DEF

def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path, measured, located):
    """Fill, tap and decap counts, the other cells' count and locations, and routed lengths of the nets
    that the measured cells drive."""
    if not path.is_file():
        raise ParseError(f"{path}: DEF does not exist")
    physical = Counter()
    placed = 0
    locations = {}
    lengths = {}
    units = None
    section = None
    connecting, driver, point = False, None, None
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                if words[0] != "-" or len(words) < 3:
                    raise ParseError(f"{path}:{number}: cannot parse {line.strip()[:60]!r}")
                if PHYSICAL.match(words[2]):
                    physical[words[2].split("_")[0]] += 1
                    continue
                placed += 1
                name = def_name(words[1])
                if name in located:
                    try:
                        at = next(k for k, word in enumerate(words) if word in ("PLACED", "FIXED"))
                        locations[name] = (int(words[at + 2]), int(words[at + 3]))
                    except (StopIteration, IndexError, ValueError):
                        raise ParseError(f"{path}:{number}: cannot parse {line.strip()[:60]!r}")
            elif section == "NETS":
                if words[0] == "-":
                    connecting, driver, point = True, None, None
                if connecting:
                    head = re.split(r"\s[+;](?:\s|$)", line, maxsplit=1)[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        instance = def_name(instance)
                        if pin == "Y" and instance in measured:
                            driver = instance
                            lengths[driver] = 0
                    if "+" in words or ";" in words:
                        connecting = False
                    continue
                if driver is None:
                    continue
                if words[0] == "NEW" or "ROUTED" in words or "FIXED" in words:
                    point = None
                    tokens = line.replace("(", " ( ").replace(")", " ) ").split()
                    position = 0
                    while position < len(tokens):
                        word = tokens[position]
                        if word == "RECT":
                            position = tokens.index(")", position) + 1
                            continue
                        if word == "VIRTUAL":
                            point = None
                        elif word == "(":
                            closing = tokens.index(")", position)
                            values = tokens[position + 1:closing]
                            try:
                                x = point[0] if values[0] == "*" else int(values[0])
                                y = point[1] if values[1] == "*" else int(values[1])
                            except (IndexError, TypeError, ValueError):
                                raise ParseError(f"{path}:{number}: cannot parse {line.strip()[:60]!r}")
                            if point is not None:
                                lengths[driver] += abs(x - point[0]) + abs(y - point[1])
                            point = (x, y)
                            position = closing
                        position += 1
                if ";" in words:
                    driver = None
    if units is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS line")
    if section is not None:
        raise ParseError(f"{path}: section {section} has no END")
    return (physical, placed, {name: (x / units, y / units) for name, (x, y) in locations.items()},
            {name: length / units for name, length in lengths.items()})


# Counting

def leaf_cells(modules, top):
    """Instance paths and masters of a netlist, its hierarchy expanded."""
    found = {}

    def visit(module, path):
        for instance in module.instances:
            name = path + clean(instance.name)
            if instance.cell in modules:
                visit(modules[instance.cell], name + "/")
            else:
                found[name] = instance.cell

    visit(modules[top], "")
    return found


def quantiles(values):
    values = sorted(values)
    if not values:
        return "-"
    return f"{statistics.median(values):.1f} / {values[-1]:.1f}"


def report(level, synth_path, final_path, def_path, lef_paths):
    print(f"cell growth {level}: reading {synth_path}")
    synth_modules = read_netlist(synth_path)
    synth_top = top_module(synth_modules, synth_path)
    if synth_top != level:
        raise ParseError(f"{synth_path}: top module {synth_top}, not {level}")
    synth = leaf_cells(synth_modules, synth_top)
    del synth_modules

    print(f"cell growth {level}: reading {final_path}")
    final_modules = read_netlist(final_path)
    final_top = top_module(final_modules, final_path)
    if final_top != synth_top:
        raise ParseError(f"{final_path}: top {final_top}, but the synthesized netlist's is {synth_top}")
    lef = read_lef(lef_paths)
    design = Design(final_modules, final_top, lef)
    del final_modules
    final = {path: master for path, master in design.cells}
    if len(final) != len(design.cells):
        raise ParseError(f"{final_path}: instance names repeat")

    standard = lambda cells: sum(1 for master in cells.values() if CELL.search(master))
    added = [name for name in final if name not in synth]
    removed = [name for name in synth if name not in final]
    changed = sum(1 for name, master in final.items() if name in synth and synth[name] != master)
    for name in added + removed:
        master = final.get(name) or synth[name]
        if not CELL.search(master):
            raise ParseError(f"{level}: block or macro {name} ({master}) is not in both netlists")

    # Classes of the added cells
    index_of = {path: index for index, (path, _) in enumerate(design.cells)}
    classes = {}
    hold_paths = Counter()
    hold_ends = defaultdict(set)
    for name in added:
        master = final[name]
        kind = base(master)
        found = next((label for label, pattern in NAMED_CLASSES if pattern.match(leaf(name))), None)
        if found is None and CLOCK_GATE.match(kind):
            found = "clock"
        if found is None and TIE.match(kind):
            found = "tie"
        if found == "hold":
            index = index_of[name]
            if not design.is_buffer(index):
                raise ParseError(f"{level}: hold cell {name} is a {master}, not a buffer")
            start = design.describe_start(design.source(index))
            ends = design.ends(index)
            kinds = {design.describe_end(end) for end in ends}
            found = hold_class(start, kinds)
            key = (start, " + ".join(sorted(kinds)) or "nothing")
            hold_paths[key] += 1
            hold_ends[key].update((end[1], end[2]) for end in ends)
        classes[name] = found or "other"

    # Routed lengths of the nets that rebuffers, repeaters and design-rule buffers drive
    measured = {name for name, label in classes.items() if label in LENGTH_CLASSES}
    links = design.scan_links()
    located = {design.cells[index][0] for link in links for index in link[:2]}
    print(f"cell growth {level}: reading {def_path} for {len(measured):,} driven nets and {len(located):,} registers")
    physical, placed, locations, lengths = read_def(def_path, measured, located)
    if placed != len(final):
        raise ParseError(f"{def_path}: {placed} placed cells besides fill, tap and decap, "
                         f"the final netlist has {len(final)}")
    missing = sorted(measured - set(lengths)) + sorted(located - set(locations))
    if missing:
        raise ParseError(f"{def_path}: {missing[0]} and {len(missing) - 1} more cells or nets not found")

    count = Counter(classes.values())
    others = Counter(prefix(name) for name, label in classes.items() if label == "other")
    removed_buffers = sum(1 for name in removed if BUFFER.match(base(synth[name])) or INVERTER.match(base(synth[name])))

    print(f"cell growth {level}: {standard(synth):,} standard cells synthesized, {standard(final):,} final, "
          f"{sum(1 for m in final.values() if not CELL.search(m))} macros and blocks in both")
    print(f"cell growth {level}: {sum(physical.values()):,} fill, tap and decap cells of the DEF left out "
          f"({', '.join(f'{n:,} {k}' for k, n in sorted(physical.items()))})")
    print(f"cell growth {level}: {changed:,} cells kept their name with another master (sized, threshold or scan "
          f"swap), not counted")

    # Growth by class
    rows = [("class", "cells", "share", "driven net, um median / max")]
    for label in ROW_ORDER:
        if not count[label] and label != "other":
            continue
        length = quantiles([lengths[name] for name, found in classes.items() if found == label]) \
            if label in LENGTH_CLASSES else ""
        rows.append((LABELS[label], f"{count[label]:,}", f"{100.0 * count[label] / len(added):.1f}%", length))
    rows.append(("added", f"{len(added):,}", "100.0%", ""))
    rows.append(("synthesized cells removed", f"-{len(removed):,}", "",
                 f"{removed_buffers:,} buffers and inverters"))
    rows.append(("growth", f"{len(added) - len(removed):,}", "", ""))
    table(rows, "lrrl")
    if others:
        print(f"cell growth {level}: other cells by name prefix: "
              + ", ".join(f"{name} {n:,}" for name, n in others.most_common()))

    # Hold buffers by the ends of their chains
    print(f"cell growth {level}: hold buffers by chain start and ends")
    rows = [("start", "ends", "buffers", "end pins")]
    for (start, ends), n in hold_paths.most_common():
        rows.append((start, ends, f"{n:,}", f"{len(hold_ends[(start, ends)]):,}"))
    table(rows, "llrr")

    # Scan links, with and without hold buffers
    print(f"cell growth {level}: register-to-scan-input links")
    rows = [("links", "count", "hold buffers", "apart um", "one leaf", "part levels", "across clock gates")]
    for label, chosen in (("with hold buffers", [link for link in links if link[2]]),
                          ("without", [link for link in links if not link[2]])):
        if not chosen:
            continue
        distance, split, crossing = [], [], 0
        for first, second, _ in chosen:
            (x1, y1), (x2, y2) = locations[design.cells[first][0]], locations[design.cells[second][0]]
            distance.append(abs(x1 - x2) + abs(y1 - y2))
            launch, capture = design.clock_path(first), design.clock_path(second)
            common = 0
            while common < min(len(launch), len(capture)) and launch[common] == capture[common]:
                common += 1
            split.append(len(capture) - common)
            gates = [[cell for cell in path if CLOCK_GATE.match(design.kind(cell))][-1:] for path in (launch, capture)]
            crossing += gates[0] != gates[1]
        apart = [levels for levels in split if levels] or [0]
        rows.append((label, f"{len(chosen):,}", f"{sum(link[2] for link in chosen):,}",
                     f"{statistics.median(distance):.1f}", f"{split.count(0):,}",
                     f"{statistics.median(apart):.0f}", f"{crossing:,}"))
    table(rows, "lrrrrrr")
    print(f"cell growth {level}: apart is the median distance of the two registers, one leaf counts links whose "
          f"registers share a leaf clock buffer, part levels is the median depth above the capturing register at "
          f"which the other links' clock paths part")

    if standard(synth) + len(added) - len(removed) != standard(final):
        raise ParseError(f"{level}: the counts do not add up to the final {standard(final)}")
    print(f"cell growth {level}: done, {standard(synth):,} + {len(added):,} - {len(removed):,} = "
          f"{standard(final):,} standard cells")
    return 0


def table(rows, align):
    widths = [max(len(row[column]) for row in rows) for column in range(len(align))]
    for number, row in enumerate(rows):
        cells = [cell.ljust(width) if side == "l" else cell.rjust(width)
                 for cell, width, side in zip(row, widths, align)]
        print("  " + "  ".join(cells).rstrip())
        if number == 0:
            print("  " + "  ".join("-" * width for width in widths))


def main():
    parser = argparse.ArgumentParser(description="Break the cells added between synthesis and the final netlist "
                                                 "down by class.")
    parser.add_argument("--level", required=True, help="level name, the netlists' top module")
    parser.add_argument("--synth", required=True, type=Path, help="synthesized netlist")
    parser.add_argument("--final", required=True, type=Path, help="final netlist")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="final DEF")
    parser.add_argument("--lef", required=True, nargs="+", type=Path, help="LEF of every cell, macro and block")
    args = parser.parse_args()
    try:
        return report(args.level, args.synth, args.final, args.def_path, args.lef)
    except ParseError as error:
        print(f"cell growth {args.level}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
