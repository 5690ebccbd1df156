#!/usr/bin/env python3
"""Layout check against the floorplan and scan targets"""
import argparse
import fnmatch
import glob
import os
import re
import sys


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "special_layers": set(), "nets": {}, "routed_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) >= 2:
            section = words[0]
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not line.rstrip().endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+)", text)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            design["components"][match.group(1)] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "location": (int(place.group(2)), int(place.group(3))) if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            match = re.match(r"-\s+(\S+)", text)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", text)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            special = "+ SPECIAL" in text or "+ USE POWER" in text or "+ USE GROUND" in text
            design["pins"][match.group(1)] = {
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(2)), int(place.group(3))) if place else None,
                "supply": special,
            }
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text))
        elif section == "NETS":
            match = re.match(r"-\s+(\S+)", text)
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
            design["nets"][match.group(1)] = connections
            design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text))
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def layer_number(name):
    return int(name.lstrip("M"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--utilization-tolerance", type=float, default=0.01)
    parser.add_argument("--chains", type=int, help="expected scan chains, once they are stitched")
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.config):
        if not os.path.isfile(path):
            sys.exit(f"check_layout: {path} is missing")
    print(f"check_layout: reading {arguments.def_file}")
    config = read_config(arguments.config)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = read_lef_sizes(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
                           + [os.path.join(platform, f"{config['bank_master']}.lef"),
                              os.path.join(platform, f"{config['stage_master']}.lef")])
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    report = Report()

    # Outline
    die_x0, die_y0, die_x1, die_y1 = [value / dbu for value in design["die"]]
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    aspect = die_width / die_height
    report.check("outline", 1.49 <= aspect <= 1.51,
                 f"die {die_width:.3f} x {die_height:.3f} um, width over height {aspect:.4f} (1.49 to 1.51)")
    margin = float(config["core_margin"])
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization of cells and macros over the core
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
    report.check("masters", not unknown, f"{len(unknown)} masters without a LEF size {unknown[:5]}")
    macro_masters = {config["bank_master"], config["stage_master"]}
    cell_area = macro_area = 0.0
    unplaced = []
    for name, component in design["components"].items():
        width, height = sizes.get(component["master"], (0.0, 0.0))
        if component["master"] in macro_masters:
            macro_area += width * height
        else:
            cell_area += width * height
        if component["location"] is None:
            unplaced.append(name)
    utilization = (cell_area + macro_area) / core_area
    target = float(config["target_utilization"])
    report.check("placed", not unplaced, f"{len(unplaced)} components unplaced {unplaced[:5]}")
    report.check("utilization", abs(utilization - target) <= arguments.utilization_tolerance,
                 f"{100 * utilization:.2f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
                 f"core {core_area:.0f} um2; target {100 * target:.1f}% within "
                 f"{100 * arguments.utilization_tolerance:.1f} points)")

    # Macros: bank row on the north edge in mirrored pairs, staging in the south-east facing east
    halo = float(config["macro_halo"])
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] in macro_masters and component["location"]:
            width, height = sizes[component["master"]]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = component["location"][0] / dbu, component["location"][1] / dbu
            boxes[name] = (x, y, x + width, y + height)
    banks = sorted((boxes[n][0], n) for n, c in design["components"].items()
                   if c["master"] == config["bank_master"] and n in boxes)
    stages = sorted((boxes[n][0], n) for n, c in design["components"].items()
                    if c["master"] == config["stage_master"] and n in boxes)
    report.check("macro count", len(banks) == 8 and len(stages) == 2,
                 f"{len(banks)} {config['bank_master']}, {len(stages)} {config['stage_master']}")
    fixed = [n for n in boxes if design["components"][n]["status"] not in ("FIXED", "FIRM")]
    report.check("macros fixed", not fixed, f"{len(fixed)} macros free to move {fixed[:3]}")
    outside = [n for n, b in boxes.items() if b[0] < core[0] or b[1] < core[1] or b[2] > core[2] or b[3] > core[3]]
    report.check("macros in core", not outside, f"{len(outside)} macros outside the core {outside[:3]}")
    overlaps = [(a, b) for i, a in enumerate(sorted(boxes)) for b in sorted(boxes)[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report.check("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs {overlaps[:2]}")
    north = [n for _, n in banks if core[3] - boxes[n][3] > halo + 0.5]
    report.check("bank row north", not north, f"{len(north)} banks not against the north edge {north[:3]}")
    wrong = []
    channels = []
    for index, (_, name) in enumerate(banks):
        expected = "FN" if index % 2 == 0 else "N"
        if design["components"][name]["orient"] != expected:
            wrong.append(f"{name} {design['components'][name]['orient']}")
        if index % 2 == 1:
            channels.append(boxes[name][0] - boxes[banks[index - 1][1]][2])
    report.check("bank orientation", not wrong, f"pairs face each other (FN then N): {len(wrong)} wrong {wrong[:3]}")
    least_channel = min(channels) if channels else 0.0
    report.check("bank channels", channels and least_channel >= float(config["bank_channel"]) - 0.1,
                 f"narrowest pin channel {least_channel:.2f} um (at least {config['bank_channel']} um)")
    wrong = [n for _, n in stages if design["components"][n]["orient"] != "FN"]
    report.check("staging orientation", not wrong, f"pins toward the east edge (FN): {len(wrong)} wrong {wrong}")
    misplaced = [n for _, n in stages
                 if (boxes[n][0] + boxes[n][2]) / 2 < (die_x0 + die_x1) / 2
                 or (boxes[n][1] + boxes[n][3]) / 2 > (die_y0 + die_y1) / 2]
    report.check("staging south-east", not misplaced, f"{len(misplaced)} staging macros outside the south-east quarter")

    # Keep-out around every macro
    intruders = []
    for name, component in design["components"].items():
        if component["master"] in macro_masters or component["location"] is None:
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        x, y = component["location"][0] / dbu, component["location"][1] / dbu
        for macro, box in boxes.items():
            if x < box[2] + halo - 1e-3 and x + width > box[0] - halo + 1e-3 \
                    and y < box[3] + halo - 1e-3 and y + height > box[1] - halo + 1e-3:
                intruders.append(f"{name} at {macro}")
                break
    report.check("macro halos", not intruders, f"{len(intruders)} cells inside a {halo} um halo {intruders[:3]}")

    # Pin sides
    sides = {"ingress_*": "west", "egress_*": "east", "s_axi_*": "south", "tap_*": "south", "scan_*": "south",
             "clk": "south", "rst_n": "south"}
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        base = name.split("[")[0]
        side = next((s for pattern, s in sides.items() if fnmatch.fnmatch(base, pattern)), None)
        if pin["location"] is None or side is None:
            misplaced.append(f"{name} unplaced or unknown")
            continue
        x, y = pin["location"][0] / dbu, pin["location"][1] / dbu
        actual = {"west": abs(x - die_x0) < 0.5, "east": abs(x - die_x1) < 0.5, "south": abs(y - die_y0) < 0.5}
        if not actual[side]:
            misplaced.append(f"{name} not on the {side} edge")
        elif base in ("clk", "rst_n") and abs(x - (die_x0 + die_x1) / 2) > 0.1 * die_width:
            misplaced.append(f"{name} off the centre of the south edge")
    signal_pins = sum(1 for p in design["pins"].values() if not p["supply"])
    report.check("pin sides", not misplaced, f"{signal_pins} signal pins, {len(misplaced)} misplaced {misplaced[:3]}")

    # Routing layers
    signal_top = layer_number(config["signal_layers"].split("-")[1])
    clock_top = layer_number(config["clock_layers"].split("-")[1])
    report.check("signal layers", signal_top <= 7 and clock_top <= 7,
                 f"signals {config['signal_layers']}, clocks {config['clock_layers']} (M7 at most)")
    high = sorted(l for l in design["routed_layers"] if layer_number(l) > 7)
    report.check("routed layers", not high, f"signal wires on {sorted(design['routed_layers']) or 'no layer yet'}")
    supply = design["special_layers"]
    report.check("power layers", {"M1", "M2", "M8", "M9"} <= supply,
                 f"supply wires on {sorted(supply, key=layer_number)} (rails on M1 and M2, mesh to M9)")

    # Scan flops and chains
    plain = [n for n, c in design["components"].items() if re.match(r"DFFHQN", c["master"])
             and not any(fnmatch.fnmatch(n.replace("\\", ""), p) for p in config["scan_exclude"])]
    scan = [n for n, c in design["components"].items() if c["master"].startswith("SDFH")]
    unscannable = [n for n, c in design["components"].items() if re.match(r"DFF[HL]Qx4|DFFLQN", c["master"])]
    tck_flops = set()
    for name, connections in design["nets"].items():
        if name == "tap_tck" or name.startswith("tap_tck"):
            tck_flops.update(inst for inst, pin in connections if pin == "CLK")
    plain = [n for n in plain if n not in tck_flops]
    report.check("scan flops", not plain and not unscannable,
                 f"{len(scan)} scan flops, {len(plain)} plain flops left {plain[:3]}, "
                 f"{len(unscannable)} without a scan twin {unscannable[:3]}")
    driver_of = {}
    for name, connections in design["nets"].items():
        for inst, pin in connections:
            if pin == "QN" and inst in design["components"] and design["components"][inst]["master"].startswith("SDFH"):
                driver_of[name] = inst
    stitched = 0
    heads = 0
    for name, connections in design["nets"].items():
        for inst, pin in connections:
            if pin == "SI":
                if name in driver_of:
                    stitched += 1
                else:
                    heads += 1
    if arguments.chains is None:
        print(f"INFO scan chains: not judged ({stitched} SI pins fed by a scan flop, {heads} from elsewhere)")
    else:
        report.check("scan chains", heads == arguments.chains and stitched + heads == len(scan),
                     f"{heads} chain heads (expected {arguments.chains}), {stitched} stitched SI pins")

    print(f"check_layout: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
