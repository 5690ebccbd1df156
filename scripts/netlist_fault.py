#!/usr/bin/env python3
# Netlist copy with one register held at its power-up state

import argparse
import fnmatch
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
HOLD_NET = "netsim_hold"


def main():
    parser = argparse.ArgumentParser(description="Feed one register's D from its own inverted QN, so that it keeps "
                                     "the state it starts in, as a register without reset would")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--hold", required=True, help="instance name or pattern, without the leading backslash")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # Find the register
    if not args.netlist.is_file():
        print(f"missing netlist {args.netlist}")
        return 1
    text = args.netlist.read_text()
    found = []
    for match in INSTANCE.finditer(text):
        name = match[2].lstrip("\\")
        if fnmatch.fnmatchcase(name, args.hold):
            found.append(match)
    if len(found) != 1:
        print(f"{len(found)} instances match {args.hold}, expected one: "
              + ", ".join(match[2] for match in found[:10]))
        return 1
    match = found[0]
    pins = dict(PIN.findall(match[3]))
    if "D" not in pins or "QN" not in pins:
        print(f"{match[2]} ({match[1]}) has no D and QN pins")
        return 1

    # Rewire D and add the inverter as a plain assignment at the end of the module
    body = PIN.sub(lambda pin: f".D({HOLD_NET})" if pin[1] == "D" else pin[0], match[3])
    instance = match[0].replace(match[3], body)
    end = text.rindex("endmodule")
    text = (text[:match.start()] + instance + text[match.end():end]
            + f" wire {HOLD_NET};\n assign {HOLD_NET} = ~{pins['QN']};\n" + text[end:])
    args.out.write_text(text)
    print(f"{match[2].lstrip(chr(92))} ({match[1]}): D was {pins['D']}, now ~{pins['QN']}, so it holds its state")
    return 0


if __name__ == "__main__":
    sys.exit(main())
