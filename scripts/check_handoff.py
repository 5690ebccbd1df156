#!/usr/bin/env python3
# Hand-off package check

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture", "bist")
FILES = (["README.txt", "manifest.tsv", "fru.gds", "fru.lef", "fru.v", "fru.pins", "fru.spef",
          "fru_scan_chains.tsv", "fru_scan_cells.tsv"]
         + [f"fru_{corner}.lib" for corner in CORNERS] + [f"fru_{mode}.sdc" for mode in MODES])
SUPPLIES = ("VDD", "VSS")
SUPPLY_LAYERS = ("M8", "M9")
OBSTRUCTED = tuple(f"M{number}" for number in range(1, 8))
EDGES = ("west", "north", "east", "south")
BIT = re.compile(r"^(.+)\[(\d+)\]$")
TOLERANCE = 0.0015


class Report:
    def __init__(self):
        self.checks = 0
        self.failures = 0

    def check(self, name, passed, detail):
        self.checks += 1
        self.failures += not passed
        print(f"handoff: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        return passed


def first(items, count=5):
    items = list(items)
    return ", ".join(map(str, items[:count])) + (f" and {len(items) - count} more" if len(items) > count else "")


def bits(ports):
    """Bit indices of every bus among the port names"""
    buses = {}
    for name in ports:
        match = BIT.match(name)
        if match:
            buses.setdefault(match.group(1), set()).add(int(match.group(2)))
    return buses


# Readers of the views

def read_verilog(path):
    text = path.read_text()
    match = re.search(r"\bmodule\s+fru\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError("no module fru")
    ports = {}
    ranges = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", match.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                ranges[name] = (int(msb), int(lsb))
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = dict((name.lstrip("\\"), cell) for cell, name in re.findall(
        r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", match.group(1), re.M)
        if cell not in ("input", "output", "inout", "wire"))
    return ports, ranges, instances


def read_lef(path):
    size = None
    pins = {}
    obstructions = set()
    current = None
    section = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and section is None:
            current = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif section == "pin" and words[0] == "END" and len(words) > 1 and words[1] in pins:
            section = None
        elif section == "obs" and words == ["END"]:
            section = None
        elif section == "pin" and words[0] == "DIRECTION":
            current["direction"] = words[1].lower()
        elif section == "pin" and words[0] == "USE":
            current["use"] = words[1]
        elif section in ("pin", "obs") and words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                obstructions.add(layer)
        elif section == "pin" and words[0] == "RECT":
            current["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
    if size is None or not pins:
        raise ValueError("no SIZE or no pins")
    return size, pins, obstructions


def liberty_groups(text):
    """Yield (path of group names and arguments, attribute, value) for every simple attribute"""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    stack = []
    token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]*);")
    for match in token.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
        elif match.group(0) == "}":
            if not stack:
                raise ValueError("unbalanced braces")
            stack.pop()
        else:
            yield tuple(stack), match.group(3), match.group(4).strip().strip('"')
    if stack:
        raise ValueError(f"{len(stack)} groups left open")


def read_liberty(path):
    library = None
    types = {}
    directions = {}
    bus_types = {}
    for stack, attribute, value in liberty_groups(path.read_text()):
        if not stack or stack[0][0] != "library":
            continue
        library = stack[0][1]
        if len(stack) == 2 and stack[1][0] == "type":
            types.setdefault(stack[1][1], {})[attribute] = value
        if len(stack) < 3 or stack[1] != ("cell", "fru"):
            continue
        group = stack[-1]
        if attribute == "direction" and group[0] in ("pin", "bus"):
            directions[group] = value
        elif attribute == "bus_type" and group[0] == "bus":
            bus_types[group[1]] = value
    ports = {}
    for (kind, name), direction in directions.items():
        if kind == "pin":
            ports[name] = direction
    for (kind, name), direction in directions.items():
        if kind == "bus":
            for port in [port for port in ports if BIT.match(port) and BIT.match(port).group(1) == name]:
                ports.setdefault(port, direction)
    ranges = {}
    for bus, type_name in bus_types.items():
        declared = types.get(type_name, {})
        ranges[bus] = (int(declared.get("bit_from", -1)), int(declared.get("bit_to", -1)))
    if library is None or not ports:
        raise ValueError("no library or no pins of cell fru")
    return library, ports, ranges


def read_pins(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["#", "port", "direction", "edge", "layer", "x_um", "y_um", "bus"]:
        raise ValueError("the first line is not '# port direction edge layer x_um y_um bus'")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != 7:
            raise ValueError(f"line {number} has {len(words)} fields")
        rows.append((words[0], words[1], words[2], words[3], float(words[4]), float(words[5]), words[6]))
    return rows


def read_spef(path):
    names = {}
    ports = {}
    section = None
    design = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                break
            elif section == "map" and line.startswith("*"):
                key, name = line.split()[:2]
                names[key] = name.replace("\\", "")
            elif section == "ports" and line.strip():
                name, direction = line.split()[:2]
                ports[names.get(name, name.replace("\\", ""))] = {"I": "input", "O": "output", "B": "inout"}[direction]
    if not ports:
        raise ValueError("no *PORTS section")
    return design, ports


def label_layers():
    """GDS layer and datatype of each metal's pin labels, from the platform's KLayout technology"""
    path = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7" / "KLayout" / "asap7.lyt"
    entries = re.findall(r"'(M\d)\.LABEL\s*:\s*(\d+)/(\d+)'", path.read_text())
    if not entries:
        raise ValueError(f"{path} maps no M*.LABEL layers")
    return {(int(layer), int(datatype)): name for name, layer, datatype in entries}


def read_gds(path):
    import klayout.db as db

    layers = label_layers()
    layer_map = db.LayerMap()
    for index, (layer, datatype) in enumerate(layers):
        layer_map.map(db.LayerInfo(layer, datatype), index, db.LayerInfo(layer, datatype))
    options = db.LoadLayoutOptions()
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(str(path), options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"top cells {[cell.name for cell in tops][:5]}")
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in tops[0].shapes(index).each():
            if shape.is_text():
                text = shape.text
                labels.setdefault(text.string, []).append(
                    (layers[(info.layer, info.datatype)], text.x * layout.dbu, text.y * layout.dbu))
    return tops[0].name, labels


# Comparisons against the netlist

def compare_ports(report, view, ports, reference, directions=True):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    report.check(f"{view} ports", not missing and not extra,
                 f"{len(ports)} ports, {len(reference)} in the netlist"
                 + (f", missing {first(missing)}" if missing else "") + (f", extra {first(extra)}" if extra else ""))
    if directions:
        wrong = [f"{name} {ports[name]} (netlist {reference[name]})" for name in sorted(reference)
                 if name in ports and ports[name] != reference[name]]
        report.check(f"{view} directions", not wrong,
                     f"{len(wrong)} differ: {first(wrong)}" if wrong else "every port as in the netlist")


def compare_widths(report, view, ports, ranges, declared=None):
    found = bits(ports)
    wrong = []
    for bus, (msb, lsb) in sorted(ranges.items()):
        expected = set(range(min(msb, lsb), max(msb, lsb) + 1))
        if found.get(bus, set()) != expected:
            wrong.append(f"{bus} has {len(found.get(bus, ()))} of {len(expected)} bits")
        elif declared is not None and declared.get(bus) != (msb, lsb):
            wrong.append(f"{bus} declared {declared.get(bus)} (netlist {msb}:{lsb})")
    wrong += [f"{bus} is no bus of the netlist" for bus in sorted(set(found) - set(ranges))]
    report.check(f"{view} widths", not wrong,
                 f"{first(wrong)}" if wrong else f"{len(ranges)} buses as in the netlist")


def check_files(report, folder):
    absent = [name for name in FILES if not (folder / name).is_file() or not (folder / name).stat().st_size]
    report.check("files", not absent, f"missing or empty: {first(absent)}" if absent else f"all {len(FILES)} present")
    return set(FILES) - set(absent)


def check_manifest(report, folder):
    lines = (folder / "manifest.tsv").read_text().splitlines()
    head = re.match(r"^# commit ([0-9a-f]{40})( dirty)?$", lines[0]) if lines else None
    report.check("manifest commit", bool(head), f"{head.group(1)[:12]}{' (dirty tree)' if head.group(2) else ''}"
                 if head else "no '# commit <sha>' line")
    if len(lines) < 2 or lines[1].split("\t") != ["file", "bytes", "sha256"]:
        report.check("manifest entries", False, "no 'file bytes sha256' header")
        return
    listed = {}
    for line in lines[2:]:
        name, size, digest = line.split("\t")
        listed[name] = (int(size), digest)
    present = {path.name for path in folder.iterdir() if path.name != "manifest.tsv"}
    problems = [f"{name} unlisted" for name in sorted(present - set(listed))]
    problems += [f"{name} absent" for name in sorted(set(listed) - present)]
    for name in sorted(present & set(listed)):
        digest = hashlib.sha256()
        with open(folder / name, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        if (folder / name).stat().st_size != listed[name][0] or digest.hexdigest() != listed[name][1]:
            problems.append(f"{name} differs")
    report.check("manifest entries", not problems,
                 first(problems) if problems else f"{len(listed)} files with their sizes and SHA-256")


def check_lef(report, size, pins, obstructions, rows):
    supply = [name for name in SUPPLIES if name in pins]
    layers = {name: sorted({layer for layer, _ in pins[name]["shapes"]}) for name in supply}
    report.check("fru.lef supply pins", supply == list(SUPPLIES) and all(
        layers[name] == list(SUPPLY_LAYERS) for name in supply),
        ", ".join(f"{name} on {' '.join(layers[name])} ({len(pins[name]['shapes'])} shapes)" for name in supply)
        or "no VDD or VSS")
    report.check("fru.lef obstructions", sorted(obstructions) == sorted(OBSTRUCTED),
                 f"layers {' '.join(sorted(obstructions)) or 'none'}, expected M1 to M7")

    # Hold every signal pin to the pin order
    wrong = []
    for name, direction, edge, layer, x, y, bus in rows:
        shapes = pins.get(name, {}).get("shapes", [])
        if not any(shape_layer == layer and abs((box[0] + box[2]) / 2 - x) < TOLERANCE
                   and abs((box[1] + box[3]) / 2 - y) < TOLERANCE for shape_layer, box in shapes):
            wrong.append(f"{name} ({layer} {x} {y})")
    report.check("fru.lef pin places", not wrong,
                 f"{len(wrong)} not as in fru.pins: {first(wrong)}" if wrong
                 else f"{len(rows)} pins on the layer and place of fru.pins, block {size[0]} x {size[1]} um")


def check_pin_order(report, rows, size, reference, ranges):
    compare_ports(report, "fru.pins", {row[0]: row[1] for row in rows}, reference)
    compare_widths(report, "fru.pins", {row[0]: row[1] for row in rows}, ranges)

    # Check the bus column, the edge of every pin and the order along each edge
    problems = []
    for name, direction, edge, layer, x, y, bus in rows:
        match = BIT.match(name)
        expected = f"{match.group(1)}[{ranges[match.group(1)][0]}:{ranges[match.group(1)][1]}]" \
            if match and match.group(1) in ranges else "-"
        if bus != expected:
            problems.append(f"{name} bus {bus} (netlist {expected})")
        gaps = {"west": x, "east": size[0] - x, "south": y, "north": size[1] - y}
        if edge not in EDGES or gaps[edge] > 1.0:
            problems.append(f"{name} is {gaps.get(edge, '?')} um from the {edge} edge")
    keys = [(EDGES.index(row[2]) if row[2] in EDGES else -1, row[5] if row[2] in ("west", "east") else row[4])
            for row in rows]
    disorder = [rows[index][0] for index in range(1, len(keys)) if keys[index] < keys[index - 1]]
    problems += [f"{name} out of order" for name in disorder]
    counts = {edge: sum(1 for row in rows if row[2] == edge) for edge in EDGES}
    report.check("fru.pins order", not problems, first(problems) if problems else
                 "by edge and along it: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))


def check_gds(report, top, labels, rows, reference, ranges, size):
    report.check("fru.gds top cell", top == "fru", f"top cell {top}")
    signal = {name: places for name, places in labels.items() if name not in SUPPLIES}
    compare_ports(report, "fru.gds labels", {name: None for name in signal}, reference, directions=False)
    compare_widths(report, "fru.gds labels", signal, ranges)
    supply = {name: sorted({place[0] for place in labels.get(name, [])}) for name in SUPPLIES}
    report.check("fru.gds supply labels", all(set(SUPPLY_LAYERS) <= set(layers) for layers in supply.values()),
                 ", ".join(f"{name} on {' '.join(layers) or 'nothing'}" for name, layers in supply.items()))
    wrong = []
    for name, direction, edge, layer, x, y, bus in rows:
        if not any(place[0] == layer and abs(place[1] - x) < TOLERANCE and abs(place[2] - y) < TOLERANCE
                   for place in labels.get(name, [])):
            wrong.append(f"{name} ({layer} {x} {y})")
    outside = [name for name, places in labels.items() for _, x, y in places
               if not (-TOLERANCE <= x <= size[0] + TOLERANCE and -TOLERANCE <= y <= size[1] + TOLERANCE)]
    report.check("fru.gds label places", not wrong and not outside,
                 f"{len(wrong)} not as in fru.pins: {first(wrong)}; outside the block: {first(outside)}"
                 if wrong or outside else f"{len(rows)} labels on the layer and place of fru.pins")


def check_sdc(report, path, reference):
    text = path.read_text()
    problems = []
    for number, line in enumerate(text.splitlines(), start=1):
        code = "" if line.lstrip().startswith("#") else line
        if re.match(r"^\s*source\b", code):
            problems.append(f"line {number} sources a file")
        if "/opt/signoff" in line:
            problems.append(f"line {number} names /opt/signoff")
        if re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", code):
            problems.append(f"line {number} calls a sign-off helper")
        if re.search(r"\$\w", re.sub(r"\{[^{}]*\}", "", code)) or "[expr" in code:
            problems.append(f"line {number} computes a value")
    clocks = re.findall(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s", text, re.M)
    if not clocks:
        problems.append("no create_clock with a plain period")
    names = []
    for group in re.findall(r"get_ports\s+\{([^}]*)\}", text):
        names += group.split()
    names += re.findall(r"get_ports\s+([^\s{}\[\]]+)\]", text)
    unknown = sorted({name for name in names if name not in reference})
    if unknown:
        problems.append(f"ports not in the netlist: {first(unknown)}")
    report.check(f"{path.name} standalone", not problems, first(problems) if problems else
                 f"{len(clocks)} clocks ({', '.join(name for name, _ in clocks)}), "
                 f"{len(set(names))} ports named, no source line or sign-off helper")


def check_scan(report, folder, reference, instances):
    chain_lines = (folder / "fru_scan_chains.tsv").read_text().splitlines()
    cell_lines = (folder / "fru_scan_cells.tsv").read_text().splitlines()
    if not chain_lines or chain_lines[0].split("\t") != ["chain", "scan_in", "scan_out", "flops", "clocks",
                                                         "lockup_latch", "lockup_before_bit", "scan_out_inverted"]:
        report.check("scan chains", False, "fru_scan_chains.tsv has an unexpected header")
        return
    if not cell_lines or cell_lines[0].split("\t") != ["chain", "bit", "instance", "cell", "clock", "inverted"]:
        report.check("scan chains", False, "fru_scan_cells.tsv has an unexpected header")
        return
    members = {}
    problems = []
    for line in cell_lines[1:]:
        chain, bit, instance, cell, clock, inverted = line.split("\t")
        members.setdefault(int(chain), []).append((bit, instance, cell))
        if instances.get(instance) != cell:
            problems.append(f"{instance} is a {instances.get(instance, 'missing cell')}, listed as {cell}")
    lengths = []
    for line in chain_lines[1:]:
        chain, scan_in, scan_out, flops, clocks, latch, before, inverted = line.split("\t")
        chain = int(chain)
        if reference.get(scan_in) != "input" or reference.get(scan_out) != "output":
            problems.append(f"chain {chain}: {scan_in} or {scan_out} is not a scan port of the netlist")
        flop_bits = [int(bit) for bit, _, _ in members.get(chain, []) if bit != "-"]
        if flop_bits != list(range(int(flops))):
            problems.append(f"chain {chain}: {len(flop_bits)} flops listed in order, {flops} given")
        elements = members.get(chain, [])
        latches = [(instance, elements[index + 1][0] if index + 1 < len(elements) else "end")
                   for index, (bit, instance, _) in enumerate(elements) if bit == "-"]
        if latches != ([(latch, before)] if latch != "-" else []):
            problems.append(f"chain {chain}: lockup latches {latches}, given {latch} before bit {before}")
        lengths.append(int(flops))
    scan_flops = sum(1 for cell in instances.values() if cell.startswith("SDFH"))
    if sum(lengths) != scan_flops:
        problems.append(f"{sum(lengths)} flops in chains, {scan_flops} scan flops in the netlist")
    report.check("scan chains", not problems and bool(lengths), first(problems) if problems else
                 f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, all {scan_flops} scan flops "
                 f"of the netlist")


def guarded(report, name, action):
    try:
        return action()
    except Exception as problem:
        report.check(name, False, f"cannot read: {type(problem).__name__}: {problem}")
        return None


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off package across its views")
    parser.add_argument("folder", type=Path, nargs="?", default=Path("build/fru/handoff"))
    args = parser.parse_args()
    folder = args.folder
    report = Report()

    # Check the files and the manifest
    if not folder.is_dir():
        report.check("files", False, f"no folder {folder}")
        print("handoff: FAIL, the package is missing")
        return 1
    present = check_files(report, folder)
    if "manifest.tsv" in present:
        guarded(report, "manifest", lambda: check_manifest(report, folder))

    # Read the netlist, which every view is held to
    netlist = guarded(report, "fru.v", lambda: read_verilog(folder / "fru.v")) if "fru.v" in present else None
    if netlist is None:
        report.check("fru.v", False, "no netlist to hold the views to")
        print(f"handoff: FAIL, {report.failures} of {report.checks} checks failed")
        return 1
    reference, ranges, instances = netlist
    report.check("fru.v ports", bool(reference), f"{len(reference)} ports in {len(ranges)} buses and "
                 f"{len(reference) - sum(abs(msb - lsb) + 1 for msb, lsb in ranges.values())} single bits, "
                 f"{len(instances)} cells")

    # Hold the pin order, the abstract and the layout to the netlist
    rows = guarded(report, "fru.pins", lambda: read_pins(folder / "fru.pins")) if "fru.pins" in present else None
    lef = guarded(report, "fru.lef", lambda: read_lef(folder / "fru.lef")) if "fru.lef" in present else None
    if lef:
        size, pins, obstructions = lef
        signal = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        compare_ports(report, "fru.lef", signal, reference)
        compare_widths(report, "fru.lef", signal, ranges)
        if rows is not None:
            check_lef(report, size, pins, obstructions, rows)
    if rows is not None:
        if lef:
            check_pin_order(report, rows, lef[0], reference, ranges)
        else:
            report.check("fru.pins order", False, "no block size without fru.lef")
    if "fru.gds" in present:
        print("handoff: reading the labels of fru.gds", flush=True)
        gds = guarded(report, "fru.gds", lambda: read_gds(folder / "fru.gds"))
        if gds and rows is not None and lef:
            check_gds(report, gds[0], gds[1], rows, reference, ranges, lef[0])
        elif gds:
            report.check("fru.gds label places", False, "no pin order or abstract to hold the labels to")

    # Hold the timing models and the parasitics to the netlist
    for corner in CORNERS:
        name = f"fru_{corner}.lib"
        liberty = guarded(report, name, lambda: read_liberty(folder / name)) if name in present else None
        if liberty:
            library, ports, declared = liberty
            report.check(f"{name} library", library == f"fru_{corner}", f"library {library}, cell fru")
            compare_ports(report, name, ports, reference)
            compare_widths(report, name, ports, ranges, declared)
    spef = guarded(report, "fru.spef", lambda: read_spef(folder / "fru.spef")) if "fru.spef" in present else None
    if spef:
        report.check("fru.spef design", spef[0] == "fru", f"design {spef[0]}")
        compare_ports(report, "fru.spef", spef[1], reference)
        compare_widths(report, "fru.spef", spef[1], ranges)

    # Check the constraints and the scan chains
    for mode in MODES:
        name = f"fru_{mode}.sdc"
        if name in present:
            guarded(report, name, lambda: check_sdc(report, folder / name, reference))
    if {"fru_scan_chains.tsv", "fru_scan_cells.tsv"} <= present:
        guarded(report, "scan chains", lambda: check_scan(report, folder, reference, instances))

    if report.failures:
        print(f"handoff: FAIL, {report.failures} of {report.checks} checks failed")
        return 1
    print(f"handoff: PASS, all {report.checks} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
