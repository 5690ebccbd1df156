#!/usr/bin/env python3
# Netlist with the scan_out gates held open

import re
import sys
from pathlib import Path

GATE = re.compile(r"(AND2x\d+_ASAP7_75t_[A-Z]+\s+\\?scan_out_gate_\d+\s*\((?:[^;]*?))\.B\s*\(\s*[^()]*?\s*\)", re.S)


def main():
    if len(sys.argv) != 2:
        print("usage: scan_out_ungated.py NETLIST")
        return 1
    path = Path(sys.argv[1])
    if not path.is_file():
        print(f"missing netlist {path}")
        return 1

    # Tie each gate's scan_mode input high, so that scan_out follows its chain in every mode
    text, count = GATE.subn(lambda match: match[1] + ".B(1'b1)", path.read_text())
    if count != 16:
        print(f"FAIL {count} scan_out gates found, expected 16")
        return 1
    path.write_text(text)
    print(f"scan_out_ungated: {count} gates held open in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
