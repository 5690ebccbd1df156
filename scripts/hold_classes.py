#!/usr/bin/env python3
# Hold buffer classes of a layout netlist

import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

HOLD_NAME = re.compile(r"^hold\d+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB|INV)")
MACRO = re.compile(r"^fakeram")
TIE = re.compile(r"^TIE(HI|LO)")
LATCH = re.compile(r"^DLL")
STATEMENT_INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
BUS_CONNECTION = re.compile(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
STAGE_NAME = {
    ".v": re.compile(r"^\s*\S+\s+(hold\d+)\s*\(", re.M),
    ".def": re.compile(r"^\s*-\s+(hold\d+)\s", re.M),
}
TEST_PORTS = {"scan_en", "scan_mode"}


def fail(message):
    print(f"hold_classes: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_directions(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    if not directions:
        fail("no pin directions found in the LEF files")
    return directions


def read_netlist(path):
    text = path.read_text()
    start = text.find("module ")
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        fail(f"{path}: no module found")
    header_end = text.find(";", start)
    ports = {}
    instances = {}
    for statement in text[header_end + 1:end].split(";"):
        if not statement.strip():
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for name in names.replace(",", " ").split():
                name = unescape(name)
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        instance = STATEMENT_INSTANCE.match(statement)
        if not instance:
            fail(f"{path}: cannot read the statement '{statement.strip()[:80]}'")
        cell, name, body = instance.groups()
        pins = {pin: unescape(net.strip()) for pin, net in CONNECTION.findall(body) if net}
        # Bus pins of the macros are joined most significant bit first
        for pin, nets in BUS_CONNECTION.findall(body):
            bits = [unescape(net.strip()) for net in nets.split(",")]
            for index, net in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = net
        instances[unescape(name)] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances found")
    return ports, instances


class Netlist:
    def __init__(self, ports, instances, directions):
        self.ports = ports
        self.instances = instances
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, kind in ports.items():
            if kind == "input":
                self.driver[name] = ("port", name)
            elif kind == "output":
                self.loads[name].append(("port", name))
        for name, (cell, pins) in instances.items():
            if cell not in directions:
                fail(f"no LEF macro for the cell {cell} of {name}")
            for pin, net in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    fail(f"{cell} has no pin {pin} in the LEF, used by {name}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.start_memo = {}
        self.end_memo = {}

    def cell(self, name):
        return self.instances[name][0]

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.directions[cell][pin] != "output"]

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.directions[cell][pin] == "output"]

    # Find the kinds of timing startpoints behind a net, through combinational cells
    def starts(self, net):
        if net in self.start_memo:
            return self.start_memo[net]
        self.start_memo[net] = frozenset()
        source = self.driver.get(net)
        if source is None:
            kinds = frozenset({"undriven"})
        elif source[0] == "port":
            base = re.sub(r"\[\d+\]$", "", source[1])
            kinds = frozenset({f"port {base}"})
        else:
            cell = self.cell(source[0])
            if MACRO.match(cell):
                kinds = frozenset({"SRAM"})
            elif SEQUENTIAL.match(cell):
                kinds = frozenset({"register"})
            elif TIE.match(cell):
                kinds = frozenset({"constant"})
            else:
                kinds = frozenset().union(*(self.starts(each) for each in self.inputs(source[0])))
        self.start_memo[net] = kinds
        return kinds

    # Find the kinds of timing endpoints ahead of a net, through combinational cells
    def ends(self, net):
        if net in self.end_memo:
            return self.end_memo[net]
        self.end_memo[net] = frozenset()
        kinds = set()
        for name, pin in self.loads.get(net, []):
            if name == "port":
                kinds.add("output port")
                continue
            cell = self.cell(name)
            if MACRO.match(cell):
                kinds.add("SRAM")
            elif LATCH.match(cell):
                kinds.add("latch " + pin)
            elif SEQUENTIAL.match(cell):
                kinds.add(pin)
            else:
                for each in self.outputs(name):
                    kinds |= self.ends(each)
        self.end_memo[net] = frozenset(kinds)
        return self.end_memo[net]


def classify(starts, ends):
    data_ports = {kind for kind in starts if kind.startswith("port ") and kind[5:] not in TEST_PORTS | {"scan_in"}}
    if not ends:
        return "unloaded"
    if ends <= {"SI", "latch D"}:
        return "scan shift, chain head" if "port scan_in" in starts else "scan shift, link"
    if ends <= {"SE"}:
        return "scan enable"
    if "SRAM" in ends:
        return "SRAM input"
    if "output port" in ends:
        return "output port"
    if "SI" in ends:
        return "shared shift and functional"
    if data_ports:
        return "input port" if starts <= {f"port {kind[5:]}" for kind in data_ports} else "input port and register"
    if starts & {"register", "SRAM"} and ends <= {"D", "SE", "ENA", "RESETN", "SETN"}:
        return "functional"
    return "other"


def read_chains(path):
    with path.open() as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0] != ["chain", "position", "instance", "cell", "clock"]:
        fail(f"{path}: not a chain table")
    chains = defaultdict(list)
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 5 or not row[0].isdigit() or not row[1].isdigit():
            fail(f"{path}:{number}: cannot read the line")
        chains[int(row[0])].append((int(row[1]), row[2].replace("\\", ""), row[3]))
    return {chain: sorted(elements) for chain, elements in chains.items()}


# Walk back from a scan input through buffers and inverters to the cell or port that drives it
def trace_link(netlist, net):
    holds = 0
    while True:
        source = netlist.driver.get(net)
        if source is None or source[0] == "port" or not BUFFER.match(netlist.cell(source[0])):
            return source, holds
        if HOLD_NAME.match(source[0]):
            holds += 1
        net = netlist.inputs(source[0])[0]


# List the clock tree drivers from a register's clock pin up to the port
def clock_path(netlist, name, memo):
    first = netlist.instances[name][1].get("CLK")
    if first in memo:
        return memo[first]
    path = []
    net = first
    while net is not None:
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            path.append(source[1] if source else "undriven")
            break
        driver = source[0]
        path.append(driver)
        cell, pins = netlist.instances[driver]
        net = pins.get("CLK") if cell.startswith("ICG") else (netlist.inputs(driver) or [None])[0]
    memo[first] = path
    return path


def link_kind(netlist, launch, capture, memo):
    launch_path = clock_path(netlist, launch, memo)
    capture_path = clock_path(netlist, capture, memo)
    if launch_path[0] == capture_path[0]:
        return "same leaf"
    gates = [[each for each in path if each in netlist.instances and netlist.cell(each).startswith("ICG")]
             for path in (launch_path, capture_path)]
    if not gates[0] and not gates[1]:
        return "two ungated leaves"
    if gates[0] and gates[1]:
        return "two leaves of one gate" if gates[0][0] == gates[1][0] else "two clock gates"
    return "gated and ungated"


def quantiles(values):
    if len(values) < 2:
        return " ".join(f"{value:.1f}" for value in values)
    cuts = statistics.quantiles(values, n=20, method="inclusive")
    return f"{min(values):.1f} / {cuts[1]:.1f} / {statistics.median(values):.1f} / {cuts[17]:.1f} / {max(values):.1f}"


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="Count hold buffers by class and by the stage that inserted them")
    parser.add_argument("netlist", type=Path, help="final netlist")
    parser.add_argument("chains", type=Path, help="chain table in shift order")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=FILE",
                        help="earlier stage netlist or DEF, in flow order; buffers in none are given to --last-stage")
    parser.add_argument("--last-stage", default="route")
    parser.add_argument("--links", type=Path, help="link timing table written by flow/hold_classes.tcl")
    parser.add_argument("--paths", type=Path, help="worst hold path of each buffer, written by flow/hold_classes.tcl")
    parser.add_argument("--margin", type=float, default=5.0, help="hold margin of the repair, ps")
    options = parser.parse_args()

    for path in [options.netlist, options.chains, *options.lef]:
        if not path.is_file():
            fail(f"{path} is missing")

    print(f"hold_classes: reading {options.netlist}", flush=True)
    directions = read_directions(options.lef)
    netlist = Netlist(*read_netlist(options.netlist), directions)
    holds = sorted(name for name in netlist.instances if HOLD_NAME.match(name))
    if not holds:
        fail(f"{options.netlist}: no hold buffers (instances named holdN)")
    print(f"hold_classes: {len(netlist.instances)} instances, {len(holds)} hold buffers", flush=True)

    # Give each buffer the first stage whose netlist holds its name
    stage_of = {}
    stage_names = []
    for item in options.stage:
        stage, _, file_name = item.partition("=")
        path = Path(file_name)
        if not stage or not path.is_file():
            fail(f"--stage {item}: expected NAME=FILE with an existing file")
        pattern = STAGE_NAME.get(path.suffix)
        if pattern is None:
            fail(f"--stage {item}: the file must be a .v netlist or a .def")
        names = set(pattern.findall(path.read_text()))
        stage_names.append((stage, len(names)))
        for name in names:
            stage_of.setdefault(name, stage)
    stages = [stage for stage, _ in stage_names] + [options.last_stage]

    # Classify each buffer by the kinds of startpoints behind it and endpoints ahead of it
    classes = {}
    for name in holds:
        cell, pins = netlist.instances[name]
        if "A" not in pins or "Y" not in pins:
            fail(f"{name} ({cell}) is not connected as a buffer")
        classes[name] = classify(netlist.starts(pins["A"]), netlist.ends(pins["Y"]))
    table = Counter((classes[name], stage_of.get(name, options.last_stage)) for name in holds)
    cells = Counter(netlist.cell(name) for name in holds)

    print()
    print("Hold buffers by class and stage")
    width = max(len(kind) for kind in classes.values())
    print(f"{'class':<{width}}  " + "  ".join(f"{stage:>7}" for stage in stages) + "    total")
    for kind in sorted(set(classes.values()), key=lambda each: -sum(table[each, stage] for stage in stages)):
        counts = [table[kind, stage] for stage in stages]
        print(f"{kind:<{width}}  " + "  ".join(f"{count:>7}" for count in counts) + f"  {sum(counts):>7}")
    totals = [sum(table[kind, stage] for kind in set(classes.values())) for stage in stages]
    print(f"{'total':<{width}}  " + "  ".join(f"{count:>7}" for count in totals) + f"  {sum(totals):>7}")
    odd = [name for name in holds if classes[name] in ("other", "unloaded")]
    if odd:
        fail(f"{len(odd)} buffers of no known class, such as {' '.join(odd[:5])}")
    for stage, count in stage_names:
        kept = sum(1 for name in holds if stage_of.get(name) == stage)
        print(f"{stage}: {count} hold buffers in its netlist, {kept} of them first seen there and still present")
    print("cells: " + ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items())))

    # Check every chain link and count its hold buffers
    chains = read_chains(options.chains)
    memo = {}
    links = []
    problems = 0
    for chain, elements in sorted(chains.items()):
        previous = None
        for position, name, cell in elements:
            if name not in netlist.instances:
                fail(f"chain {chain} position {position}: no instance {name} in the netlist")
            pin = "D" if LATCH.match(cell) else "SI"
            source, hold_count = trace_link(netlist, netlist.instances[name][1].get(pin))
            if previous is None:
                expected = f"scan_in[{chain}]"
                found = source[1] if source and source[0] == "port" else None
                kind = "chain head"
            else:
                expected = previous
                found = source[0] if source else None
                kind = link_kind(netlist, previous, name, memo) if not LATCH.match(cell) \
                    and not LATCH.match(netlist.cell(previous)) else "lockup latch"
            if found != expected:
                problems += 1
                if problems <= 5:
                    print(f"hold_classes: chain {chain} position {position}: {name}/{pin} is driven from {found}, "
                          f"expected {expected}")
            links.append((chain, position, name, kind, hold_count))
            previous = name
    if problems:
        fail(f"{problems} chain inputs are not driven by their predecessor in {options.chains}")

    print()
    print("Scan links by clock relation")
    kinds = Counter(link[3] for link in links)
    buffered = Counter(link[3] for link in links if link[4])
    buffers = Counter()
    for link in links:
        buffers[link[3]] += link[4]
    print(f"{'relation':<28} {'links':>7} {'buffered':>9} {'buffers':>8}")
    for kind, count in kinds.most_common():
        print(f"{kind:<28} {count:>7} {buffered[kind]:>9} {buffers[kind]:>8}")
    print(f"{'total':<28} {sum(kinds.values()):>7} {sum(buffered.values()):>9} {sum(buffers.values()):>8}")
    histogram = Counter(link[4] for link in links)
    print("buffers per link: " + ", ".join(f"{count} on {histogram[count]}" for count in sorted(histogram)))

    if options.paths:
        report_paths(options.paths, netlist, classes, memo)
    if options.links:
        report_timing(options.links, {link[2].replace("\\", ""): link[3] for link in links}, options.margin)
    return 0


# Compare each buffer's class with its worst hold path from flow/hold_classes.tcl
def report_paths(path, netlist, classes, memo):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or not {"buffer", "start", "end"} <= set(rows[0]):
        fail(f"{path}: not a buffer path table")
    if {row["buffer"] for row in rows} != set(classes):
        fail(f"{path}: its buffers are not those of the netlist")

    def kind(pin):
        if "/" not in pin:
            return re.sub(r"\[\d+\]$", "", pin)
        name, port = pin.rsplit("/", 1)
        if name in netlist.instances and MACRO.match(netlist.cell(name)):
            return "SRAM"
        return port

    slacks = defaultdict(list)
    for row in rows:
        start, end = row["start"], row["end"]
        relation = ""
        if kind(start) in ("QN", "Q") and kind(end) in ("D", "SI"):
            relation = link_kind(netlist, start.rsplit("/", 1)[0], end.rsplit("/", 1)[0], memo)
        try:
            slack = float(row["slack"])
        except ValueError:
            fail(f"{path}: no slack for {row['buffer']}")
        slacks[classes[row["buffer"]], f"{kind(start)} to {kind(end)}", relation].append(slack)
    print()
    print(f"Worst hold path through each buffer, from {path}")
    print(f"{'class':<28} {'path':<20} {'clock relation':<24} {'buffers':>8} {'median slack':>13}")
    for (kind_name, route, relation), values in sorted(slacks.items(), key=lambda item: -len(item[1])):
        print(f"{kind_name:<28} {route:<20} {relation:<24} {len(values):>8} {statistics.median(values):>13.1f}")


# Summarize the link timing from flow/hold_classes.tcl by clock relation
def report_timing(path, relation, margin):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    needed = {"capture", "launch_early", "launch_late", "capture_early", "capture_late", "crpr", "slack", "hold_delay",
              "clock_to_output", "hold_time", "hold_buffers", "launch_x", "launch_y", "capture_x", "capture_y"}
    if not rows or not needed <= set(rows[0]):
        fail(f"{path}: not a link timing table")
    groups = defaultdict(list)
    for row in rows:
        name = row["capture"].replace("\\", "")
        if name not in relation:
            fail(f"{path}: {name} is in no chain")
        if row["launch_early"] == "NA" or relation[name] in ("chain head", "lockup latch"):
            continue
        try:
            values = {key: float(row[key]) for key in needed - {"capture"}}
        except ValueError:
            fail(f"{path}: cannot read the row of {name}")
        groups[relation[name]].append(values)
    print()
    print(f"Link timing from {path} (ps, minimum / 10% / median / 90% / maximum)")
    for kind, group in sorted(groups.items(), key=lambda item: -len(item[1])):
        nominal = [(row["capture_early"] + row["capture_late"] - row["launch_early"] - row["launch_late"]) / 2
                   for row in group]
        timed = [row["capture_late"] - row["launch_early"] - row["crpr"] for row in group]
        bare = [row["slack"] - row["hold_delay"] for row in group]
        print(f"{kind} ({len(group)} links)")
        lines = [
            ("capture minus launch, mean of early and late", nominal),
            ("capture minus launch, as timed after CRPR", timed),
            ("pessimism removed by CRPR", [row["crpr"] for row in group]),
            ("clock to output", [row["clock_to_output"] for row in group]),
            ("scan input hold time", [row["hold_time"] for row in group]),
            ("hold slack", [row["slack"] for row in group]),
            ("hold slack of the links with buffers", [row["slack"] for row in group if row["hold_buffers"] > 0]),
            ("hold slack less the hold buffers' delay", bare),
        ]
        for label, values in lines:
            if values:
                print(f"  {label:<44} {quantiles(values)}")
        print(f"  links below 0 ps / below the {margin:g} ps margin without buffers: "
              f"{sum(value < 0 for value in bare)} / {sum(value < margin for value in bare)}")

    # Total the links and their length from flop to flop
    every = [row for group in groups.values() for row in group]
    bare = [row["slack"] - row["hold_delay"] for row in every]
    length = sum(abs(row["launch_x"] - row["capture_x"]) + abs(row["launch_y"] - row["capture_y"]) for row in every)
    print(f"all links ({len(every)}): {sum(value < 0 for value in bare)} below 0 ps and "
          f"{sum(value < margin for value in bare)} below the {margin:g} ps margin without buffers, "
          f"{length:,.0f} um from flop to flop")


if __name__ == "__main__":
    sys.exit(main())
