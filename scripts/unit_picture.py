#!/usr/bin/env python3
"""Picture of the final layout with the cells coloured by unit"""
import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance name; synthesis keeps the hierarchy in register names only
UNITS = [
    ("ingress", "Ingress", "#1f77b4", ("u_ingress",)),
    ("fanout", "Fan-out and hash", "#17becf", ("u_fanout",)),
    ("xbar", "Crossbar", "#9467bd", ("u_xbar",)),
    ("banks", "Banks", "#2ca02c", ("g_bank",)),
    ("drain", "Drain and packer", "#ff7f0e", ("u_drain", "u_packer")),
    ("egress", "Egress", "#d62728", ("u_egress", "g_stage")),
    ("test", "Registers and test", "#e377c2", ("u_regs", "u_tap", "u_mbist", "u_sequencer", "u_isolation",
                                               "iso_", "u_sync", "u_core_reset", "u_axi_reset", "scan_lockup")),
]
CLOCK_COLOUR = "#b0b0b0"
MACRO_COLOUR = "#404040"
PIN_COLOUR = "#000000"
# Nets with more loads than this (clocks, resets, enables) do not carry a unit to a cell
MAX_FANOUT = 24
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def unit_of_name(name):
    name = name.lstrip("\\")
    for key, _, _, prefixes in UNITS:
        if name.startswith(prefixes):
            return key
    return None


def read_def(path):
    """Die, components and pins of a DEF"""
    die, units = None, 1000
    components, pins = [], []
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    raise ValueError(f"{path}: unplaced component {words[1]}")
                components.append((words[1].replace("\\", ""), words[2], int(match.group(1)), int(match.group(2)), match.group(3)))
            elif section == "PINS":
                if words[0] == "-":
                    pins.append({"name": words[1], "box": None, "place": None})
                match = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and pins:
                    pins[-1]["box"] = tuple(int(value) for value in match.groups())
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pins:
                    pins[-1]["place"] = (int(match.group(1)), int(match.group(2)))
    if die is None or not components:
        raise ValueError(f"{path}: no die area or no components")
    return die, units, components, pins


def read_sizes(lef_paths):
    """Cell sizes in microns from LEF files"""
    sizes, macro = {}, None
    for path in lef_paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path):
    """Instance to nets, without nets of large fan-out"""
    text = open(path).read()
    nets_of = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        nets_of[name.lstrip("\\")] = [net.strip().lstrip("\\") for net in re.findall(r"\.\w+\(([^()]*)\)", body)
                                      if net.strip()]
    members = collections.defaultdict(list)
    for name, nets in nets_of.items():
        for net in nets:
            members[net].append(name)
    return nets_of, {net: names for net, names in members.items() if len(names) <= MAX_FANOUT + 1}


def assign_units(names, nets_of, members):
    """Units of named cells, and of unnamed logic by its nearest named neighbour"""
    unit = {}
    queue = collections.deque()
    for name in names:
        key = unit_of_name(name)
        if key:
            unit[name] = key
            queue.append(name)
    while queue:
        name = queue.popleft()
        for net in nets_of.get(name, ()):
            for other in members.get(net, ()):
                if other not in unit and not unit_of_name(other) and not other.startswith(("clkbuf", "clockgate")):
                    unit[other] = unit[name]
                    queue.append(other)
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1500)
    arguments = parser.parse_args()

    print(f"unit_picture: reading {arguments.def_path}")
    die, dbu, components, pins = read_def(arguments.def_path)
    sizes = read_sizes(arguments.lef)
    print(f"unit_picture: reading {arguments.netlist}")
    nets_of, members = read_netlist(arguments.netlist)
    logic = [component for component in components if not PHYSICAL.match(component[1])]
    unit = assign_units([component[0] for component in logic], nets_of, members)

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("fru")
    layers = {key: layout.layer(index + 1, 0) for index, (key, _, _, _) in enumerate(UNITS)}
    layers["other"] = layout.layer(20, 0)
    layers["macro"] = layout.layer(21, 0)
    layers["pin"] = layout.layer(22, 0)
    layers["die"] = layout.layer(23, 0)
    layers["text"] = layout.layer(24, 0)
    layers["legend"] = layout.layer(25, 0)
    edge = round(0.4 * dbu)
    for box in (db.Box(die[0], die[1], die[2], die[1] + edge), db.Box(die[0], die[3] - edge, die[2], die[3]),
                db.Box(die[0], die[1], die[0] + edge, die[3]), db.Box(die[2] - edge, die[1], die[2], die[3])):
        top.shapes(layers["die"]).insert(box)

    counts = collections.Counter()
    missing = set()
    for name, master, x, y, orient in logic:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
        if master.startswith("fakeram"):
            top.shapes(layers["macro"]).insert(box)
            label = name.split(".")[0].replace("g_bank[", "B").replace("g_stage[", "S").rstrip("]")
            rotation = 1 if box.height() > box.width() else 0
            text = db.Text(label, db.Trans(rotation, False, box.center().x, box.center().y))
            text.halign, text.valign, text.size = 1, 1, round(8 * dbu)
            top.shapes(layers["text"]).insert(text)
            counts["macro"] += 1
            continue
        key = unit.get(name, "other")
        top.shapes(layers[key]).insert(box)
        counts[key] += 1
    if missing:
        sys.exit(f"unit_picture: FAIL no LEF size for {sorted(missing)[:5]}")

    # Pins in the colour of the unit they serve, drawn larger than they are so that they show
    grow = round(1.5 * dbu)
    pin_units = (("ingress_", "ingress"), ("egress_", "egress"), ("s_axi", "test"), ("tap_", "test"),
                 ("scan_", "test"), ("rst_n", "test"))
    for pin in pins:
        if pin["box"] is None or pin["place"] is None or pin["name"] in ("VDD", "VSS"):
            continue
        key = next((unit for prefix, unit in pin_units if pin["name"].startswith(prefix)), "pin")
        x0, y0, x1, y1 = pin["box"]
        px, py = pin["place"]
        top.shapes(layers[key]).insert(db.Box(px + x0 - grow, py + y0 - grow, px + x1 + grow, py + y1 + grow))

    # Legend beside the die
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    left = die[2] + round(8 * dbu)
    row = round(die_height / 14)
    entries = [(key, label) for key, label, _, _ in UNITS] + [("other", "Clock tree and repair buffers"),
                                                              ("macro", "SRAMs: B bank, S staging"),
                                                              ("pin", "Clock pin; others by unit")]
    for index, (key, label) in enumerate(entries):
        y = die[3] - (index + 1) * row
        top.shapes(layers[key]).insert(db.Box(left, y, left + round(0.6 * row), y + round(0.6 * row)))
        text = db.Text(label, db.Trans(db.Point(left + row, y + round(0.3 * row))))
        text.halign, text.valign, text.size = 0, 1, round(0.35 * row)
        top.shapes(layers["legend"]).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", "5")
    layout_index = view.show_layout(layout, False)
    colours = {key: colour for key, _, colour, _ in UNITS}
    colours.update({"other": CLOCK_COLOUR, "macro": MACRO_COLOUR, "pin": PIN_COLOUR, "die": "#000000",
                    "text": "#ffffff", "legend": "#000000"})
    for key, layer in layers.items():
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(colours[key][1:], 16)
        properties.frame_color = int(colours[key][1:], 16)
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] * layout.dbu - 5, die[1] * layout.dbu - 5,
                          left * layout.dbu + 130, die[3] * layout.dbu + 5))
    height = round(arguments.width * (die_height * 1.0 + 10 * dbu) / (left - die[0] + 135 * dbu))
    view.save_image(arguments.out, arguments.width, height)
    if not os.path.isfile(arguments.out) or os.path.getsize(arguments.out) == 0:
        sys.exit(f"unit_picture: FAIL no picture written to {arguments.out}")

    total = sum(counts[key] for key, _, _, _ in UNITS)
    print("unit_picture: " + ", ".join(f"{label} {counts[key]}" for key, label, _, _ in UNITS) +
          f", clock tree and repair {counts['other']}, macros {counts['macro']}")
    print(f"unit_picture: {total} of {total + counts['other']} logic cells assigned to a unit, picture {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
