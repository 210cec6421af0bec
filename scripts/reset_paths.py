#!/usr/bin/env python3
# Reset assertion paths

import argparse
import gzip
import itertools
import re
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

from netlist import Flat, pin_directions, read_verilog

NAME = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
WORD = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},.:=#]")
LIBERTY = re.compile(
    r"""(?P<open>\w+)\s*\((?P<arguments>(?:[^(){}";]|"[^"]*")*)\)\s*\{
      | (?P<complex>\w+)\s*\((?:[^(){};"]|"[^"]*")*\)\s*;
      | (?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;
      | (?P<close>\})""",
    re.X | re.S,
)
LISTED = 4


def expression_pins(text):
    return set(re.findall(r"[A-Za-z_]\w*", text or "")) - {"true", "false"}


def evaluate(text, values):
    """Value of a Liberty function for the given pin values."""
    python = re.sub(r"[A-Za-z_]\w*", lambda match: f"values[{match.group(0)!r}]", text)
    python = python.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    return bool(eval(python, {"values": values}))


def depends(text, pins, pin, fixed):
    """Whether a function still depends on a pin once other pins are fixed."""
    free = sorted(pins - {pin} - set(fixed))
    for bits in itertools.product((False, True), repeat=len(free)):
        values = dict(zip(free, bits), **fixed)
        if evaluate(text, dict(values, **{pin: False})) != evaluate(text, dict(values, **{pin: True})):
            return True
    return False


@dataclass
class Cell:
    name: str
    inputs: set = field(default_factory=set)
    outputs: dict = field(default_factory=dict)
    kind: str = "logic"
    roles: dict = field(default_factory=dict)


class Library:
    """Standard cells of Liberty files, their pins sorted by role."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                self.read(path, re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S))

    def read(self, path, text):
        stack = []
        cell = pin = None
        groups = {}
        for match in LIBERTY.finditer(text):
            if match.group("open"):
                kind = match.group("open")
                argument = match.group("arguments").strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = argument
                    groups = {"pins": {}, "state": {}, "kind": None}
                elif kind == "pin" and cell:
                    pin = groups["pins"].setdefault(argument, {})
                elif kind in ("ff", "latch", "statetable") and cell:
                    groups["kind"] = groups["kind"] or kind
            elif match.group("close"):
                if not stack:
                    raise ValueError(f"{path}: unbalanced braces")
                kind = stack.pop()
                if kind == "cell":
                    self.cells[cell] = self.classify(path, cell, groups)
                    cell = None
                elif kind == "pin":
                    pin = None
            elif match.group("key") and cell:
                key, value = match.group("key"), match.group("value").strip().strip('"')
                if stack[-1] == "pin" and pin is not None:
                    pin[key] = value
                elif stack[-1] in ("ff", "latch"):
                    groups["state"][key] = value
                elif stack[-1] == "cell" and key == "clock_gating_integrated_cell":
                    groups["kind"] = "gate"
        if stack:
            raise ValueError(f"{path}: file ends inside {stack[-1]}")

    def classify(self, path, name, groups):
        cell = Cell(name)
        for pin, attributes in groups["pins"].items():
            direction = attributes.get("direction")
            if direction == "input":
                cell.inputs.add(pin)
            elif direction == "output":
                cell.outputs[pin] = attributes.get("function")
            elif direction != "internal":
                raise ValueError(f"{path}: cell {name} pin {pin} has direction {direction}")
        if groups["kind"] is None:
            for pin, function in cell.outputs.items():
                if function is None:
                    raise ValueError(f"{path}: combinational cell {name} output {pin} has no function")
            return cell

        # Sort the sequential pins: data, clock, clear and preset, scan
        if groups["kind"] == "gate":
            cell.kind = "gate"
            for pin, attributes in groups["pins"].items():
                for attribute, role in (("clock_gate_enable_pin", "data"), ("clock_gate_clock_pin", "clock"),
                                        ("clock_gate_test_pin", "scan enable")):
                    if attributes.get(attribute) == "true":
                        cell.roles[pin] = role
        elif groups["kind"] in ("ff", "latch"):
            cell.kind = "flop" if groups["kind"] == "ff" else "latch"
            state = groups["state"]
            data = state.get("next_state") or state.get("data_in")
            clock = state.get("clocked_on") or state.get("enable")
            for pin in expression_pins(clock):
                cell.roles[pin] = "clock"
            for pin in expression_pins(state.get("clear")) | expression_pins(state.get("preset")):
                cell.roles[pin] = "clear"
            pins = expression_pins(data)
            for pin in pins:
                cell.roles.setdefault(pin, "data")

            # A scan flop's enable pin leaves only the scan input when 1 and drops it when 0
            for enable, scan_in in itertools.permutations(sorted(pins), 2):
                selected = {pin for pin in pins - {enable} if depends(data, pins, pin, {enable: True})}
                if selected == {scan_in} and not depends(data, pins, scan_in, {enable: False}):
                    cell.roles[enable] = "scan enable"
                    cell.roles[scan_in] = "scan in"
        unsorted = sorted(cell.inputs - set(cell.roles))
        if unsorted:
            raise ValueError(f"{path}: sequential cell {name} has pins of no known role: {', '.join(unsorted)}")
        return cell


def check_statements(path, text):
    """Raise on any statement that the netlist reader would pass over."""
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    position = 0
    line = 1
    for match in re.finditer(r";|\bendmodule\b", text):
        statement = text[position:match.start()]
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n") + match.group(0).count("\n")
        position = match.end()
        words = WORD.findall(statement)
        leftover = WORD.sub(" ", statement).strip()
        if not words:
            if leftover:
                raise ValueError(f"{path}:{start}: cannot parse '{leftover[:40]}'")
            continue
        first = words[0]
        if first in ("module", "input", "output", "inout", "wire"):
            good = not leftover
        elif first == "assign":
            good = not leftover and "=" in words and words[words.index("=") + 1] not in ("(", "~")
        else:
            good = (not leftover and len(words) >= 4 and NAME.fullmatch(words[1]) is not None
                    and words[2] == "(" and words[3] in (".", ")"))
        if not good:
            shown = " ".join(statement.split())[:60]
            raise ValueError(f"{path}:{start}: cannot parse '{shown}'")


def display(name):
    return name.replace("\\", "")


def describe(starts):
    """Start points of a cone, the disallowed ones named first."""
    parts = []
    for kind in ("asynchronous flop", "flop", "clock gate", "bank pin", "input", "undriven net"):
        names = sorted(display(name) for start_kind, name in starts if start_kind == kind)
        if not names:
            continue
        shown = ", ".join(names[:LISTED]) + (f" and {len(names) - LISTED} more" if len(names) > LISTED else "")
        plural = "s" if len(names) > 1 else ""
        parts.append(f"{len(names)} {kind}{plural} ({shown})")
    return "; ".join(parts) if parts else "constants only"


def main():
    parser = argparse.ArgumentParser(description="Check that reset synchronizers assert through clocked flops.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--blackbox", action="append", default=[], metavar="MODULE=SOURCE",
                        help="a module kept as a black box, and the source that gives its pin directions")
    parser.add_argument("--static", action="append", default=[], metavar="INPUT",
                        help="a top-level input held constant in operation")
    parser.add_argument("--scan-enable", action="append", default=[], metavar="INPUT",
                        help="a top-level input that holds scan flops in capture in operation")
    args = parser.parse_args()

    # Read the cells and the netlist
    try:
        library = Library(args.liberty)
        print(f"reset-paths: read {len(args.liberty)} Liberty files, {len(library.cells)} cells, "
              f"{sum(cell.kind != 'logic' for cell in library.cells.values())} of them sequential or clock gates")
        blackboxes = {}
        for entry in args.blackbox:
            module, _, source = entry.partition("=")
            directions = pin_directions([source])
            if module not in directions:
                raise ValueError(f"{source}: no module {module}")
            blackboxes[module] = directions[module]
        text = args.netlist.read_text()
        check_statements(args.netlist, text)
        modules = read_verilog([args.netlist])
        design = Flat(modules, args.top)
    except (OSError, ValueError) as error:
        print(f"reset-paths: {error}")
        print("reset-paths: FAIL, cannot read the inputs")
        return 1
    print(f"reset-paths: read {args.netlist}, {len(design.cells)} leaf instances under {args.top}")

    # Join every pin to its net
    unknown = sorted({cell for _, cell, _ in design.cells if cell not in library.cells and cell not in blackboxes})
    if unknown:
        print(f"reset-paths: cells in no Liberty file and no black box: {', '.join(unknown[:10])}")
        print("reset-paths: FAIL, unknown cells")
        return 1
    driver = {}
    sinks = {}
    top = design.top
    for port in top.ports:
        direction = top.directions.get(port)
        for bit in top.port_bits(port):
            net = design.net(bit)
            if direction == "input":
                driver[net] = ("input", bit, port)
            elif direction == "output":
                sinks.setdefault(net, []).append(("output", bit, port))
            else:
                print(f"reset-paths: top port {port} is {direction}")
                print("reset-paths: FAIL, cannot classify a top port")
                return 1
    banks = 0
    for index, (name, cell_name, pins) in enumerate(design.cells):
        box = blackboxes.get(cell_name)
        banks += box is not None
        for pin, bits in pins.items():
            if box is not None:
                direction = box.get(pin)
            else:
                cell = library.cells[cell_name]
                direction = "input" if pin in cell.inputs else "output" if pin in cell.outputs else None
            if direction not in ("input", "output"):
                print(f"reset-paths: {display(name)} ({cell_name}) has pin {pin} of no known direction")
                print("reset-paths: FAIL, cannot classify a pin")
                return 1
            for bit in bits:
                net = design.net(bit)
                if direction == "output":
                    driver[net] = ("cell", index, pin)
                else:
                    sinks.setdefault(net, []).append(("cell", index, pin))
    if banks:
        print(f"reset-paths: {banks} black-box instances ({', '.join(sorted(blackboxes))}), "
              "their pins taken as start and end points")
    static = set(args.static)
    scan_enable = set(args.scan_enable)

    def role(index, pin):
        name, cell_name, _ = design.cells[index]
        if cell_name in blackboxes:
            return "bank"
        cell = library.cells[cell_name]
        return "logic" if cell.kind == "logic" else cell.roles[pin]

    def fanin(index, output):
        """Input pins that a combinational output depends on."""
        _, cell_name, pins = design.cells[index]
        function = library.cells[cell_name].outputs[output]
        return [pin for pin in expression_pins(function) if pin in pins]

    def cone(net, seen=None):
        """Start points behind a net, through combinational cells."""
        starts = set()
        queue = deque([net])
        seen = set() if seen is None else seen
        while queue:
            net = queue.popleft()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            source = driver.get(net)
            if source is None:
                starts.add(("undriven net", net))
            elif source[0] == "input":
                starts.add(("input", source[1]))
            else:
                _, index, pin = source
                name, cell_name, pins = design.cells[index]
                if cell_name in blackboxes:
                    starts.add(("bank pin", f"{name}/{pin}"))
                elif library.cells[cell_name].kind == "logic":
                    for input_pin in fanin(index, pin):
                        queue.extend(design.net(bit) for bit in pins[input_pin])
                elif library.cells[cell_name].kind == "gate":
                    starts.add(("clock gate", name))
                else:
                    starts.add(("flop", name))
        return starts

    def port_name(bit):
        return bit.split("[")[0]

    # Find the flops cleared or preset from a top-level input
    asynchronous = {}
    reset_inputs = set()
    for index, (name, cell_name, pins) in enumerate(design.cells):
        cell = library.cells.get(cell_name)
        if cell is None or cell.kind == "logic":
            continue
        inputs = set()
        for pin, pin_role in cell.roles.items():
            if pin_role == "clear" and pin in pins:
                for bit in pins[pin]:
                    inputs |= {start for kind, start in cone(design.net(bit)) if kind == "input"}
        if inputs:
            asynchronous[name] = index
            reset_inputs |= {bit for bit in inputs if port_name(bit) not in static}
            print(f"reset-paths: asynchronous flop {display(name)} ({cell_name}), cleared from {', '.join(sorted(inputs))}")
    if not asynchronous:
        print("reset-paths: FAIL, no flop is cleared or preset from a top-level input")
        return 1
    if not reset_inputs:
        print(f"reset-paths: FAIL, no reset input found, only the static inputs {', '.join(sorted(static))}")
        return 1
    for name in sorted(set(design.cells[index][1] for index in asynchronous.values())):
        if library.cells[name].kind != "flop":
            print(f"reset-paths: FAIL, {name} is cleared from an input but is not a flop")
            return 1

    # Follow each one's output to the sequential pins it reaches
    reached = {}
    for name, index in sorted(asynchronous.items()):
        _, cell_name, pins = design.cells[index]
        queue = deque(design.net(bit) for pin in library.cells[cell_name].outputs if pin in pins for bit in pins[pin])
        seen = set()
        count = 0
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for sink in sinks.get(net, []):
                if sink[0] == "output":
                    reached.setdefault(("output", sink[1]), set()).add(name)
                    count += 1
                    continue
                _, sink_index, pin = sink
                if role(sink_index, pin) == "logic":
                    _, sink_cell, sink_pins = design.cells[sink_index]
                    for output in library.cells[sink_cell].outputs:
                        if output in sink_pins and pin in fanin(sink_index, output):
                            queue.extend(design.net(bit) for bit in sink_pins[output])
                else:
                    reached.setdefault((sink_index, pin), set()).add(name)
                    count += 1
        print(f"reset-paths: {display(name)} reaches {count} sequential pins, bank pins or outputs")

    # Judge every endpoint by its role and by the cone of its data pin
    violations = []
    resample = set()
    for key, sources in sorted(reached.items(), key=lambda item: str(item[0])):
        from_text = ", ".join(sorted(display(source) for source in sources))
        if key[0] == "output":
            violations.append(f"top output {key[1]} from {from_text}, asserted with no clocked flop")
            continue
        index, pin = key
        name, cell_name, pins = design.cells[index]
        pin_role = role(index, pin)
        if pin_role != "data":
            what = "bank input, a black box at this level" if pin_role == "bank" else f"{pin_role} pin"
            violations.append(f"{display(name)} pin {pin} ({what}) from {from_text}")
            continue
        starts = set()
        for bit in pins[pin]:
            starts |= cone(design.net(bit))
        bad = {start for start in starts if not (
            start[0] == "flop" and start[1] in asynchronous or start[0] == "input" and port_name(start[1]) in static)}
        labelled = {("asynchronous flop", start[1]) if start[0] == "flop" and start[1] in asynchronous else start
                     for start in starts}

        # Scan pins of a capturing flop must be held by the scan enable alone
        cell = library.cells[cell_name]
        for scan_pin, scan_role in cell.roles.items():
            if scan_role == "scan enable" and scan_pin in pins:
                held = set()
                for bit in pins[scan_pin]:
                    held |= cone(design.net(bit))
                if not held or any(kind != "input" or port_name(start) not in scan_enable | static
                                   for kind, start in held):
                    violations.append(f"{display(name)} pin {scan_pin} (scan enable) is driven from "
                                      f"{describe(held)}, not from a scan enable input")
        if bad:
            violations.append(f"{display(name)} pin {pin} (data) from {from_text}, start points: "
                              f"{describe(labelled)}")
        elif name not in asynchronous:
            resample.add(name)
            print(f"reset-paths: resample flop {display(name)} pin {pin}, start points: {describe(labelled)}")

    for violation in violations:
        print(f"reset-paths: violation: {violation}")
    counts = (f"{len(asynchronous)} asynchronous flops from {', '.join(sorted(reset_inputs))}, "
              f"{len(resample)} resample flops, {len(reached)} endpoints checked")
    print(f"reset-paths: {counts}")
    if violations:
        print(f"reset-paths: FAIL, {len(violations)} endpoints reached unclocked; {counts}")
        return 1
    print(f"reset-paths: PASS, every asserted reset reaches the design through a resample flop; {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
