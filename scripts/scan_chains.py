#!/usr/bin/env python3
# Scan chain list as testbench tables

import argparse
import re
import sys
from pathlib import Path

NUM_CHAINS = 16
HEADER = ["chain", "position", "instance", "cell", "clock"]
FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLLx1_")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise ValueError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0].isdigit() or not fields[1].isdigit():
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        chains.setdefault(chain, []).append((position, unescape(fields[2]), fields[3], fields[4]))
    return chains


def check_chains(chains, cells):
    problems = []
    if sorted(chains) != list(range(NUM_CHAINS)):
        problems.append(f"chains {sorted(chains)}, expected 0 to {NUM_CHAINS - 1}")
    listed = set()
    for chain, elements in sorted(chains.items()):
        elements.sort()
        if [element[0] for element in elements] != list(range(len(elements))):
            problems.append(f"chain {chain}: positions are not 0 to {len(elements) - 1} once each")
        latches = [element for element in elements if LATCH.match(element[2])]
        if len(latches) > 1:
            problems.append(f"chain {chain}: {len(latches)} lockup latches")
        last_clock = None
        latch_since = False
        for position, name, cell, clock in elements:
            if not FLOP.match(cell) and not LATCH.match(cell):
                problems.append(f"chain {chain} position {position}: {name} is a {cell}, neither scan flop nor latch")
            if name in listed:
                problems.append(f"chain {chain} position {position}: {name} is listed twice")
            listed.add(name)
            if name not in cells:
                problems.append(f"chain {chain} position {position}: no instance {name} in the netlist")
            elif bool(FLOP.match(cells[name])) != bool(FLOP.match(cell)) or \
                    bool(LATCH.match(cells[name])) != bool(LATCH.match(cell)):
                problems.append(f"chain {chain} position {position}: {name} is a {cells[name]} in the netlist, "
                                f"listed as {cell}")

            # A change of clock tree between two flops needs the latch between them
            if LATCH.match(cell):
                latch_since = True
                continue
            if last_clock is not None and clock != last_clock and not latch_since:
                problems.append(f"chain {chain} position {position}: passes from {last_clock} to {clock} "
                                f"without a lockup latch")
            last_clock = clock
            latch_since = False
    return problems


def corrupt(chains, fault):
    kind, _, chain = fault.partition(":")
    if kind not in ("short", "swap") or not chain.isdigit() or int(chain) not in chains:
        raise ValueError(f"fault {fault}: expected short:N or swap:N with N a chain")
    elements = sorted(chains[int(chain)])
    flops = [index for index, element in enumerate(elements) if FLOP.match(element[2])]
    if kind == "short":
        dropped = elements.pop(flops[-1])
        elements = [(position, *element[1:]) for position, element in enumerate(elements)]
        print(f"fault: chain {chain} listed without its last flop {dropped[1]}")
    else:
        middle = next(index for index in flops[len(flops) // 2:] if index + 1 in flops)
        first, second = elements[middle], elements[middle + 1]
        elements[middle] = (first[0], *second[1:])
        elements[middle + 1] = (second[0], *first[1:])
        print(f"fault: chain {chain} lists {first[1]} and {second[1]} swapped at positions {first[0]} and "
              f"{second[0]}")
    chains[int(chain)] = elements


def quote(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def write_tables(chains, path):
    elements = [(chain, *element) for chain in range(NUM_CHAINS) for element in chains[chain]]
    flops = [sum(1 for element in chains[chain] if FLOP.match(element[2])) for chain in range(NUM_CHAINS)]
    lines = [
        f"localparam int NUM_CHAINS = {NUM_CHAINS};",
        f"localparam int LISTED_FLOPS [NUM_CHAINS] = '{{{', '.join(map(str, flops))}}};",
        f"localparam int NUM_ELEMENTS = {len(elements)};",
    ]

    # Flops from scan_in up to each element: its value is the bit that many edges old, inverted that often
    depth = []
    for chain in range(NUM_CHAINS):
        count = 0
        for _, name, cell, _ in chains[chain]:
            if FLOP.match(cell):
                count += 1
            depth.append(count)
    lines.append(f"localparam int ELEMENT_CHAIN [NUM_ELEMENTS] = '{{{', '.join(str(e[0]) for e in elements)}}};")
    lines.append(f"localparam int ELEMENT_POSITION [NUM_ELEMENTS] = '{{{', '.join(str(e[1]) for e in elements)}}};")
    lines.append(f"localparam int ELEMENT_DEPTH [NUM_ELEMENTS] = '{{{', '.join(map(str, depth))}}};")
    names = ", ".join(quote(element[2]) for element in elements)
    lines.append(f"localparam string ELEMENT_NAME [NUM_ELEMENTS] = '{{{names}}};")

    # Read every element's output in place
    lines.append("wire [NUM_ELEMENTS-1:0] element_value;")
    for index, (_, _, name, cell, _) in enumerate(elements):
        pin = "QN" if FLOP.match(cell) else "Q"
        lines.append(f"assign element_value[{index}] = dut.\\{name} .{pin};")
    path.write_text("\n".join(lines) + "\n")
    return flops


def main():
    parser = argparse.ArgumentParser(description="Check a scan chain list against the netlist and write it as "
                                     "testbench tables")
    parser.add_argument("chains", type=Path)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--fault", help="short:N or swap:N, to corrupt chain N of the list")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # Read both files
    for path in (args.chains, args.netlist):
        if not path.is_file():
            print(f"missing file {path}")
            return 1
    try:
        chains = read_chains(args.chains)
    except ValueError as problem:
        print(problem)
        return 1
    cells = {unescape(name.lstrip("\\")): cell for cell, name in INSTANCE.findall(args.netlist.read_text())}

    # Corrupt on request, then check
    if args.fault:
        try:
            corrupt(chains, args.fault)
        except ValueError as problem:
            print(problem)
            return 1
    problems = check_chains(chains, cells)
    for problem in problems[:20]:
        print(problem)
    if problems:
        print(f"{len(problems)} problems in {args.chains}")
        return 1

    # Report and write
    flops = write_tables(chains, args.out)
    listed = {element[1] for elements in chains.values() for element in elements}
    unlisted = sorted(name for name, cell in cells.items() if FLOP.match(cell) and name not in listed)
    latches = sum(1 for elements in chains.values() for element in elements if LATCH.match(element[2]))
    resized = sum(1 for elements in chains.values() for element in elements if cells[element[1]] != element[2])
    print(f"{len(chains)} chains of {min(flops)} to {max(flops)} flops, {sum(flops)} flops and {latches} lockup "
          f"latches listed")
    if resized:
        print(f"note: {resized} listed elements have another size or threshold voltage in the netlist")
    if unlisted:
        print(f"note: {len(unlisted)} scan flops of the netlist are in no chain, such as {unlisted[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
