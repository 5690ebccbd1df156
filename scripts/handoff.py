#!/usr/bin/env python3
# Hand-off package of the final block

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
import textwrap
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture", "bist")
FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLLx1_")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
AND_GATE = re.compile(r"^AND2x")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")


class HandoffError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def sources(build):
    views = build / "views"
    files = {"fru.gds": build / "final" / "fru.gds"}
    for name in ("fru.lef", "fru.v", "fru.pins", "fru.spef"):
        files[name] = views / name
    for corner in CORNERS:
        files[f"fru_{corner}.lib"] = views / f"fru_{corner}.lib"
    for mode in MODES:
        files[f"fru_{mode}.sdc"] = views / f"fru_{mode}.sdc"
    return files


def read_netlist(path):
    """Cells with their pin connections, and the pins on each net"""
    cells = {}
    nets = {}
    for cell, instance, body in INSTANCE.findall(path.read_text()):
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        instance = plain(instance)
        pins = {}
        for pin, value in CONNECTION.findall(body):
            if value.startswith("{"):
                continue
            pins[pin] = plain(value)
            nets.setdefault(pins[pin], []).append((instance, pin))
        cells[instance] = (cell, pins)
    return cells, nets


def read_chain_list(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance", "cell", "clock"]:
        raise HandoffError(f"{path}: unexpected header")
    chains = {}
    for line in lines[1:]:
        chain, position, instance, cell, clock = line.split("\t")
        chains.setdefault(int(chain), []).append((int(position), instance.replace("\\", ""), clock))
    return {chain: [entry[1:] for entry in sorted(entries)] for chain, entries in chains.items()}


def mode_nets(cells, nets):
    """Nets that carry scan_mode itself, from its port over buffers and pairs of inverters"""
    carried = set()
    queue = [("scan_mode", 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if (net, inversions) in seen:
            continue
        seen.add((net, inversions))
        if not inversions:
            carried.add(net)
        for instance, pin in nets.get(net, ()):
            cell, pins = cells[instance]
            if pin == "A" and "Y" in pins and (BUFFER.match(cell) or INVERTER.match(cell)):
                queue.append((pins["Y"], (inversions + bool(INVERTER.match(cell))) % 2))
    return carried


def follow(start, cells, nets, stop, mode):
    """Scan inputs, lockup latches and the stop port reached from a net over buffers, inverters and gates that
    scan_mode opens"""
    found = []
    queue = [(start, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == stop:
            found.append((None, inversions))
        for instance, pin in nets.get(net, ()):
            cell, pins = cells[instance]
            if (pin == "SI" and FLOP.match(cell)) or (pin == "D" and LATCH.match(cell)):
                found.append((instance, inversions))
            elif pin == "A" and "Y" in pins and (BUFFER.match(cell) or INVERTER.match(cell)):
                queue.append((pins["Y"], inversions + bool(INVERTER.match(cell))))
            # Follow an AND gate whose other input is scan_mode, which is 1 in shift
            elif pin in ("A", "B") and "Y" in pins and AND_GATE.match(cell) and \
                    pins.get("B" if pin == "A" else "A") in mode:
                queue.append((pins["Y"], inversions))
    return found


def trace_chain(chain, cells, nets, mode):
    """Elements of one chain from scan_in to scan_out, each with its polarity against the scan_in bit"""
    scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
    elements = []
    visited = set()
    net, polarity = scan_in, 0
    while True:
        found = follow(net, cells, nets, scan_out, mode)
        if len(found) != 1:
            names = [name or scan_out for name, _ in found]
            raise HandoffError(f"chain {chain}: {net} reaches {len(found)} scan inputs or ports: {names[:4]}")
        instance, inversions = found[0]
        polarity = (polarity + inversions) % 2
        if instance is None:
            return elements, polarity
        cell, pins = cells[instance]
        if instance in visited:
            raise HandoffError(f"chain {chain}: loops at {instance}")
        visited.add(instance)
        elements.append((instance, cell, polarity))

        # Step out through QN of a flop, which inverts, or Q of the latch
        if FLOP.match(cell):
            net, polarity = pins.get("QN"), 1 - polarity
        else:
            net = pins.get("Q")
        if net is None:
            raise HandoffError(f"chain {chain}: {instance} drives nothing")


def shift_clocks(path):
    clocks = re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports\s+\{?([^}\]\s]+)",
                        path.read_text())
    if not clocks:
        raise HandoffError(f"{path}: no clocks")
    return [(name, float(period), port) for name, period, port in clocks]


def write_scan(out, netlist, chain_list, shift_sdc):
    cells, nets = read_netlist(netlist)
    listed = read_chain_list(chain_list)
    clocks = shift_clocks(shift_sdc)
    flops = sum(1 for cell, _ in cells.values() if FLOP.match(cell))
    mode = mode_nets(cells, nets)
    print(f"handoff: {len(cells)} cells in {netlist.name}, {flops} scan flops, {len(listed)} chains listed, "
          f"scan_mode on {len(mode)} nets")

    # Trace every chain and hold it to the chain list
    summary = []
    rows = []
    for chain in sorted(listed):
        elements, out_polarity = trace_chain(chain, cells, nets, mode)
        names = [element[0] for element in elements]
        expected = [entry[0] for entry in listed[chain]]
        if names != expected:
            first = next((index for index, pair in enumerate(zip(names, expected)) if pair[0] != pair[1]),
                         min(len(names), len(expected)))
            raise HandoffError(f"chain {chain}: the netlist and {chain_list} part at element {first} "
                               f"({len(names)} against {len(expected)} elements)")
        clock_of = dict(listed[chain])
        bit = 0
        latches = []
        for instance, cell, polarity in elements:
            if LATCH.match(cell):
                latches.append((instance, bit))
                rows.append((chain, "-", instance, cell, clock_of[instance], polarity))
            else:
                rows.append((chain, bit, instance, cell, clock_of[instance], polarity))
                bit += 1
        if len(latches) > 1:
            raise HandoffError(f"chain {chain}: {len(latches)} lockup latches")
        latch, before = latches[0] if latches else ("-", "-")
        domains = [clock for clock, _, _ in clocks if any(clock_of[name] == clock for name in names)]
        summary.append((chain, f"scan_in[{chain}]", f"scan_out[{chain}]", bit, " ".join(domains), latch, before,
                        out_polarity))
        print(f"handoff: chain {chain}: {bit} flops, {len(latches)} lockup latches, scan_out "
              f"{'inverted' if out_polarity else 'true'}")

    traced = sum(entry[3] for entry in summary)
    if traced != flops:
        raise HandoffError(f"{traced} flops in chains, {flops} scan flops in the netlist")

    # Write the chains and their cells
    with open(out / "fru_scan_chains.tsv", "w") as stream:
        stream.write("chain\tscan_in\tscan_out\tflops\tclocks\tlockup_latch\tlockup_before_bit\tscan_out_inverted\n")
        for entry in summary:
            stream.write("\t".join(map(str, entry)) + "\n")
    with open(out / "fru_scan_cells.tsv", "w") as stream:
        stream.write("chain\tbit\tinstance\tcell\tclock\tinverted\n")
        for row in rows:
            stream.write("\t".join(map(str, row)) + "\n")
    return summary, clocks, flops


def lef_size(path):
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", path.read_text(), re.M)
    if not match:
        raise HandoffError(f"{path}: no SIZE")
    return float(match.group(1)), float(match.group(2))


def port_counts(path):
    counts = {}
    for line in path.read_text().splitlines():
        if line and not line.startswith("#"):
            direction = line.split()[1]
            counts[direction] = counts.get(direction, 0) + 1
    return counts


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        # Read the tree state without refreshing the index, which others may be writing
        changes = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain"], capture_output=True,
                                 text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as problem:
        raise HandoffError(f"cannot read the commit: {problem}")
    return head, len(changes)


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def write_readme(out, size, counts, summary, clocks, flops, head, changes):
    chain_clocks = {clock for entry in summary for clock in entry[4].split()}
    shift = " and ".join(f"{name} at {period / 1000:g} ns" for name, period, port in clocks if name in chain_clocks)
    state = f"with uncommitted changes in {changes} paths" if changes else "with a clean tree"
    files = [
        ("fru.gds", "layout of the block, standard cells as instances"),
        ("fru.lef", "abstract with signal pins, M8 and M9 supply pins and M1 to M7 obstructions"),
        ("fru.v", "scan- and BIST-inserted netlist, without tap, fill and decap cells"),
        ("fru.pins", "pin order: direction, edge, layer, position and bus of every signal port"),
        ("fru_SS.lib, fru_TT.lib, fru_FF.lib", "timing models of the func mode, one corner each"),
        ("fru.spef", "parasitics of the routed block, for every corner"),
        ("fru_func.sdc, fru_shift.sdc, fru_capture.sdc, fru_bist.sdc", "constraints of each mode, standalone"),
        ("fru_scan_chains.tsv", "scan chains: ports, length, lockup latch, clocks, polarity at scan_out"),
        ("fru_scan_cells.tsv", "order of the cells in each chain, with the polarity of each"),
        ("manifest.tsv", "size and SHA-256 of every file, and the commit"),
    ]
    chains = []
    for chain, scan_in, scan_out, length, _, latch, before, inverted in summary:
        if latch != "-":
            latch = f"{latch} before bit {before}"
        chains.append((chain, scan_in, scan_out, length, latch, "inverted" if inverted else "true"))
    sections = [
        ("fru hand-off", "=", [
            f"fru is a flat ASAP7 hard block of {size[0]:g} by {size[1]:g} um with {sum(counts.values())} signal "
            f"ports ({counts.get('input', 0)} inputs and {counts.get('output', 0)} outputs). The package was "
            f"assembled at commit {head} {state}. The ports and registers are described in the Leatherback-FRU "
            "interface, and what the chip top must provide in the Leatherback-FRU integration notes.",
        ]),
        ("Files", "-", [table(("File", "Contents"), files)]),
        ("Timing models", "-", [
            "Each model was written in a session with only its corner's cell libraries loaded, from the func "
            "constraints as written in fru_func.sdc less the input driving cells, so that your own drivers apply "
            "at the inputs.",
            "The constraints set 5% on-chip variation on cells and nets and 10% on the SRAM macros, and these "
            "derates were set when the models were written. They are contained in the setup and hold checks of "
            "the inputs, the minimum period and the minimum pulse width. They are not contained in the "
            "clock-to-output delays or in the clock insertion (max_clock_tree_path and min_clock_tree_path), "
            "which came out equal to the last digit in a model written without the derates (run s4, TT). Derate "
            "the block's delay arcs in the top (set_timing_derate -cell_delay on fru), and do not derate its "
            "checks again.",
            "The SRAM macros have a typical Liberty view only. The same typical SRAM timing stands in the SS, TT "
            "and FF models, widened only by the 10% derate where the checks contain it.",
        ]),
        ("Parasitics", "-", [
            "The platform's extraction rules hold one RC model, so fru.spef serves SS, TT and FF alike.",
        ]),
        ("Constraints", "-", [
            "The SDC files were written by the timer from the project's constraints as read on the final block. "
            "They hold plain numbers and source no other file. The port budgets carry a reference pin inside the "
            "block, the register whose clock arrives nearest the mean.",
        ]),
        ("Layout", "-", [
            "The two SRAM masters (fakeram_256x128 and fakeram7_64x256) are empty cells in fru.gds, because the "
            "kit has no layout for them. You must merge the macro layouts into cells of those names before a "
            "mask check or a merge of the chip.",
            "The LEF abstract obstructs M1 to M7 over the whole block. VDD and VSS are pinned on the M8 and M9 "
            "straps of the block's mesh, which your bumps feed. M8 and M9 carry no other wires.",
        ]),
        ("Scan", "-", [
            f"There are {len(summary)} chains of {min(entry[3] for entry in summary)} to "
            f"{max(entry[3] for entry in summary)} flops, {flops} in all. Shift with scan_mode and scan_en at 1 "
            f"and with {shift}, both rising at the start of the period.",
            "The scan flop (SDFHx1, and SDFHx2 to SDFHx4 where the flow upsized it) has only an inverted "
            "output, and each flop drives the next one's scan input from it, so the data inverts at every flop "
            "along a chain. The inverted column of fru_scan_cells.tsv "
            "is 1 for a cell that holds the complement of the bit applied at scan_in. Bit 0 is the flop next to "
            "scan_in, so after n shifts the first bit applied sits in bit n - 1. The last column below gives the "
            "polarity at scan_out.",
            "A lockup latch (DLLx1, transparent while its clock is low) on the clk tree sits where a chain passes "
            "from the clk flops to the s_axi_aclk flops. It adds no shift stage.",
            table(("Chain", "Scan in", "Scan out", "Flops", "Lockup latch", "At scan out"), chains),
        ]),
    ]
    lines = []
    for title, underline, paragraphs in sections:
        lines += [title, underline * len(title), ""]
        for paragraph in paragraphs:
            lines += [paragraph if paragraph.startswith("=") else textwrap.fill(paragraph, 110), ""]
    (out / "README.txt").write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Assemble the hand-off package of the final block")
    parser.add_argument("--build", type=Path, default=Path("build/fru"))
    parser.add_argument("--out", type=Path, default=Path("build/fru/handoff"))
    args = parser.parse_args()

    # Check the inputs
    files = sources(args.build)
    chain_list = args.build / "final" / "chains.tsv"
    missing = [str(path) for path in [*files.values(), chain_list] if not path.is_file() or not path.stat().st_size]
    for path in missing:
        print(f"handoff: FAIL {path} is missing or empty")
    if missing:
        return 1

    try:
        head, changes = commit()

        # Copy the views into an empty folder
        # Refuse to empty a folder that holds anything but an earlier package, so that a wrong --out cannot
        # remove a build.
        if args.out.exists():
            known = {*files, "README.txt", "manifest.tsv", "fru_scan_chains.tsv", "fru_scan_cells.tsv"}
            strange = sorted(path.name for path in args.out.iterdir() if path.name not in known)
            if strange:
                raise HandoffError(f"{args.out} holds other files than a package, such as {strange[0]}")
            shutil.rmtree(args.out)
        args.out.mkdir(parents=True)
        for name, path in files.items():
            shutil.copyfile(path, args.out / name)
            print(f"handoff: copied {path} ({path.stat().st_size} bytes)")

        # Describe the scan chains and the package
        summary, clocks, flops = write_scan(args.out, args.out / "fru.v", chain_list, args.out / "fru_shift.sdc")
        write_readme(args.out, lef_size(args.out / "fru.lef"), port_counts(args.out / "fru.pins"), summary, clocks,
                     flops, head, changes)
    except (HandoffError, OSError, ValueError) as problem:
        print(f"handoff: FAIL {problem}")
        return 1

    # List every file with its size and checksum
    entries = []
    for path in sorted(args.out.iterdir()):
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        entries.append((path.name, path.stat().st_size, digest.hexdigest()))
    with open(args.out / "manifest.tsv", "w") as stream:
        stream.write(f"# commit {head}{' dirty' if changes else ''}\n")
        stream.write("file\tbytes\tsha256\n")
        for entry in entries:
            stream.write("\t".join(map(str, entry)) + "\n")
    print(f"handoff: wrote {len(entries)} files and manifest.tsv to {args.out}, commit {head[:12]}"
          f"{' (dirty)' if changes else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
