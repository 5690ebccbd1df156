#!/usr/bin/env python3
# Deliberate test bug: swaps the direction of one port in one hand-off view

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
port = sys.argv[2] if len(sys.argv) > 2 else "tap_tdo"
swap = {"input": "output", "output": "input", "INPUT": "OUTPUT", "OUTPUT": "INPUT"}

# Turn the DIRECTION of the pin in a LEF abstract
if path.suffix == ".lef":
    pattern = rf"(?ms)(^\s*PIN {re.escape(port)}\n.*?DIRECTION )(INPUT|OUTPUT)(\b.*?^\s*END {re.escape(port)}\n)"

# Turn the declaration of the port in a Verilog netlist
elif path.suffix == ".v":
    pattern = rf"(?m)(^\s*)(input|output)(\s+(?:\[\d+:\d+\]\s+)?{re.escape(port)}\s*;)"

# Turn the direction column of the pin order
elif path.suffix == ".pins":
    pattern = rf"(?m)(^{re.escape(port)}\s+)(input|output)(\s)"
else:
    sys.exit(f"handoff_swap_direction: no rule for {path.suffix} files")

text, count = re.subn(pattern, lambda match: match.group(1) + swap[match.group(2)] + match.group(3), path.read_text(),
                      count=1)
if not count:
    sys.exit(f"handoff_swap_direction: {port} not found in {path}")
path.write_text(text)
print(f"handoff_swap_direction: swapped the direction of {port} in {path}")
