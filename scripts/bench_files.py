#!/usr/bin/env python3
# Simulation file list of a design

import argparse
import json
import re
import sys
from pathlib import Path


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description="Write the file list of a design's RTL, macro models and bench.")
    parser.add_argument("design", type=Path, help="design description (designs/NAME.json)")
    parser.add_argument("-o", "--output", type=Path, required=True, help="file list to write")
    parser.add_argument("--bench", action="store_true", help="add the design's bench files and folders")
    parser.add_argument("--extra", nargs="*", default=[], type=Path, help="more files, after the models")
    parser.add_argument("--after", nargs="*", default=[], type=Path, help="files after everything else")
    args = parser.parse_args()

    root = args.design.resolve().parent.parent
    design = json.loads(args.design.read_text())
    rtl = [root / name for name in design["files"]]
    folders = [root / name for name in design.get("inc") or []]

    # Take a macro's model from sim/ unless the RTL defines it
    in_rtl = defined_modules(rtl)
    models = []
    for macro in design.get("macros") or []:
        if macro in in_rtl:
            continue
        model = root / "sim" / f"{macro}.sv"
        if not model.exists():
            sys.exit(f"bench files: macro {macro} has no model {model.relative_to(root)} and is not in the RTL")
        models.append(model)

    bench = []
    if args.bench:
        bench = [root / name for name in design["bench"]["files"]]
        folders += [root / name for name in design["bench"].get("inc") or []]

    files = rtl + models + [path.resolve() for path in args.extra] + bench + [path.resolve() for path in args.after]
    missing = [str(path) for path in files + folders if not path.exists()]
    if missing:
        sys.exit("bench files: missing " + ", ".join(missing))

    args.output.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"+incdir+{folder}" for folder in folders] + [str(path) for path in files]
    args.output.write_text("\n".join(lines) + "\n")

    # Print the top and the first clock's period for the caller
    top = design["bench"]["top"] if args.bench else design["top"]
    print(top, design["clocks"][0]["period_ns"])


if __name__ == "__main__":
    main()
