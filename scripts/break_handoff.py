#!/usr/bin/env python3
# Broken hand-off copy and its verdict

import argparse
import os
import re
import shutil
import sys
import tomllib


def matching_brace(text, start):
    """Index just past the brace that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def move_pin(text, defect):
    pin = re.escape(defect["pin"])
    block = re.search(r"^  PIN %s\n.*?^  END %s\n" % (pin, pin), text, re.M | re.S)
    if not block:
        raise ValueError(f"no pin {defect['pin']}")
    x, y = defect["to"]

    def moved(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
        return f"{match.group(1)}{x:.3f} {y:.3f} {x + x1 - x0:.3f} {y + y1 - y0:.3f} ;"

    changed, count = re.subn(r"^(\s*RECT\s+)([-\d. ]+?)\s*;", moved, block.group(0), flags=re.M)
    if not count:
        raise ValueError(f"pin {defect['pin']} has no shapes")
    return text[:block.start()] + changed + text[block.end():]


def resize(text, defect):
    width, height = defect["size"]
    changed, count = re.subn(r"^(\s*SIZE\s+)\S+ BY \S+ ;", rf"\g<1>{width} BY {height} ;", text, count=1, flags=re.M)
    if not count:
        raise ValueError("no SIZE")
    return changed


def drop_arcs(text, defect):
    pin = re.escape(defect["pin"])
    found = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % pin, text)
    if not found:
        raise ValueError(f"no pin {defect['pin']}")
    start = found.end() - 1
    end = matching_brace(text, start)
    body = text[start:end]
    kept = []
    position = 0
    dropped = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        if timing.start() < position:
            continue
        kept.append(body[position:timing.start()])
        position = matching_brace(body, timing.end() - 1)
        dropped += 1
    kept.append(body[position:])
    if not dropped:
        raise ValueError(f"pin {defect['pin']} has no arcs")
    return text[:start] + "".join(kept) + text[end:]


def shift_arcs(text, defect):
    pin = re.escape(defect["pin"])
    found = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % pin, text)
    if not found:
        raise ValueError(f"no pin {defect['pin']}")
    start = found.end() - 1
    end = matching_brace(text, start)
    body = text[start:end]
    pieces = []
    position = 0
    shifted = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        if timing.start() < position:
            continue
        close = matching_brace(body, timing.end() - 1)
        group = body[timing.start():close]
        if re.search(r"timing_type\s*:\s*%s\s*;" % defect["timing_type"], group):
            def moved(match):
                numbers = (float(value) + defect["offset"] for value in match.group(1).split(","))
                return '"' + ",".join(f"{value:.2f}" for value in numbers) + '"'

            tables = r"((?:rise|fall)_constraint|cell_(?:rise|fall))\s*\([^)]*\)\s*\{[^}]*\}"
            group = re.sub(tables, lambda table: re.sub(r'"([-\d.,\s]+)"', moved, table.group(0)), group)
            shifted += 1
        pieces.append(body[position:timing.start()] + group)
        position = close
    pieces.append(body[position:])
    if not shifted:
        raise ValueError(f"pin {defect['pin']} has no {defect['timing_type']} arc")
    return text[:start] + "".join(pieces) + text[end:]


def relayer_pin(text, defect):
    pin = re.escape(defect["pin"])
    block = re.search(r"^  PIN %s\n.*?^  END %s\n" % (pin, pin), text, re.M | re.S)
    if not block:
        raise ValueError(f"no pin {defect['pin']}")
    changed, count = re.subn(r"^(\s*LAYER\s+)\S+", rf"\g<1>{defect['layer']}", block.group(0), flags=re.M)
    if not count:
        raise ValueError(f"pin {defect['pin']} has no layer")
    return text[:block.start()] + changed + text[block.end():]


def drop_net(text, defect):
    net = defect["net"]
    mapped = re.search(r"^(\*\d+) %s$" % re.escape(net), text, re.M)
    name = mapped.group(1) if mapped else net
    block = re.search(r"^\*D_NET %s .*?^\*END\n" % re.escape(name), text, re.M | re.S)
    if not block:
        raise ValueError(f"no net {net}")
    return text[:block.start()] + text[block.end():]


def drop_lines(text, defect):
    pattern = re.compile(defect["match"])
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not pattern.search(line.rstrip("\n"))]
    if len(kept) == len(lines):
        raise ValueError(f"no line matches {defect['match']}")
    return "".join(kept)


TEXT_DEFECTS = {"move_pin": move_pin, "resize": resize, "drop_arcs": drop_arcs, "shift_arcs": shift_arcs,
                "relayer_pin": relayer_pin, "drop_net": drop_net, "drop_lines": drop_lines}


def empty_cell(source, target, defect):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(defect["cell"])
    if cell is None:
        raise ValueError(f"no cell {defect['cell']}")
    cell.clear_shapes()
    cell.clear_insts()
    layout.write(target)


def repeat_structure(source, target, defect):
    """Write a cell's structure into the stream a second time, before the end of the library."""
    with open(source, "rb") as handle:
        data = handle.read()
    position = start = 0
    name = defect["cell"].encode()
    found = None
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if kind == 0x05:
            start = position
        elif kind == 0x06 and data[position + 4:position + length].rstrip(b"\0") == name:
            found = start
        elif kind == 0x07 and found is not None and found == start:
            structure = data[start:position + length]
            break
        elif kind == 0x04:
            raise ValueError(f"no structure {defect['cell']}")
        position += length
    end = data.rindex(b"\x00\x04\x04\x00")
    with open(target, "wb") as handle:
        handle.write(data[:end] + structure + data[end:])


def make_copy(handoff, defects, out):
    shutil.rmtree(out, ignore_errors=True)
    for level in sorted(os.listdir(handoff)):
        folder = os.path.join(handoff, level)
        if not level.startswith("ofb_") or not os.path.isdir(folder):
            continue
        os.makedirs(os.path.join(out, level))
        for name in sorted(os.listdir(folder)):
            os.symlink(os.path.join(folder, name), os.path.join(out, level, name))

    # Break a view that an earlier defect broke already on top of that defect
    for defect in defects:
        target = os.path.join(out, defect["view"])
        source = target if not os.path.islink(target) else os.path.join(handoff, defect["view"])
        if os.path.islink(target):
            os.remove(target)
        if defect["kind"] == "empty_cell":
            empty_cell(source, target, defect)
        elif defect["kind"] == "repeat_structure":
            repeat_structure(source, target, defect)
        else:
            with open(source) as handle:
                text = handle.read()
            with open(target, "w") as handle:
                handle.write(TEXT_DEFECTS[defect["kind"]](text, defect))
        print(f"handoff-bad: {defect['view']}: {defect['what']}")


def failed_items(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    failed = {match.group(1) for match in (re.match(r"handoff: FAIL ([^:]+):", line) for line in lines) if match}
    finished = any(re.match(r"handoff: \d+ passed, \d+ failed$", line) for line in lines)
    return failed, finished


def verdict(defects, report, status, good_report):
    failed, finished = failed_items(report)

    # Items that fail on the good views already show nothing about a defect
    if not os.path.isfile(good_report):
        print(f"handoff-bad: no record of the check on the good views ({good_report}), run make handoff first")
        return 1
    known, good_finished = failed_items(good_report)
    if not good_finished:
        print(f"handoff-bad: the check on the good views did not finish ({good_report})")
        return 1
    if known:
        print(f"handoff-bad: on the good views the check fails {', '.join(sorted(known))}")

    caught = 0
    for defect in defects:
        if defect["fails"] in known:
            print(f"handoff-bad: '{defect['fails']}' fails on the good views too, so {defect['what']} is not shown")
        elif defect["fails"] in failed:
            print(f"handoff-bad: the check failed '{defect['fails']}' on {defect['what']}, as it must")
            caught += 1
        else:
            print(f"handoff-bad: the check did not fail '{defect['fails']}' on {defect['what']}")
    others = sorted(failed - known - {defect["fails"] for defect in defects})
    if others:
        print(f"handoff-bad: the check also failed {', '.join(others)}, which no defect names")
    if not finished:
        print("handoff-bad: the check did not finish")
    if status == 0:
        print("handoff-bad: the check exited 0 on the broken copy")
    good = caught == len(defects) and not others and finished and status != 0
    print(f"handoff-bad: {'PASS' if good else 'FAIL'}, the check failed {caught} of {len(defects)} defects")
    return 0 if good else 1


def main():
    parser = argparse.ArgumentParser(description="Break a copy of the hand-off views, or judge the check on it.")
    parser.add_argument("--cases", required=True, help="TOML file of defects")
    parser.add_argument("--handoff", help="folder of the good views")
    parser.add_argument("--out", help="folder for the broken copy")
    parser.add_argument("--verdict", help="output of the check on the broken copy")
    parser.add_argument("--status", type=int, help="exit status of the check on the broken copy")
    parser.add_argument("--good", help="output of the check on the good views")
    arguments = parser.parse_args()

    with open(arguments.cases, "rb") as handle:
        defects = tomllib.load(handle)["defect"]
    if arguments.verdict:
        return verdict(defects, arguments.verdict, arguments.status, arguments.good)
    make_copy(arguments.handoff, defects, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
