#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from netlist import read_def_components, read_verilog

LIMIT_PCT = 35.0
THRESHOLDS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(cells):
    """Count standard cells by threshold, and the other instances by master."""
    counts = Counter()
    others = Counter()
    for master in cells:
        match = CELL_NAME.match(master)
        if not match:
            others[master] += 1
        elif PHYSICAL.match(master):
            counts["physical"] += 1
        else:
            counts[match.group(1)] += 1
    return counts, others


def verilog_cells(path):
    modules = read_verilog([path])
    instantiated = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise ValueError(f"{path}: expected one top module, found {', '.join(tops) or 'none'}")

    # Expand the netlist's own hierarchy down to its leaf cells
    def leaves(name):
        for instance in modules[name].instances:
            if instance.cell in modules:
                yield from leaves(instance.cell)
            else:
                yield instance.cell

    return tops[0], list(leaves(tops[0]))


def read_level(path):
    if path.suffix == ".def":
        top, components = read_def_components(path)
        return top, [master for _, master in components]
    return verilog_cells(path)


def share(counts):
    total = sum(counts[key] for key, _ in THRESHOLDS)
    return total, (100.0 * counts["SL"] / total if total else 0.0)


def describe(counts):
    total, percent = share(counts)
    parts = ", ".join(f"{counts[key]} {name}" for key, name in THRESHOLDS)
    return f"{total} cells ({parts}), SLVT {percent:.1f}%"


def main():
    parser = argparse.ArgumentParser(description="Report the share of SLVT cells per level and overall.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=NETLIST",
                        help="a level and its netlist (Verilog, or a placed DEF), lowest level first")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    levels = []
    for entry in args.level:
        name, _, path = entry.partition("=")
        path = Path(path)
        if not path.is_file():
            print(f"slvt {name}: {path} does not exist")
            return 1
        try:
            top, cells = read_level(path)
        except ValueError as error:
            print(f"slvt {name}: {error}")
            return 1
        counts, others = count_cells(cells)
        levels.append((name, top, counts, others))
        print(f"slvt {name}: read {path} ({top}), {describe(counts)}")
        if counts["physical"]:
            print(f"slvt {name}: {counts['physical']} tap, filler and decap cells left out")
        if others:
            listed = ", ".join(f"{count} {master}" for master, count in sorted(others.items()))
            print(f"slvt {name}: other instances: {listed}")
        if sum(counts[key] for key, _ in THRESHOLDS) == 0:
            print(f"slvt {name}: no standard cells found")
            return 1

    # Count each lower level once for every instance of it in the levels above
    overall = Counter()
    by_top = {top: counts for _, top, counts, _ in levels}
    name, top, counts, others = levels[-1]
    overall.update(counts)
    for master, count in others.items():
        if master in by_top:
            for key, _ in THRESHOLDS:
                overall[key] += count * by_top[master][key]
    copies = ", ".join(f"{others[lower]} x {lower}" for _, lower, _, _ in levels[:-1] if others.get(lower))
    print(f"slvt overall: {top}{' with ' + copies if copies else ''}, {describe(overall)}")

    failed = [(name, share(counts)[1]) for name, _, counts, _ in levels] + [("overall", share(overall)[1])]
    over = [f"{name} {percent:.1f}%" for name, percent in failed if percent > args.limit]
    if over:
        print(f"slvt: FAIL, over {args.limit:.0f}%: {', '.join(over)}")
        return 1
    print(f"slvt: PASS, every level and the whole at most {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
