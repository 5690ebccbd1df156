#!/usr/bin/env python3
# Cell models for a netlist simulation

import argparse
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"\bmodule\s+([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", re.S)
DIRECTION = re.compile(r"\b(input|output|inout)\b([^;]*);")
TWIN = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def cells_of(netlist):
    text = strip_comments(netlist.read_text())
    used = {}
    for cell, _ in INSTANCE.findall(text):
        if cell not in KEYWORDS:
            used[cell] = used.get(cell, 0) + 1
    return used


def ports_of(header, body):
    # ANSI headers carry the directions themselves
    directions = {}
    for direction, names in DIRECTION.findall(header + ";" + body):
        names = re.sub(r"\b(logic|wire|reg|signed)\b|\[[^\]]*\]", " ", names)
        for name in re.split(r"[\s,]+", names.strip()):
            if name:
                directions[name] = direction
    order = []
    for item in header.split(","):
        words = re.sub(r"\[[^\]]*\]", " ", item).split()
        if words:
            order.append(words[-1])
    return [(name, directions.get(name)) for name in order]


def models_in(paths):
    models = {}
    for path in paths:
        for name, header, body in MODULE.findall(strip_comments(path.read_text())):
            models.setdefault(name, (path, ports_of(header, body)))
    return models


def wrapper(cell, twin, ports):
    names = [name for name, _ in ports]
    header = f" ({', '.join(names)})" if names else ""
    lines = ["`celldefine", f"module {cell}{header};"]
    for name, direction in ports:
        lines.append(f"  {direction} {name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines += [f"  {twin} rvt ({connections});" if names else f"  {twin} rvt ();", "endmodule", "`endcelldefine", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Check that every cell of a netlist has a model and write "
                                     "LVT and SLVT cells as their RVT twins")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--own", type=Path, nargs="*", default=[], help="the project's models, which win")
    parser.add_argument("--kit", type=Path, nargs="+", required=True, help="the platform's cell models")
    parser.add_argument("--out", type=Path, required=True, help="file for the twin wrappers")
    args = parser.parse_args()

    # Collect the cells and the models
    for path in [args.netlist] + args.own + args.kit:
        if not path.is_file():
            print(f"missing file {path}")
            return 1
    used = cells_of(args.netlist)
    models = models_in(args.own + args.kit)
    print(f"{sum(used.values())} instances of {len(used)} cells in {args.netlist}")

    # Map each cell to a model
    twins = {}
    missing = []
    for cell in sorted(used):
        if cell in models:
            continue
        match = TWIN.match(cell)
        twin = match[1] + "R" if match else None
        if twin in models and all(direction for _, direction in models[twin][1]):
            twins[cell] = twin
        else:
            missing.append(cell)
    if missing:
        for cell in missing:
            print(f"no model for {cell} ({used[cell]} instances)")
        return 1

    # Write the twins; the threshold voltage changes no logic function
    text = "`timescale 1ns/10ps\n\n" + "\n".join(wrapper(cell, twin, models[twin][1])
                                                  for cell, twin in sorted(twins.items()))
    args.out.write_text(text)
    own = sorted(cell for cell in used if cell in models and models[cell][0] in args.own)
    print(f"{len(used) - len(twins)} cells have a model of their own name, "
          f"{len(twins)} LVT and SLVT cells run as their RVT twin")
    print("models from the project: " + ", ".join(f"{cell} ({models[cell][0].name})" for cell in own))
    return 0


if __name__ == "__main__":
    sys.exit(main())
