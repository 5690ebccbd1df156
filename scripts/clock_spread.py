#!/usr/bin/env python3
"""Where the clk arrivals at the registers spread: clock gates, tree depth and leaves"""
import argparse
import collections
import re
import statistics
import sys


def read_netlist(path):
    """Cells, the driver of each net, and the loads of each net"""
    text = open(path).read()
    cells, output_net = {}, {}
    loads = collections.defaultdict(list)
    clock_net = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip().lstrip("\\")
            if pin in ("Y", "GCLK"):
                output_net[name] = net
            elif pin in ("A", "CLK"):
                loads[net].append((name, pin))
                if pin == "CLK":
                    clock_net[name] = net
    if not cells:
        raise ValueError(f"{path}: no cells")
    return cells, output_net, loads, clock_net


def gated_registers(cells, output_net, loads):
    """Registers behind each clock gate, through buffers"""
    below = {}
    for gate in (name for name, cell in cells.items() if cell.startswith("ICG")):
        registers, pending = [], [output_net[gate]]
        while pending:
            net = pending.pop()
            for name, pin in loads.get(net, ()):
                cell = cells[name]
                if cell.startswith("BUF") and name in output_net:
                    pending.append(output_net[name])
                elif pin == "CLK" and not cell.startswith("ICG"):
                    registers.append(name)
        below[gate] = registers
    return below


def read_arrivals(path):
    """Late clk arrival and depth of each register in a clock report"""
    arrivals, corner = {}, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["clock_report", "corner"]:
                corner = words[2]
            elif len(words) == 7 and words[0] == "sink" and words[1] == "clk" and words[2] == "register":
                if words[4] == "none":
                    raise ValueError(f"{path}: {words[3]} has no arrival")
                arrivals[words[3].rsplit("/", 1)[0]] = (float(words[4]), int(words[6]))
    if corner is None or not arrivals:
        raise ValueError(f"{path}: no corner or no clk registers")
    return corner, arrivals


def spread(values):
    values = sorted(values)
    count = len(values)
    return (f"{count} registers, {values[0]:.1f} to {values[-1]:.1f} ps (spread {values[-1] - values[0]:.1f}), "
            f"mean {statistics.fmean(values):.1f}, 1st to 99th percentile {values[count // 100]:.1f} to "
            f"{values[(99 * count) // 100]:.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    print(f"clock_spread: reading {arguments.netlist}")
    cells, output_net, loads, clock_net = read_netlist(arguments.netlist)
    below = gated_registers(cells, output_net, loads)
    gated = {register for registers in below.values() for register in registers}
    print(f"clock_spread: {len(below)} clock gates with {len(gated)} registers behind them")

    for path in arguments.reports:
        corner, arrivals = read_arrivals(path)
        missing = [name for name in arrivals if name not in cells]
        if missing:
            sys.exit(f"clock_spread: FAIL {len(missing)} registers of {path} are not in the netlist: {missing[:3]}")
        print(f"{corner} all: {spread(value for value, _ in arrivals.values())}")
        print(f"{corner} free: {spread(value for name, (value, _) in arrivals.items() if name not in gated)}")
        print(f"{corner} gated: {spread(value for name, (value, _) in arrivals.items() if name in gated)}")
        for depth in sorted({depth for _, depth in arrivals.values()}):
            print(f"{corner} depth {depth}: {spread(value for value, d in arrivals.values() if d == depth)}")

        # Leaves and clock gates by mean arrival
        leaves = collections.defaultdict(list)
        for name, (value, _) in arrivals.items():
            leaves[clock_net[name]].append(value)
        within = sorted(max(values) - min(values) for values in leaves.values())
        means = sorted(statistics.fmean(values) for values in leaves.values())
        print(f"{corner} leaves: {len(leaves)}, mean arrivals {means[0]:.1f} to {means[-1]:.1f} ps, spread within "
              f"a leaf median {within[len(within) // 2]:.1f} and at most {within[-1]:.1f} ps")
        groups = sorted((statistics.fmean(arrivals[r][0] for r in registers), len(registers), gate, registers[0])
                        for gate, registers in below.items() if registers)
        print(f"{corner} clock gates: mean arrival of their registers {groups[0][0]:.1f} to {groups[-1][0]:.1f} ps")
        for mean, count, gate, example in groups[-3:]:
            print(f"{corner}   late gate {gate}: {count} registers at {mean:.1f} ps, such as {example}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
