#!/usr/bin/env python3
"""GDS of the routed design"""
import argparse
import collections
import os
import sys
import time

import klayout.db as db

from check_layout import read_config

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD", "SHIELD"}


def platform_inputs(config):
    """Technology, layer map, cell and macro views of the platform, by absolute path"""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tags = config["vt_tags"]
    macros = [config["bank_master"], config["stage_master"]]
    return {
        "layer map": [os.path.join(platform, "KLayout", "asap7.lyt")],
        "technology LEF": [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")],
        "cell LEF": [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in tags],
        "macro LEF": [os.path.join(platform, "lef", f"{name}.lef") for name in macros],
        "cell GDS": [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in tags],
    }, macros


def statements(path, sections):
    """Yield (section, statement words) for every statement of the given DEF sections"""
    section = None
    words = []
    with open(path) as stream:
        for line in stream:
            head = line.split(None, 2)
            if not head:
                continue
            if section is None:
                if head[0] in sections and len(head) > 1:
                    section = head[0]
                elif head[0] == "DESIGN" and len(head) > 1:
                    yield "DESIGN", head[1:2]
                continue
            if head[0] == "END" and len(head) > 1 and head[1] == section:
                section = None
                words = []
                continue
            words.extend(line.split())
            if words and words[-1] == ";":
                yield section, words
                words = []


def count_route(words, index, special, counts):
    """Count the wire runs, patches and vias of the route that starts at words[index]"""
    layer = words[index + 1]
    index += 2
    if special and words[index] not in ("(", "+", ";"):
        index += 1
    run = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            run += 1
            index = words.index(")", index) + 1
            continue
        if word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
            continue
        if word in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            index += 1 if word == "TAPER" else 2
            continue
        if run >= 2:
            counts["wires"][layer] += 1
        run = 0
        if word in ROUTE_STARTS or word in (";", "+"):
            return index
        if word in ("RECT", "VIRTUAL"):
            if word == "RECT":
                counts["rects"][layer] += 1
            index = words.index(")", index) + 1
            continue

        # Count a via, with its orientation and, in supply routes, its DO x BY y array
        number = 1
        index += 1
        if words[index] in ORIENTATIONS:
            index += 1
        if words[index] == "DO":
            number = int(words[index + 1]) * int(words[index + 3])
            index += 7
        counts["vias"][word] += number
        run = 1
    return index


def read_def_contents(path):
    """Design name, component masters and the counts of wires, patches, vias and pins of a DEF"""
    counts = {"wires": collections.Counter(), "rects": collections.Counter(), "vias": collections.Counter(),
              "pin shapes": collections.Counter()}
    design = None
    masters = collections.Counter()
    pins = set()
    for section, words in statements(path, ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")):
        if section == "DESIGN":
            design = words[0]
        elif section == "COMPONENTS":
            masters[words[2]] += 1
        elif section == "PINS":
            pins.add(words[1])
            for index, word in enumerate(words):
                if word in ("LAYER", "POLYGON") and index > 0 and words[index - 1] == "+":
                    counts["pin shapes"][words[index + 1]] += 1
        else:
            special = section == "SPECIALNETS"
            index = 0
            while index < len(words):
                word = words[index]
                if word in ROUTE_STARTS and index + 1 < len(words) and words[index + 1] not in ("(", "+", ";"):
                    index = count_route(words, index, special, counts)
                    continue
                if special and word == "+" and words[index + 1] in ("RECT", "POLYGON"):
                    counts["rects"][words[index + 2]] += 1
                index += 1
    return design, masters, pins, counts


def count_layout(layout, top, layer_names):
    """Counts of wires, patches, vias, pin shapes and labels in the top cell of a layout"""
    counts = {"wires": collections.Counter(), "rects": collections.Counter(), "vias": collections.Counter(),
              "pin shapes": collections.Counter()}
    labels = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = layer_names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        if name == "DIEAREA":
            continue
        for shape in top.shapes(index).each():
            if name.endswith(".LABEL") and shape.is_text():
                labels.add(shape.text_string)
            elif name.endswith(".PIN"):
                counts["pin shapes"][name[:-4]] += 1
            elif shape.is_path():
                counts["wires"][name] += 1
            elif shape.is_box() or shape.is_polygon():
                counts["rects"][name] += 1
    instances = collections.Counter()
    for instance in top.each_inst():
        cell_name = instance.cell.name
        if cell_name.startswith("VIA_"):
            counts["vias"][cell_name[4:]] += instance.size()
        else:
            instances[cell_name] += instance.size()
    return counts, labels, instances


def load_options(inputs):
    """Reader options of the platform's layer map with every LEF and cell GDS given by absolute path"""
    technology = db.Technology()
    technology.load(inputs["layer map"][0])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.lef_files = inputs["technology LEF"] + inputs["cell LEF"] + inputs["macro LEF"]
    # Take every cell's layout from the GDS files, never from the LEF. A master that no GDS holds, such as an
    # SRAM macro, becomes an empty cell.
    config.macro_resolution_mode = 2
    config.macro_layout_files = inputs["cell GDS"]
    config.via_cellname_prefix = "VIA_"
    options.lefdef_config = config
    return technology, options


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def compare(report, name, expected, found):
    missing = {key: expected[key] - found.get(key, 0) for key in expected if found.get(key, 0) < expected[key]}
    extra = {key: found[key] - expected.get(key, 0) for key in found if found[key] > expected.get(key, 0)}
    report.check(name, not missing and not extra,
                 f"{sum(expected.values())} in the DEF, {sum(found.values())} in the GDS, "
                 f"missing {dict(list(missing.items())[:5])}, extra {dict(list(extra.items())[:5])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    start = time.time()

    # Check the inputs
    if "FLOW_HOME" not in os.environ:
        sys.exit("gds_merge: FLOW_HOME is not set")
    if not os.path.isfile(arguments.config):
        sys.exit(f"gds_merge: {arguments.config} is missing")
    inputs, macros = platform_inputs(read_config(arguments.config))
    inputs["DEF"] = [os.path.abspath(arguments.def_file)]
    missing = [f"{kind} {path}" for kind, paths in inputs.items() for path in paths if not os.path.isfile(path)]
    for line in missing:
        print(f"gds_merge: missing {line}")
    if missing:
        return 1

    # Count what the DEF holds
    print(f"gds_merge: reading {arguments.def_file}")
    design, masters, pins, expected = read_def_contents(arguments.def_file)
    print(f"gds_merge: {sum(masters.values())} components of {len(masters)} masters, {len(pins)} pins, "
          f"{sum(expected['wires'].values())} wires, {sum(expected['vias'].values())} vias")

    # Read the DEF with the cells' layouts
    technology, options = load_options(inputs)
    layout = db.Layout()
    layout.read(inputs["DEF"][0], options)
    tops = layout.top_cells()
    report = Report()
    report.check("top cell", len(tops) == 1 and tops[0].name == design == "fru",
                 f"top cells {[cell.name for cell in tops]}, DEF design {design}")
    if len(tops) != 1:
        return 1
    top = tops[0]

    # Check that every master has a layout, but for the macros that ship without one
    empty = sorted(name for name in masters if name not in macros
                   and (layout.cell(name) is None or layout.cell(name).bbox().empty()))
    report.check("cell layouts", not empty, f"{len(masters) - len(empty)} of {len(masters)} masters have a layout, "
                 f"without one: {empty[:10]}")
    black_boxes = sorted(name for name in masters if name in macros)
    print(f"gds_merge: macros kept as empty cells: {black_boxes}")

    # Write the GDS and read it back
    writer = technology.save_layout_options
    writer.write_context_info = False
    writer.gds2_write_timestamps = False
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    partial = f"{arguments.out}.{os.getpid()}.partial"
    layout.write(partial, writer)
    written = db.Layout()
    written.read(partial)
    print(f"gds_merge: wrote {partial} in {time.time() - start:.0f} s, reading it back")
    tops = written.top_cells()
    top = tops[0] if len(tops) == 1 else None
    report.check("written top cell", top is not None and top.name == design,
                 f"top cells {[cell.name for cell in tops][:5]}")
    if top is None:
        os.remove(partial)
        return 1

    # Hold the written GDS to the DEF
    # GDS keeps only layer numbers, so take the names from the layer map that the DEF was read with
    layer_names = {(info.layer, info.datatype): info.name for info in map(layout.get_info, layout.layer_indexes())}
    found, labels, instances = count_layout(written, top, layer_names)
    report.check("top not empty", not top.bbox().empty() and sum(instances.values()) > 0,
                 f"bounding box {top.dbbox()}, {sum(instances.values())} cell instances")
    compare(report, "cell instances", masters, instances)
    compare(report, "wires", expected["wires"], found["wires"])
    compare(report, "patches", expected["rects"], found["rects"])
    compare(report, "vias", expected["vias"], found["vias"])
    compare(report, "pin shapes", expected["pin shapes"], found["pin shapes"])
    unlabelled = sorted(pins - labels)
    report.check("pin labels", not unlabelled, f"{len(pins) - len(unlabelled)} of {len(pins)} pins labelled, "
                 f"missing {unlabelled[:5]}")
    flattened = [cell.name for cell in written.each_cell() if cell.name in masters and cell.parent_cells() == 0]
    report.check("cells as instances", not flattened, f"masters not placed as instances: {flattened[:5]}")

    print(f"gds_merge: {report.failures} failed, {time.time() - start:.0f} s")
    if report.failures:
        os.remove(partial)
        return 1
    os.replace(partial, arguments.out)
    print(f"gds_merge: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
