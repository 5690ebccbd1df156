#!/usr/bin/env python3
# SLVT share of a netlist or DEF

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 25.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\w+_ASAP7_75t_(\w+)$")

# Taps, fill and decap carry no logic and would dilute the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_def(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section[2], re.M)
    if len(masters) != int(section[1]):
        raise ValueError(f"COMPONENTS says {section[1]} but {len(masters)} were read")
    return masters


def masters_from_verilog(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if not modules:
        raise ValueError("no module")
    masters = []
    for body in modules:
        masters += re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", body, re.M)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "logic", "supply0", "supply1"}
    return [name for name in masters if name not in keywords]


def share(path):
    text = path.read_text(errors="replace")
    masters = masters_from_def(text) if path.suffix == ".def" else masters_from_verilog(text)
    counts = Counter()
    for master in masters:
        found = CELL.match(master)
        if not found:
            counts["other"] += 1
            continue
        if found[1] not in FLAVOURS:
            raise ValueError(f"unknown threshold flavour in {master}")
        if PHYSICAL.match(master):
            counts["physical"] += 1
            continue
        counts[FLAVOURS[found[1]]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the logic cells of an ASAP7 netlist or DEF.")
    parser.add_argument("design", type=Path, help="a .def or a Verilog netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest share in percent (default %(default)s)")
    args = parser.parse_args()

    # Read the design
    print(f"slvt_share: reading {args.design}", flush=True)
    try:
        counts = share(args.design)
    except (OSError, ValueError) as error:
        print(f"slvt_share: FAIL, cannot read {args.design}: {error}")
        return 1

    # Count the flavours
    logic = sum(counts[name] for name in FLAVOURS.values())
    for name in [*FLAVOURS.values(), "physical", "other"]:
        print(f"slvt_share: {name:8} {counts[name]:8}")
    if logic == 0:
        print("slvt_share: FAIL, no ASAP7 logic cell found")
        return 1

    # Judge the share
    percent = 100.0 * counts["SLVT"] / logic
    verdict = "PASS" if percent <= args.limit else "FAIL"
    print(f"slvt_share: {verdict}, SLVT {counts['SLVT']} of {logic} logic cells = {percent:.2f}% (limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
