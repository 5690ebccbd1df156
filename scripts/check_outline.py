#!/usr/bin/env python3
"""Outline and utilization of a placed or routed design against the fixed floorplan"""
import argparse
import glob
import os
import re
import sys

from check_layout import read_config, read_lef_sizes

# Aspect of the die, width over height, with the long axis east-west
ASPECT_RANGE = (1.49, 1.51)
# The outline was sized for the target at RTL freeze, and placement repair moves the cell area by up to a point
UTILIZATION_TOLERANCE = 0.01
# Die and core match the fixed outline to the DEF's grid of 1 nm
SIZE_TOLERANCE_UM = 0.001
# Physical-only cells that fill rows after placement and count in no utilization
FILL_PATTERN = re.compile(r"^(FILLER|DECAP)")


def read_outline(path):
    """Die, units, row boxes and component masters of a DEF, read up to the end of its components"""
    design = {"die": None, "dbu": None, "rows": [], "masters": []}
    in_components = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                columns, rows = int(words[7]), int(words[9])
                step_x, step_y = float(words[11]), float(words[12])
                design["rows"].append((x, y, columns, rows, step_x, step_y))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif in_components and words[0] == "-":
                design["masters"].append(words[2])
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def size_of(value):
    """Width and height of a config entry given as {W H} or as a box {x0 y0 x1 y1}"""
    numbers = [float(number) for number in value]
    if len(numbers) == 2:
        return numbers
    if len(numbers) == 4:
        return [numbers[2] - numbers[0], numbers[3] - numbers[1]]
    raise ValueError(f"expected two or four numbers, found {value}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--stage", choices=("place", "final"), required=True,
                        help="place: judge the utilization before the clock tree; final: report it")
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.config):
        if not os.path.isfile(path):
            print(f"check_outline: {path} is missing")
            return 1
    print(f"check_outline: reading {arguments.def_file}")
    config = read_config(arguments.config)
    design = read_outline(arguments.def_file)
    report = Report()
    if design["die"] is None or design["dbu"] is None or not design["rows"] or not design["masters"]:
        report.check("DEF", False, "no units, die area, rows or components")
        return 1
    dbu = design["dbu"]

    # Compare die and core with the fixed outline
    die = [value / dbu for value in design["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    site_width, row_height = float(config["site_width"]), float(config["row_height"])
    core = [min(row[0] for row in design["rows"]) / dbu, min(row[1] for row in design["rows"]) / dbu,
            max((row[0] + (row[2] - 1) * row[4]) / dbu + site_width for row in design["rows"]),
            max((row[1] + (row[3] - 1) * row[5]) / dbu + row_height for row in design["rows"])]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    fixed = {}
    for name in ("die", "core"):
        key = f"{name}_size"
        if key in config:
            try:
                fixed[name] = size_of(config[key] if isinstance(config[key], list) else config[key].split())
            except ValueError as error:
                report.check(f"{name} size", False, f"{key} in {arguments.config}: {error}")
                return 1
    # Derive the die from the core as the floorplan does, where only the core is fixed
    margin = float(config["core_margin"])
    if "die" not in fixed and "core" in fixed:
        fixed["die"] = [fixed["core"][0] + 2 * margin, fixed["core"][1] + 2 * margin]
        print(f"check_outline: die taken as the fixed core with a {margin} um margin")
    for name, width, height in (("die", die_width, die_height), ("core", core_width, core_height)):
        if name not in fixed:
            report.check(f"{name} size", False, f"{arguments.config} sets no {name}_size, so the outline is "
                                                f"not fixed ({name} {width:.3f} x {height:.3f} um)")
            continue
        report.check(f"{name} size", abs(width - fixed[name][0]) <= SIZE_TOLERANCE_UM
                     and abs(height - fixed[name][1]) <= SIZE_TOLERANCE_UM,
                     f"{width:.3f} x {height:.3f} um, fixed at {fixed[name][0]:.3f} x {fixed[name][1]:.3f} um")
    offsets = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    report.check("core margin", all(abs(offset - margin) <= SIZE_TOLERANCE_UM for offset in offsets),
                 f"core inset by {' '.join(f'{offset:.3f}' for offset in offsets)} um (west south east north), "
                 f"{margin} um set")
    print(f"check_outline: die ({die[0]:.3f} {die[1]:.3f}) to ({die[2]:.3f} {die[3]:.3f}), "
          f"core ({core[0]:.3f} {core[1]:.3f}) to ({core[2]:.3f} {core[3]:.3f}) um")

    # Check the aspect and the direction of the long axis
    aspect = die_width / die_height
    report.check("aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"width over height {aspect:.4f} ({ASPECT_RANGE[0]} to {ASPECT_RANGE[1]})")
    report.check("long axis", die_width > die_height,
                 f"{'east-west' if die_width > die_height else 'north-south'} ({die_width:.3f} by {die_height:.3f} um)")

    # Sum cells and macros over the core
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    macro_masters = {config["bank_master"], config["stage_master"]}
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(platform, f"{name}.lef") for name in sorted(macro_masters)]
    missing = [path for path in lefs if not os.path.isfile(path)]
    if len(lefs) < 3 or missing:
        report.check("LEF", False, f"platform LEFs missing under {platform}: {missing}")
        return 1
    sizes = read_lef_sizes(lefs)
    unknown = sorted({master for master in design["masters"] if master not in sizes})
    report.check("masters", not unknown, f"{len(unknown)} masters without a LEF size {unknown[:5]}")
    cell_area = macro_area = fill_area = 0.0
    for master in design["masters"]:
        width, height = sizes.get(master, (0.0, 0.0))
        if master in macro_masters:
            macro_area += width * height
        elif FILL_PATTERN.match(master):
            fill_area += width * height
        else:
            cell_area += width * height
    core_area = core_width * core_height
    utilization = (cell_area + macro_area) / core_area
    target = float(config["target_utilization"])
    detail = (f"{100 * utilization:.2f}% (cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
              f"core {core_area:.1f} um2; fill and decap {fill_area:.1f} um2 left out)")
    if arguments.stage == "place":
        report.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                     f"{detail}; target {100 * target:.1f}% within {100 * UTILIZATION_TOLERANCE:.0f} point")
    else:
        print(f"INFO final utilization: {detail}; {100 * (cell_area + macro_area + fill_area) / core_area:.2f}% "
              f"with fill")

    print(f"check_outline: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
