#!/usr/bin/env python3
# Hand-off view check

import argparse
import bisect
import concurrent.futures
import gzip
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

# Share the floorplan checks' readers and the top's pin edge rules
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Lefs, read_config, unescape  # noqa: E402
from check_floorplan_top import SOUTH_PREFIXES, Checker  # noqa: E402
from netlist import Flat, read_verilog  # noqa: E402

LEVELS = ("ofb_bank", "ofb_top")
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
BANK_OUTLINE = (82.104, 146.880)
BANK_COPIES = 8
TOP_PIN_GROUPS = ("arr_a_", "arr_b_", "drn_") + SOUTH_PREFIXES
POWER_USES = ("POWER", "GROUND")
OUTLINE_TOLERANCE = 0.0005
SESSION_TIMEOUT = 1800
GDS_STRNAME = 0x06
GDS_ENDLIB = 0x04

# Port groups of each level, as its constraints budget them
PORT_GROUPS = {
    "ofb_bank": (
        ("write", "input", ("wa_", "wb_")),
        ("elbow inputs", "input", ("rd_", "fr_", "al_take", "ij_")),
        ("reset", "input", ("rst_core_n",)),
        ("scan in", "input", ("scan_en", "scan_in")),
        ("elbow outputs", "output", ("rt_", "cr_retire", "al_valid", "al_row_", "al_free", "st_")),
        ("scan out", "output", ("scan_out",)),
    ),
    "ofb_top": (
        ("arr in", "input", ("arr_",)),
        ("arr out", "output", ("arr_",)),
        ("drn in", "input", ("drn_",)),
        ("drn out", "output", ("drn_",)),
        ("res in", "input", ("res_",)),
        ("reg in", "input", ("reg_",)),
        ("reg out", "output", ("reg_",)),
        ("reset", "input", ("rst_",)),
        ("scan in", "input", ("scan_en", "scan_in", "test_mode")),
        ("scan out", "output", ("scan_out",)),
    ),
}

# Arc comparison, SS for setup and the latest output, FF for hold and the earliest
BOUNDS = {"slow": "max", "fast": "min"}
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
ARC_KINDS = {("input", "slow"): "setup", ("input", "fast"): "hold",
             ("output", "slow"): "latest clock-to-output", ("output", "fast"): "earliest clock-to-output"}
CHECK_ROLES = {"slow": ("setup_rising", "recovery_rising"), "fast": ("hold_rising", "removal_rising")}

# Allowed difference between the view and the timer, in ps
# Setup and hold are read at the first point of their tables, where the view holds the timer's own
# value to the two decimals it prints. Clock-to-output is read between load points up to 20 fF
# apart, which costs about 1 ps on the kit's output buffers.
ARC_TOLERANCE = 2.0

# Inputs timed one by one, or only the worst of each group
# A search from each of the top's 732 inputs alone takes about half an hour at SS, so the top's
# inputs are compared at the worst port of each group on either side.
EVERY_INPUT = {"ofb_bank": True, "ofb_top": False}

# Pin layers, as the integration guide gives them
# Each pin takes the first rule whose prefix it starts with.
PIN_LAYERS = {
    "ofb_bank": (
        ("", ("M5",)),
    ),
    "ofb_top": (
        ("arr_", ("M4", "M6")),
        ("drn_data", ("M4",)),
        ("drn_", ("M5",)),
        ("clk_core", ("M5",)),
        (("res_", "reg_", "clk_reg", "rst_", "scan_", "test_mode"), ("M5", "M7")),
        (("VDD", "VSS"), ("M9",)),
    ),
}
TCL_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff.tcl")


def view_files(level):
    return {
        "gds": f"{level}.gds",
        "lef": f"{level}.lef",
        "slow": f"{level}_slow.lib",
        "fast": f"{level}_fast.lib",
        "netlist": f"{level}.v",
        "spef": f"{level}.spef",
        "func": f"{level}.func.sdc",
        "shift": f"{level}.shift.sdc",
    }


class Results:
    def __init__(self):
        self.passed = []
        self.failed = []

    def item(self, name, problems, summary):
        if problems:
            self.failed.append(name)
            print(f"handoff: FAIL {name}: {summary}")
            for problem in problems[:10]:
                print(f"  {problem}")
            if len(problems) > 10:
                print(f"  and {len(problems) - 10} more")
        else:
            self.passed.append(name)
            print(f"handoff: PASS {name}: {summary}")
        sys.stdout.flush()


# Tool sessions

class Session:
    """One read-back session of sta or openroad, run in the background."""

    def __init__(self, name, command, work, settings):
        self.name = name
        self.command = command
        self.work = work
        self.settings = settings

    def run(self):
        os.makedirs(self.work, exist_ok=True)
        stem = os.path.join(self.work, self.name.replace(" ", "_"))
        records_path = stem + ".records"
        log_path = stem + ".log"
        if os.path.exists(records_path):
            os.remove(records_path)
        environment = dict(os.environ)
        environment.update(self.settings)
        environment["CHECK_RECORDS"] = records_path
        start = time.time()
        try:
            with open(log_path, "w") as log:
                status = subprocess.run(self.command + [TCL_SCRIPT], env=environment, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = f"could not start ({error})"
        seconds = time.time() - start
        records = []
        if os.path.exists(records_path):
            with open(records_path) as handle:
                records = [line.split() for line in handle.read().splitlines() if line.strip()]
        print(f"  session {self.name}: exit {status}, {len(records)} records, {seconds:.0f} s")
        sys.stdout.flush()
        return SessionResult(self.name, status, records, log_path)


class SessionResult:
    def __init__(self, name, status, records, log_path):
        self.name = name
        self.status = status
        self.records = records
        self.log_path = log_path

    def problems(self):
        """Why the session cannot be trusted, if it can't."""
        found = []
        if self.status != 0:
            found.append(f"{self.name}: tool exit {self.status}, log {self.log_path}")
        if not self.records or self.records[-1] != ["end"]:
            found.append(f"{self.name}: session did not finish its records, log {self.log_path}")
        for words in self.of("message"):
            found.append(f"{self.name}: {' '.join(words)}")
        return found

    def of(self, kind):
        return [words[1:] for words in self.records if words[0] == kind]


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.macro_class = None
        self.pins = {}
        self.obstructions = defaultdict(list)


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []

    def box(self):
        rects = [rect for _, rect in self.shapes]
        return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def read_lef_macros(path):
    macros = {}
    macro = pin = None
    in_obstruction = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = macros.setdefault(words[1], Macro(words[1]))
            elif macro is None:
                continue
            elif key == "PIN":
                pin = macro.pins.setdefault(words[1], Pin(words[1]))
            elif key == "OBS":
                in_obstruction = True
            elif key == "END" and len(words) == 1:
                in_obstruction = False
            elif key == "END" and pin is not None and words[1] == pin.name:
                pin = None
            elif key == "END" and words[1] == macro.name:
                macro = None
            elif key == "SIZE" and pin is None:
                macro.size = (float(words[1]), float(words[3]))
            elif key == "CLASS" and pin is None:
                macro.macro_class = words[1]
            elif key == "DIRECTION" and pin is not None:
                pin.direction = words[1]
            elif key == "USE" and pin is not None:
                pin.use = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                rect = tuple(float(value) for value in words[-4:])
                if in_obstruction:
                    macro.obstructions[layer].append(rect)
                elif pin is not None:
                    pin.shapes.append((layer, rect))
    return macros


def routing_layers(tech_lef):
    layers = []
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and layer and layer not in layers:
                layers.append(layer)
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    return layers


def covers(outer, inner, slack=0.001):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


class LefFace:
    """A LEF macro as the top floorplan check's pin rules read a layout."""

    def __init__(self, macro):
        width, height = macro.size
        self.die = (0.0, 0.0, width, height)
        self.pins = {name: (pin.shapes[0][0], pin.box()) if pin.shapes else (None, None)
                     for name, pin in macro.pins.items() if pin.use not in POWER_USES}


# Liberty

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def each(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group


def read_liberty(path):
    """Groups, simple attributes and the values of complex attributes of a Liberty file."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    tokens = []
    for match in TOKEN.finditer(text):
        quoted, mark, word = match.groups()
        if quoted is not None:
            tokens.append(("word", quoted[1:-1]))
        elif mark is not None:
            tokens.append(("mark", mark))
        elif word is not None:
            tokens.append(("word", word))
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        kind, value = tokens[position]
        if kind == "mark" and value == "}":
            stack.pop()
            position += 1
            continue
        if kind == "mark" and value == ";":
            position += 1
            continue
        name = value
        following = tokens[position + 1][1] if position + 1 < len(tokens) else None
        if following == ":":
            stack[-1].attributes[name] = tokens[position + 2][1]
            position += 3
        elif following == "(":
            end = position + 2
            arguments = []
            while tokens[end] != ("mark", ")"):
                if tokens[end][0] == "word":
                    arguments.append(tokens[end][1])
                end += 1
            end += 1
            if end < len(tokens) and tokens[end] == ("mark", "{"):
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                end += 1
            else:
                stack[-1].attributes.setdefault(name, arguments)
            position = end
        else:
            raise ValueError(f"{path}: unexpected '{name}' near token {position}")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    return root


def liberty_pins(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group
        elif group.kind == "bus":
            yield from group.each("pin")


def clock_to_output(cell):
    """Largest clock-to-output delay of each output at the tables' first slew and load."""
    delays = {}
    for pin in liberty_pins(cell):
        if pin.attributes.get("direction") != "output":
            continue
        values = []
        for timing in pin.each("timing"):
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    numbers = table.attributes.get("values", [])
                    if numbers:
                        values.append(float(numbers[0].split(",")[0]))
        if values:
            delays[pin.name()] = max(values)
    return delays


def table_axis(table, template, number):
    values = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
    return [float(value) for value in values[0].split(",")] if values else None


def bracket(axis, point):
    """Neighbouring indices and weight, extrapolating past either end as timers do."""
    if len(axis) == 1:
        return 0, 0, 0.0
    low = max(0, min(len(axis) - 2, bisect.bisect_right(axis, point) - 1))
    return low, low + 1, (point - axis[low]) / (axis[low + 1] - axis[low])


def table_value(table, templates, point):
    """A table of one or two variables at the point, a dict of variable names."""
    template = templates[table.name()]
    rows = [[float(value) for value in row.split(",")] for row in table.attributes["values"]]
    first = template.attributes.get("variable_1")
    second = template.attributes.get("variable_2")
    low, high, weight = bracket(table_axis(table, template, 1), point[first])
    if second is None:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return values[low] + (values[high] - values[low]) * weight
    left, right, share = bracket(table_axis(table, template, 2), point[second])
    near = rows[low][left] + (rows[low][right] - rows[low][left]) * share
    far = rows[high][left] + (rows[high][right] - rows[high][left]) * share
    return near + (far - near) * weight


def constraint_arc(pin, templates, corner):
    """Largest setup (SS) or hold (FF) of an input with an ideal clock and data edge, as the views are
    timed, and its clock."""
    values = []
    for timing in pin.each("timing"):
        if timing.attributes.get("timing_type") in CHECK_ROLES[corner]:
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint"):
                    values.append((table_value(table, templates, {"related_pin_transition": 0.0,
                                                                  "constrained_pin_transition": 0.0}),
                                   timing.attributes.get("related_pin", "-")))
    return max(values) if values else (None, "-")


def output_arc(pin, templates, corner, load):
    """Latest (SS) or earliest (FF) clock-to-output at an ideal clock edge and the given net load."""
    values = []
    for timing in pin.each("timing"):
        early = "sdf_cond" in timing.attributes
        if timing.attributes.get("timing_type") != "rising_edge" or early != (corner == "fast"):
            continue
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall"):
                values.append(table_value(table, templates, {"input_net_transition": 0.0,
                                                             "total_output_net_capacitance": load}))
    if not values:
        return None
    return max(values) if corner == "slow" else min(values)


def timer_arc(words, corner):
    """The view's quantity from one timer path record, in ps: setup, hold or clock-to-output.

    An input's setup is its data delay to the register less the capture clock's latency, plus the
    register's setup, and its hold is the latency plus the hold less the data delay."""
    if words[1] == "none":
        return None
    start, arrival, _, clock_delay, margin = (float(value) * 1e12 for value in words[4:9])
    if words[0] == "output":
        return arrival
    if corner == "slow":
        return arrival - start - clock_delay + margin
    return clock_delay + margin - (arrival - start)


def port_group(level, port, direction):
    base = re.sub(r"\[\d+\]$", "", port)
    for group, group_direction, prefixes in PORT_GROUPS[level]:
        if group_direction == direction and base.startswith(prefixes):
            return group
    return None


def constraint_derate(path, bound):
    """The OCV derate of every cell and net that the level's constraints set."""
    option = "-late" if bound == "max" else "-early"
    with open(path) as handle:
        found = re.findall(r"^set_timing_derate %s ([\d.]+)\s*$" % option, handle.read(), re.M)
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} lines of set_timing_derate {option} for every cell and net")
    return float(found[0])


def library_setting(path, name):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*%s\s*:\s*([-\d.]+)" % name, line)
            if match:
                return float(match.group(1))
    return None


# SPEF

def spef_nets(path):
    design = None
    names = {}
    nets = set()
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                nets.add(unescape(names.get(words[1], words[1])))
                in_map = False
            elif in_map and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
                elif words and not words[0][1:].isdigit():
                    in_map = False
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*DESIGN ") and design is None:
                design = line.split()[1].strip('"')
    return design, nets


def plain(name):
    return unescape(name).strip()


# The check

class HandoffCheck:
    def __init__(self, arguments):
        self.arguments = arguments
        self.results = Results()
        self.config = read_config(arguments.config)
        frozen = self.config.get("TOP_FROZEN_OUTLINE", "").split()
        self.top_outline = (float(frozen[0]), float(frozen[1])) if len(frozen) >= 2 else None
        self.outlines = {"ofb_bank": BANK_OUTLINE, "ofb_top": self.top_outline}
        self.libraries = {"slow": arguments.slow_libs.split(), "fast": arguments.fast_libs.split()}
        self.constraints = {"ofb_bank": arguments.bank_constraints, "ofb_top": arguments.top_constraints}
        self.sessions = {}
        self.macros = {}
        self.liberty_ports = {}
        self.liberty_cells = {}

    def view(self, level, kind):
        return os.path.join(self.arguments.handoff, level, view_files(level)[kind])

    def corner_libraries(self, level, corner):
        libraries = list(self.libraries[corner])
        if level == "ofb_top":
            libraries.append(self.view("ofb_bank", corner))
        return libraries

    def start_sessions(self, pool):
        sta = self.arguments.sta.split()
        openroad = self.arguments.openroad.split()
        work = self.arguments.work
        plan = [self.arc_session(level, corner, sta, work) for level in reversed(LEVELS) for corner in CORNERS]
        plan += [Session("lef", openroad, work, {
            "CHECK_KIND": "lef", "CHECK_TECH_LEF": self.arguments.tech_lef,
            "CHECK_LEFS": " ".join(self.view(level, "lef") for level in LEVELS),
            "CHECK_MASTERS": " ".join(LEVELS)})]
        for level in LEVELS:
            for corner in CORNERS:
                plan.append(Session(f"liberty {level} {corner}", sta, work, {
                    "CHECK_KIND": "liberty", "CHECK_DESIGN": level, "CHECK_LIBERTY": self.view(level, corner)}))
            plan.append(Session(f"netlist {level}", sta, work, {
                "CHECK_KIND": "netlist", "CHECK_DESIGN": level, "CHECK_NETLIST": self.view(level, "netlist"),
                "CHECK_LIBS": " ".join(self.corner_libraries(level, "slow")), "CHECK_SPEF": self.view(level, "spef")}))
            for mode in MODES:
                for corner in CORNERS:
                    plan.append(Session(f"sdc {level} {mode} {corner}", sta, work, {
                        "CHECK_KIND": "sdc", "CHECK_DESIGN": level, "CHECK_NETLIST": self.view(level, "netlist"),
                        "CHECK_LIBS": " ".join(self.corner_libraries(level, corner)),
                        "CHECK_SDC": self.view(level, mode)}))
        print(f"handoff: starting {len(plan)} read-back sessions, {self.arguments.jobs} at a time")
        sys.stdout.flush()
        for session in plan:
            self.sessions[session.name] = pool.submit(session.run)

    def session(self, name):
        return self.sessions[name].result()

    def guarded(self, name, method, *arguments):
        """Run one item; a crash or a missing file fails it, never passes it."""
        try:
            method(name, *arguments)
        except Exception as error:  # noqa: BLE001
            self.results.item(name, [f"{type(error).__name__}: {error}"], "the check could not run")

    def run(self):
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.arguments.jobs) as pool:
            for level in LEVELS:
                self.guarded(f"files {level}", self.check_files, level)
            missing = [name for name in self.results.failed if name.startswith("files")]
            if missing:
                print("handoff: views are missing, so no view is read")
            else:
                self.start_sessions(pool)
                for level in LEVELS:
                    self.guarded(f"gds {level}", self.check_gds, level)
                for level in LEVELS:
                    self.guarded(f"lef {level}", self.check_lef, level)
                    self.guarded(f"pin layers {level}", self.check_pin_layers, level)
                for level in LEVELS:
                    for corner in CORNERS:
                        self.guarded(f"liberty {level} {corner}", self.check_liberty, level, corner)
                    self.guarded(f"liberty {level} corners", self.check_corners, level)
                for level in LEVELS:
                    for corner in CORNERS:
                        self.guarded(f"arcs {level} {corner}", self.check_arcs, level, corner)
                for level in LEVELS:
                    self.guarded(f"netlist {level}", self.check_netlist, level)
                    self.guarded(f"spef {level}", self.check_spef, level)
                for level in LEVELS:
                    for mode in MODES:
                        self.guarded(f"sdc {level} {mode}", self.check_sdc, level, mode)
        passed, failed = len(self.results.passed), len(self.results.failed)
        print(f"handoff: {passed} passed, {failed} failed")
        if failed:
            print("handoff: FAIL " + ", ".join(self.results.failed))
        else:
            print("handoff: PASS every view of both levels")
        return 1 if failed else 0

    # Files

    def check_files(self, name, level):
        print(f"checking the views of {level} in {os.path.join(self.arguments.handoff, level)}")
        problems = []
        sizes = []
        for kind, file_name in view_files(level).items():
            path = self.view(level, kind)
            if not os.path.isfile(path):
                problems.append(f"{file_name} is missing")
            elif os.path.getsize(path) == 0:
                problems.append(f"{file_name} is empty")
            else:
                sizes.append(os.path.getsize(path))
        self.results.item(name, problems, f"{len(sizes)} of {len(view_files(level))} views, "
                          f"{sum(sizes) / 1e6:.1f} MB")

    # GDS

    def check_gds(self, name, level):
        import klayout.db as db

        print(f"reading {self.view(level, 'gds')}")
        problems = []
        names = self.check_cell_names(self.view(level, "gds"), problems)
        if problems:
            self.results.item(name, problems, names)
            return
        layout = db.Layout()
        layout.read(self.view(level, "gds"))
        tops = sorted(cell.name for cell in layout.top_cells())
        if tops != [level]:
            problems.append(f"top cells {tops}, expected [{level}]")
        top = layout.cell(level)
        if top is None:
            self.results.item(name, problems or [f"no cell {level}"], "top cell missing")
            return
        box = top.dbbox()
        width, height = self.outlines[level]
        size = (box.width(), box.height())
        if abs(size[0] - width) > OUTLINE_TOLERANCE or abs(size[1] - height) > OUTLINE_TOLERANCE:
            problems.append(f"bounding box {size[0]:.3f} x {size[1]:.3f} um, outline {width:.3f} x {height:.3f}")
        own = sum(top.shapes(index).size() for index in layout.layer_indexes())
        summary = f"top cell {level}, {size[0]:.3f} x {size[1]:.3f} um, {own} shapes of its own"
        if own == 0:
            problems.append(f"{level} has no shapes of its own")
        summary += ", " + names
        summary += ", " + self.check_kit_cells(layout, problems)
        if level == "ofb_top":
            summary += ", " + self.check_bank_cell(layout, top, problems)
        self.results.item(name, problems, summary)

    def check_cell_names(self, path, problems):
        """Count the structures of the stream by name, since a reader merges a name that comes twice."""
        counts = defaultdict(int)
        with open(path, "rb") as stream:
            data = stream.read()
        position = 0
        while position + 4 <= len(data):
            length = int.from_bytes(data[position:position + 2], "big")
            if length < 4:
                problems.append(f"stream record of length {length} at byte {position}")
                break
            if data[position + 2] == GDS_STRNAME:
                counts[data[position + 4:position + length].rstrip(b"\0").decode()] += 1
            elif data[position + 2] == GDS_ENDLIB:
                break
            position += length
        twice = sorted(cell for cell, count in counts.items() if count > 1)
        if not counts:
            problems.append("no structure found in the stream")
        if twice:
            problems.append(f"{len(twice)} cell names defined more than once: {' '.join(twice[:5])}")
        if twice:
            return f"{len(counts)} cell names, {len(twice)} of them defined more than once"
        return f"{len(counts)} cells, each defined once"

    def check_kit_cells(self, layout, problems):
        """Compare each kit cell's shape count, layer by layer, with the kit's own cell."""
        kit = self.kit_layout()
        checked = 0
        for cell in layout.each_cell():
            original = kit.cell(cell.name)
            if original is None:
                continue
            checked += 1
            for index in set(layout.layer_indexes()) | set(kit.layer_indexes()):
                    ours = defaultdict(int)
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                ours[(info.layer, info.datatype)] += cell.shapes(index).size()
            theirs = defaultdict(int)
            for index in kit.layer_indexes():
                info = kit.get_info(index)
                theirs[(info.layer, info.datatype)] += original.shapes(index).size()
            keys = {key for key in set(ours) | set(theirs) if ours[key] or theirs[key]}
            wrong = [key for key in sorted(keys) if ours[key] != theirs[key]]
            if wrong:
                key = wrong[0]
                problems.append(f"kit cell {cell.name} holds {ours[key]} shapes on {key[0]}/{key[1]}, "
                                f"the kit's {theirs[key]}")
        if checked == 0:
            problems.append("no kit cell found in the GDS")
        return f"{checked} kit cells with the kit's shape counts"

    def kit_layout(self):
        import klayout.db as db

        if getattr(self, "kit", None) is None:
            if not self.arguments.kit_gds:
                raise FileNotFoundError("no kit GDS given (--kit-gds)")
            self.kit = db.Layout()
            for path in self.arguments.kit_gds:
                self.kit.read(path)
        return self.kit

    def check_bank_cell(self, layout, top, problems):
        """Compare the bank cell inside the top's GDS with the bank's own GDS."""
        import klayout.db as db

        bank = layout.cell("ofb_bank")
        if bank is None:
            problems.append("no cell ofb_bank in the top's GDS")
            return "bank cell missing"
        copies = sum(1 for instance in top.each_inst() if instance.cell.name == "ofb_bank")
        if copies != BANK_COPIES:
            problems.append(f"{copies} placements of ofb_bank in ofb_top, expected {BANK_COPIES}")
        print(f"reading {self.view('ofb_bank', 'gds')} to compare the bank cell")
        reference = db.Layout()
        reference.read(self.view("ofb_bank", "gds"))
        original = reference.cell("ofb_bank")
        if original is None:
            problems.append("the bank's GDS has no cell ofb_bank")
            return "bank GDS unreadable"
        if layout.dbu != reference.dbu:
            problems.append(f"database units differ: {layout.dbu} and {reference.dbu}")

        def regions(source, cell):
            found = {}
            for index in source.layer_indexes():
                region = db.Region(cell.shapes(index))
                if not region.is_empty():
                    info = source.get_info(index)
                    found[(info.layer, info.datatype)] = region.merged()
            return found

        def differences(first, second, label):
            wrong = []
            for key in sorted(set(first) | set(second)):
                empty = db.Region()
                if not (first.get(key, empty) ^ second.get(key, empty)).is_empty():
                    wrong.append(f"{label} differs on layer {key[0]}/{key[1]}")
            return wrong

        def flat(source, cell):
            found = {}
            for index in source.layer_indexes():
                region = db.Region(cell.begin_shapes_rec(index))
                if not region.is_empty():
                    info = source.get_info(index)
                    found[(info.layer, info.datatype)] = region
            return found

        # Compare the own geometry, then the whole cell flattened, since the top's merge renames the vias
        mismatched = differences(regions(layout, bank), regions(reference, original), "ofb_bank's own geometry")
        mismatched.extend(differences(flat(layout, bank), flat(reference, original), "ofb_bank flattened"))
        children = {layout.cell(index).name for index in bank.called_cells()}
        expected = {reference.cell(index).name for index in original.called_cells()}
        if len(children) != len(expected):
            mismatched.append(f"{len(children)} child cells, the bank's GDS has {len(expected)}")
        problems.extend(mismatched)
        shapes = sum(bank.shapes(index).size() for index in layout.layer_indexes())
        return (f"ofb_bank placed {copies} times with {shapes} shapes of its own and {len(children)} child cells, "
                f"geometry equal to the bank's GDS, flattened" if not mismatched else "bank cell differs from the bank's GDS")

    # LEF

    def check_lef(self, name, level):
        print(f"reading {self.view(level, 'lef')}")
        macros = read_lef_macros(self.view(level, "lef"))
        problems = []
        macro = macros.get(level)
        if macro is None or macro.size is None:
            self.results.item(name, [f"no macro {level} with a size"], "macro missing")
            return
        if set(macros) != {level}:
            problems.append(f"macros {sorted(macros)}, expected only {level}")
        self.macros[level] = macro
        width, height = self.outlines[level]
        if abs(macro.size[0] - width) > OUTLINE_TOLERANCE or abs(macro.size[1] - height) > OUTLINE_TOLERANCE:
            problems.append(f"size {macro.size[0]:.3f} x {macro.size[1]:.3f} um, outline {width:.3f} x {height:.3f}")
        if macro.macro_class != "BLOCK":
            problems.append(f"class {macro.macro_class}, expected BLOCK")
        signals = {pin_name: pin for pin_name, pin in macro.pins.items() if pin.use not in POWER_USES}
        power = sorted(pin_name for pin_name, pin in macro.pins.items() if pin.use in POWER_USES)
        if not power:
            problems.append("no supply pins")
        box = (0.0, 0.0) + macro.size
        outside = sorted(pin_name for pin_name, pin in macro.pins.items()
                         if any(not covers(box, rect) for _, rect in pin.shapes))
        if outside:
            problems.append(f"{len(outside)} pins reach outside the macro: {' '.join(outside[:5])}")
        shapeless = sorted(pin_name for pin_name, pin in signals.items() if not pin.shapes)
        if shapeless:
            problems.append(f"{len(shapeless)} pins without shapes: {' '.join(shapeless[:5])}")

        # The database's reading of the same file
        session = self.session("lef")
        problems.extend(session.problems())
        read = {words[0]: words[1:] for words in session.of("master")}
        if level not in read:
            problems.append(f"the database found no master {level}")
        else:
            read_width, read_height, read_pins = float(read[level][0]), float(read[level][1]), int(read[level][2])
            if abs(read_width - macro.size[0]) > OUTLINE_TOLERANCE or abs(read_height - macro.size[1]) > OUTLINE_TOLERANCE:
                problems.append(f"the database reads {read_width} x {read_height} um")
            if read_pins != len(macro.pins):
                problems.append(f"the database reads {read_pins} pins, the file has {len(macro.pins)}")

        if level == "ofb_bank":
            off = sorted(pin_name for pin_name, pin in signals.items()
                         if pin.shapes and any(rect[3] < macro.size[1] - 0.01 for _, rect in pin.shapes))
            if off:
                problems.append(f"{len(off)} pins off the north edge: {' '.join(off[:5])}")
            summary = f"{macro.size[0]:.3f} x {macro.size[1]:.3f} um, {len(signals)} signal pins"
            if not off and not outside:
                summary += " on the north edge"
        else:
            summary = self.check_top_pins(macro, signals, problems)
        summary += f", supply pins {' '.join(power)}"
        if not session.problems() and level in read:
            summary += ", read back by the database"
        self.results.item(name, problems, summary)

    def check_pin_layers(self, name, level):
        print(f"checking the pin layers of {view_files(level)['lef']}")
        macros = read_lef_macros(self.view(level, "lef"))
        if level not in macros:
            self.results.item(name, [f"no macro {level}"], "macro missing")
            return
        problems = []
        counts = defaultdict(int)
        for pin_name, pin in sorted(macros[level].pins.items()):
            rule = next((rule for rule in PIN_LAYERS[level] if pin_name.startswith(rule[0])), None)
            if rule is None:
                problems.append(f"{pin_name}: under no layer rule")
                continue
            layers = sorted({layer for layer, _ in pin.shapes})
            if not layers:
                problems.append(f"{pin_name}: no shapes")
                continue
            wrong = [layer for layer in layers if layer not in rule[1]]
            if wrong:
                problems.append(f"{pin_name}: on {' '.join(wrong)}, the rule allows {' '.join(rule[1])}")
            counts[rule] += 1
        for rule in PIN_LAYERS[level]:
            prefixes = (rule[0],) if isinstance(rule[0], str) else rule[0]
            label = " ".join(f"{prefix}*" for prefix in prefixes) if rule[0] else "every pin"
            plural = "s" if counts[rule] != 1 else ""
            print(f"  {level} {label}: {counts[rule]} pin{plural} on {' '.join(rule[1])}")
            if not counts[rule]:
                problems.append(f"no pin under the rule for {label}")
        rules = len(PIN_LAYERS[level])
        self.results.item(name, problems, f"{sum(counts.values())} pins under {rules} layer "
                          f"rule{'s' if rules > 1 else ''}" + ("" if problems else ", every pin on its layers"))

    def check_top_pins(self, macro, signals, problems):
        width, height = macro.size
        notch = (2 * width / 3, height / 2, width, height)
        print("checking the notch")
        inside = sorted(pin_name for pin_name, pin in signals.items()
                        for _, rect in pin.shapes
                        if min(rect[2], notch[2]) - max(rect[0], notch[0]) > 0.01
                        and min(rect[3], notch[3]) - max(rect[1], notch[1]) > 0.01)
        if inside:
            problems.append(f"pins inside the notch: {' '.join(sorted(set(inside))[:5])}")
        layers = routing_layers(self.arguments.tech_lef)
        open_layers = [layer for layer in layers
                       if not any(covers(rect, notch) for rect in macro.obstructions.get(layer, []))]
        if open_layers:
            problems.append(f"notch not obstructed on {' '.join(open_layers)}")
        print(f"  notch from x {notch[0]:.3f}, y {notch[1]:.3f}: {len(set(inside))} pins inside, "
              f"obstructed on {len(layers) - len(open_layers)} of {len(layers)} routing layers")

        # The floorplan check's pin edge rules, on the abstract's pins
        checker = Checker(LefFace(macro), self.config)
        checker.notch = notch
        checker.bank_boxes = {}
        checker.pins()
        if checker.failures:
            problems.append(f"{checker.failures} pin edge rules failed")
        unruled = sorted(pin_name for pin_name in signals if not pin_name.startswith(TOP_PIN_GROUPS))
        if unruled:
            problems.append(f"{len(unruled)} pins under no edge rule: {' '.join(unruled[:5])}")
        if inside or open_layers or checker.failures or unruled:
            return f"{width:.3f} x {height:.3f} um, {len(signals)} signal pins"
        return (f"{width:.3f} x {height:.3f} um L with the notch obstructed, {len(signals)} signal pins "
                f"on their edges")

    # Liberty

    def check_liberty(self, name, level, corner):
        session = self.session(f"liberty {level} {corner}")
        problems = session.problems()
        cells = session.of("cells")
        if cells != [["1"]]:
            problems.append(f"{cells[0][0] if cells else 'no'} cells named {level}, expected 1")
        ports = {words[0]: (words[1], words[2] == "1") for words in session.of("port")}
        self.liberty_ports[(level, corner)] = ports
        clocks = {port for port, (direction, clock) in ports.items() if clock and direction == "input"}
        checks = defaultdict(set)
        launches = defaultdict(set)
        for source, target, role in session.of("arc"):
            if source in clocks and role in ("setup", "hold", "recovery", "removal"):
                checks[target].add(role)
            elif source in clocks and role == "Reg_Clk_to_Q":
                launches[target].add(source)
        asynchronous = self.asynchronous_inputs(level)
        netlist = self.session(f"netlist {level}")
        unused = {words[0] for words in netlist.of("port") if words[1:] == ["input", "0"]}
        if not netlist.of("port"):
            problems.append("the netlist's ports could not be read, so no input counts as unused")
        inputs = [port for port, (direction, _) in ports.items() if direction == "input"]
        outputs = [port for port, (direction, _) in ports.items() if direction == "output"]
        others = [port for port, (direction, _) in ports.items() if direction not in ("input", "output")]
        unchecked = []
        for port in inputs:
            roles = checks[port]
            if port in clocks or port in unused and not roles:
                continue
            if {"setup", "hold"} <= roles or {"recovery", "removal"} <= roles:
                continue
            if port in asynchronous and roles & {"setup", "recovery"}:
                continue
            unchecked.append(f"{port} ({' '.join(sorted(roles)) or 'no check'})")
        if unchecked:
            problems.append(f"{len(unchecked)} inputs without setup and hold: {', '.join(unchecked[:5])}")
        unlaunched = sorted(port for port in outputs if not launches[port])
        if unlaunched:
            problems.append(f"{len(unlaunched)} outputs without a clock-to-output arc: {' '.join(unlaunched[:5])}")
        if others:
            problems.append(f"ports of other directions: {' '.join(others[:5])}")
        if not inputs or not outputs or not clocks:
            problems.append(f"{len(inputs)} inputs, {len(outputs)} outputs, {len(clocks)} clocks read")

        # The view's operating point against the kit's library of the same corner
        reference = self.libraries[corner][0]
        for setting in ("nom_voltage", "nom_temperature"):
            mine = library_setting(self.view(level, corner), setting)
            kit = library_setting(reference, setting)
            if mine is None or kit is None or abs(mine - kit) > 1e-6:
                problems.append(f"{setting} {mine}, the kit's {corner} library has {kit}")
        self.results.item(name, problems,
                          f"{len(inputs)} inputs ({len(clocks)} clocks: {' '.join(sorted(clocks))}; "
                          f"{len(asynchronous & set(inputs))} asynchronous, {len(unused & set(inputs))} unconnected "
                          f"in the netlist), {len(outputs)} outputs" + ("" if problems else ", every connected port timed"))

    def asynchronous_inputs(self, level):
        """Inputs whose hold check the level's own constraints drop."""
        with open(self.view(level, "func")) as handle:
            text = handle.read().replace("\\\n", " ")
        found = set()
        for line in text.splitlines():
            if line.startswith("set_false_path") and "-hold" in line and "-from" in line and "-to" not in line:
                found.update(re.findall(r"get_ports \{([^}]*)\}", line))
        return found

    def check_corners(self, name, level):
        print(f"comparing the clock-to-output delays of {level} at both corners")
        delays = {corner: clock_to_output(self.liberty_cell(level, corner)) for corner in CORNERS}
        problems = []
        outputs = sorted(set(delays["slow"]) | set(delays["fast"]))
        if not outputs:
            problems.append("no clock-to-output delay found")
        slower = [port for port in outputs
                  if port not in delays["slow"] or port not in delays["fast"] or delays["fast"][port] >= delays["slow"][port]]
        if slower:
            port = slower[0]
            problems.append(f"{len(slower)} outputs not faster at the fast corner, first {port}: "
                            f"{delays['fast'].get(port)} against {delays['slow'].get(port)}")
        worst = {corner: max(delays[corner].values(), default=0.0) for corner in CORNERS}
        self.results.item(name, problems, f"{len(outputs)} outputs faster at FF than at SS, largest "
                          f"clock-to-output at the least slew and load {worst['slow']:.1f} and {worst['fast']:.1f}")

    def liberty_cell(self, level, corner):
        return self.liberty_library(level, corner)[1]

    def liberty_library(self, level, corner):
        """The view's cell and its table templates, read once."""
        if (level, corner) not in self.liberty_cells:
            root = read_liberty(self.view(level, corner))
            libraries = list(root.each("library"))
            cells = [cell for library in libraries for cell in library.each("cell") if cell.name() == level]
            if len(cells) != 1:
                raise ValueError(f"{view_files(level)[corner]}: {len(cells)} cells named {level}")
            templates = {group.name(): group for library in libraries for group in library.each("lu_table_template")}
            self.liberty_cells[(level, corner)] = (templates, cells[0])
        return self.liberty_cells[(level, corner)]

    # Arcs against the timer

    def view_arcs(self, level, corner):
        """Each port's worst arc in the view, by port group; outputs wait for the timer's load."""
        templates, cell = self.liberty_library(level, corner)
        inputs = defaultdict(dict)
        outputs = defaultdict(dict)
        for pin in liberty_pins(cell):
            direction = pin.attributes.get("direction")
            if pin.attributes.get("clock") == "true" or direction not in ("input", "output"):
                continue
            group = port_group(level, pin.name(), direction)
            if direction == "input":
                inputs[group][pin.name()] = constraint_arc(pin, templates, corner)
            else:
                outputs[group][pin.name()] = pin
        return templates, inputs, outputs

    def arc_session(self, level, corner, sta, work):
        # A view that cannot be read gets a session without groups, and its item fails on reading it
        try:
            _, inputs, _ = self.view_arcs(level, corner)
        except (OSError, ValueError, IndexError) as error:
            print(f"  {view_files(level)[corner]} could not be read: {error}")
            inputs = {}

        # Split each input group by the clock of its arcs, and rank its ports by the view
        groups = []
        ranked = []
        for group, ports in inputs.items():
            if group is None:
                continue
            for clock in sorted({clock for _, clock in ports.values()}):
                members = sorted(port for port, (_, port_clock) in ports.items() if port_clock == clock)
                key = f"{group.replace(' ', '_')}@{clock}"
                groups.append(" ".join([key] + members))
                if clock != "-":
                    mode = "all" if EVERY_INPUT[level] else "first"
                    ranked.append(" ".join([key, mode] + sorted(members, key=lambda port: -ports[port][0])))
        return Session(f"arcs {level} {corner}", sta, work, {
            "CHECK_KIND": "arcs", "CHECK_DESIGN": level, "CHECK_NETLIST": self.view(level, "netlist"),
            "CHECK_SPEF": self.view(level, "spef"), "CHECK_LIBS": " ".join(self.corner_libraries(level, corner)),
            "CHECK_CONSTRAINTS": self.constraints[level], "CHECK_BOUND": BOUNDS[corner],
            "CHECK_GROUPS": "\n".join(groups), "CHECK_PORTS": "\n".join(ranked)})

    def check_arcs(self, name, level, corner):
        session = self.session(f"arcs {level} {corner}")
        problems = session.problems()
        templates, inputs, outputs = self.view_arcs(level, corner)
        derate = constraint_derate(self.constraints[level], BOUNDS[corner])
        print(f"comparing the arcs of {view_files(level)[corner]} with the timer on the routed layout")
        loose = sorted(inputs.get(None, {})) + sorted(outputs.get(None, {}))
        if loose:
            problems.append(f"{len(loose)} ports in no port group: {' '.join(loose[:5])}")

        # Timer records: the worst of each input group, the view's worst inputs and every output
        worst_ends = defaultdict(list)
        for words in session.of("worst"):
            value = timer_arc(words[1:], corner)
            group, clock = words[0].split("@")
            if value is not None and clock == "-":
                problems.append(f"{words[-1]}: the timer finds a checked path from it, and the view has no arc")
            elif value is not None:
                worst_ends[group.replace("_", " ")].append((value, words[-1]))
        timed = defaultdict(list)
        for words in session.of("path"):
            value = timer_arc(words[1:], corner)
            if value is not None:
                timed[words[0]].append(value)
        unbudgeted = {words[0] for words in session.of("unbudgeted")}
        untimed = {words[0] for words in session.of("path") if words[2:] == ["none"]}
        loads = {words[0]: float(words[1]) * 1e15 for words in session.of("load")}
        if not session.of("path"):
            problems.append("the timer gave no port paths")

        # One line for each group
        # The clock-to-output arcs leave the OCV derate to the level that reads the view, so they
        # are scaled by the constraints' derate before they are compared.
        largest = (0.0, "")
        for group, direction, _ in PORT_GROUPS[level]:
            kind = ARC_KINDS[(direction, corner)]
            label = f"  {level} {CORNER_NAMES[corner]} {group}"
            note = ""
            if direction == "input":
                arcs = {port: value for port, (value, _) in inputs.get(group, {}).items() if value is not None}
                skipped = sorted(port for port in arcs if port in unbudgeted)
                if skipped:
                    note = f", {' '.join(skipped)} not compared (no input delay in the constraints)"
                for port in sorted(port for port in arcs if port in untimed):
                    problems.append(f"{port}: a {kind} arc in the view, and the timer finds no checked path from it")
                view = {port: value for port, value in arcs.items() if port in timed}
                ends = worst_ends.get(group, [])
                if not arcs and not ends:
                    print(f"{label}: no {kind} arc in the view and no {kind} path in the timer")
                    continue
                if not view or not ends:
                    print(f"{label}: {len(view)} ports with a {kind} arc, {len(ends)} timer paths")
                    problems.append(f"{group}: {len(view)} compared ports with a {kind} arc in the view, "
                                    f"{len(ends)} paths from the group in the timer")
                    continue
                view_port = max(view, key=view.get)
                timer_value, timer_port = max(ends)
                view_value = view[view_port]
                pairs = [(view_port, view_value, max(timed[view_port])),
                         (timer_port, arcs.get(timer_port), timer_value)]
                if EVERY_INPUT[level]:
                    pairs = [(port, value, max(timed[port])) for port, value in view.items()]
                    note = f", each against its own path{note}"
                else:
                    note = f", the worst on either side{note}"
                count = len(arcs) - len(skipped)
            else:
                pins = outputs.get(group, {})
                entries = []
                for port, pin in pins.items():
                    load = float(pin.attributes.get("capacitance", 0)) + loads.get(port, 0.0)
                    value = output_arc(pin, templates, corner, load)
                    if port not in loads:
                        problems.append(f"{port}: the timer gave no load")
                    elif value is not None and timed.get(port):
                        pick = max if corner == "slow" else min
                        entries.append((port, value * derate, pick(timed[port])))
                    elif value is not None or timed.get(port):
                        problems.append(f"{port}: only {'the view' if value is not None else 'the timer'} times it")
                if not entries:
                    print(f"{label}: no output timed by both")
                    problems.append(f"{group}: no output timed by both the view and the timer")
                    continue
                pick = max if corner == "slow" else min
                view_port, view_value, _ = pick(entries, key=lambda entry: entry[1])
                timer_port, _, timer_value = pick(entries, key=lambda entry: entry[2])
                pairs = entries
                count = len(entries)

            # Worst against worst, and each port against its own path
            missing = [port for port, view_arc, timer in pairs if view_arc is None or timer is None]
            if missing:
                problems.append(f"{group}: {' '.join(sorted(set(missing)))} timed on one side only")
                pairs = [pair for pair in pairs if pair[0] not in missing]
            apart_port, apart_view, apart_timer = max(pairs, key=lambda pair: abs(pair[1] - pair[2]),
                                                      default=(view_port, view_value, timer_value))
            apart = apart_view - apart_timer
            over = abs(view_value - timer_value) > ARC_TOLERANCE or abs(apart) > ARC_TOLERANCE
            print(f"{label}: {kind}, {count} port{'s' if count > 1 else ''}, view {view_value:.2f} ps ({view_port}), "
                  f"timer {timer_value:.2f} ps ({timer_port}), difference {view_value - timer_value:+.2f} ps, "
                  f"at one port {apart:+.2f} ps ({apart_port}){note}" + (", OVER" if over else ""))
            if over:
                problems.append(f"{group}: {kind} {view_value:.2f} ps in the view, {timer_value:.2f} ps by the "
                                f"timer, {apart:+.2f} ps at {apart_port}")
            for difference, port in ((view_value - timer_value, f"{view_port}, {timer_port}"), (apart, apart_port)):
                if abs(difference) >= abs(largest[0]):
                    largest = (difference, f"{group}, {port}")
        self.results.item(name, problems, f"{len(PORT_GROUPS[level])} port groups, largest difference "
                          f"{largest[0]:+.2f} ps ({largest[1]}), tolerance {ARC_TOLERANCE} ps")

    # Netlist

    def check_netlist(self, name, level):
        session = self.session(f"netlist {level}")
        problems = [problem for problem in session.problems() if " spef " not in problem]
        ports = {words[0]: words[1] for words in session.of("port")}
        if not ports:
            problems.append("no ports read")
        lef_ports = {}
        if level in self.macros:
            lef_ports = {pin_name: pin.direction.lower() for pin_name, pin in self.macros[level].pins.items()
                         if pin.use not in POWER_USES}
        else:
            problems.append("the LEF could not be read, so its pins are not compared")
        comparisons = [("LEF", lef_ports)]
        for corner in CORNERS:
            liberty = self.liberty_ports.get((level, corner))
            if liberty is None:
                problems.append(f"the {corner} Liberty could not be read, so its ports are not compared")
                continue
            comparisons.append((f"{corner} Liberty", {port: direction for port, (direction, _) in liberty.items()}))
        for label, other in comparisons:
            if not other:
                continue
            extra = sorted(set(other) - set(ports))
            missing = sorted(set(ports) - set(other))
            turned = sorted(port for port in set(ports) & set(other) if ports[port] != other[port])
            if extra or missing or turned:
                problems.append(f"{label}: {len(missing)} ports missing ({' '.join(missing[:3])}), {len(extra)} extra "
                                f"({' '.join(extra[:3])}), {len(turned)} of other direction ({' '.join(turned[:3])})")
        self.results.item(name, problems, f"linked with {len(ports)} ports"
                          + ("" if problems else ", the same as the LEF and both Liberty views"))

    # SPEF

    def check_spef(self, name, level):
        print(f"reading {self.view(level, 'netlist')} and {self.view(level, 'spef')}")
        lefs = Lefs(self.arguments.lef + [self.view("ofb_bank", "lef")])
        directions = defaultdict(dict)
        for master, pins in lefs.directions.items():
            for pin_name, direction in pins.items():
                directions[master][re.sub(r"\[\d+\]$", "", pin_name)] = direction
        modules = read_verilog([self.view(level, "netlist")])
        flat = Flat(modules, level)
        drivers = defaultdict(int)
        loads = defaultdict(int)
        members = defaultdict(set)
        unknown = set()

        def connect(bit, direction):
            if bit.startswith("1'b"):
                return
            root = flat.net(bit)
            members[root].add(plain(bit))
            if direction == "OUTPUT":
                drivers[root] += 1
            elif direction == "INPUT":
                loads[root] += 1
            else:
                drivers[root] += 1
                loads[root] += 1

        for port in flat.top.ports:
            direction = flat.top.directions.get(port, "")
            for bit in flat.top.port_bits(port):
                connect(bit, {"input": "OUTPUT", "output": "INPUT"}.get(direction, "INOUT"))
        for _, cell, pins in flat.cells:
            for pin_name, bits in pins.items():
                direction = directions.get(cell, {}).get(pin_name)
                if direction is None:
                    unknown.add(f"{cell}/{pin_name}")
                    continue
                for bit in bits:
                    connect(bit, direction)
        for root in list(members):
            members[root].add(plain(root))
        wired = [root for root in members if drivers[root] and loads[root]]
        design, nets = spef_nets(self.view(level, "spef"))
        absent = sorted(sorted(members[root])[0] for root in wired if not members[root] & nets)
        problems = []
        if design != level:
            problems.append(f"SPEF design {design}, expected {level}")
        if unknown:
            problems.append(f"{len(unknown)} cell pins of unknown direction: {' '.join(sorted(unknown)[:5])}")
        if absent:
            problems.append(f"{len(absent)} nets with a driver and a load are not in the SPEF: {' '.join(absent[:5])}")
        if not wired:
            problems.append("no net with a driver and a load found in the netlist")

        # The timer's reading of the same file
        session = self.session(f"netlist {level}")
        problems.extend(problem for problem in session.problems() if " netlist " not in problem)
        loaded = session.of("unannotated")
        if loaded:
            problems.append(f"the timer finds {len(loaded)} loaded drivers without parasitics: "
                            f"{' '.join(words[0] for words in loaded[:5])}")
        partial = session.of("partially_unannotated")
        if partial != [["0"]]:
            problems.append(f"the timer finds {partial[0][0] if partial else 'an unknown number of'} partly "
                            "annotated drivers")
        listed = session.of("unannotated_listed")
        self.results.item(name, problems,
                          f"{len(wired) - len(absent)} of {len(wired)} nets with a driver and a load in the SPEF "
                          f"({len(nets)} nets in the file); the timer lists "
                          f"{listed[0][0] if listed else 'an unknown number of'} drivers without parasitics, "
                          f"{len(loaded)} of them loaded")

    # SDC

    def check_sdc(self, name, level, mode):
        path = self.view(level, mode)
        with open(path) as handle:
            text = handle.read()
        commands = text.replace("\\\n", " ").splitlines()
        problems = []
        for word in ("source", "at_mean_arrival", "mean_clock_arrival"):
            if any(re.search(r"(^|[\s\[;])%s\b" % word, line) for line in commands if not line.lstrip().startswith("#")):
                problems.append(f"the file calls {word}")
        delays = [line for line in commands if line.startswith(("set_input_delay", "set_output_delay"))]
        referenced = [line for line in delays if "-reference_pin" in line]
        if not referenced:
            problems.append("no port delay names a reference pin")
        held = "1" if mode == "shift" else "0"
        if not re.search(r"^set_case_analysis %s \[get_ports \{scan_en\}\]" % held, text, re.M):
            problems.append(f"scan_en is not held at {held}")
        summary = [f"{len(delays)} port delays, {len(referenced)} against a reference pin"]
        for corner in CORNERS:
            session = self.session(f"sdc {level} {mode} {corner}")
            problems.extend(session.problems())
            unconstrained = session.of("unconstrained")
            clocks = session.of("clocks")
            if unconstrained != [["0"]]:
                endpoints = " ".join(words[0] for words in session.of("endpoint")[:5])
                problems.append(f"{corner}: {unconstrained[0][0] if unconstrained else 'unknown'} unconstrained "
                                f"endpoints {endpoints}")
            if not clocks or clocks[0][0] == "0":
                problems.append(f"{corner}: no clock read")
            summary.append(f"{corner}: {clocks[0][0] if clocks else '?'} clocks, "
                           f"{unconstrained[0][0] if unconstrained else '?'} unconstrained endpoints")
        self.results.item(name, problems, "; ".join(summary))


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views of both levels back and check them.")
    parser.add_argument("--handoff", required=True, help="folder with ofb_bank/ and ofb_top/")
    parser.add_argument("--work", required=True, help="folder for the sessions' records and logs")
    parser.add_argument("--config", required=True, help="flow settings of the top, with its frozen outline")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--lef", action="append", default=[], help="cell and SRAM LEFs, for pin directions")
    parser.add_argument("--kit-gds", action="append", default=[], help="the kit's cell GDS files")
    parser.add_argument("--slow-libs", required=True, help="cell and SRAM Liberty files at SS, kit's first")
    parser.add_argument("--fast-libs", required=True, help="cell and SRAM Liberty files at FF, kit's first")
    parser.add_argument("--bank-constraints", required=True, help="the bank's constraints, read in abstract mode")
    parser.add_argument("--top-constraints", required=True, help="the top's constraints, read in abstract mode")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit", help="timer command")
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit", help="database command")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at a time")
    arguments = parser.parse_args()

    start = time.time()
    status = HandoffCheck(arguments).run()
    print(f"handoff: checked in {time.time() - start:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
