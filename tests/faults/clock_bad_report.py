#!/usr/bin/env python3
# Deliberate test bug: damages a clock report so that the clock figures must fail

import sys
from pathlib import Path

kind, path = sys.argv[1], Path(sys.argv[2])
lines = path.read_text().splitlines()
changed = 0
registers = 0
out = []
for line in lines:
    words = line.split()

    # Show the core clock as ideal: not propagated and every arrival zero
    if kind == "ideal" and words[:2] == ["clock", "clk"]:
        words[5] = "0"
        changed += 1
    elif kind == "ideal" and words[:2] == ["sink", "clk"]:
        words[4:6] = ["0.0", "0.0"]

    # Delay every tenth register of the core clock by 200 ps
    elif kind == "skew" and words[:3] == ["sink", "clk", "register"]:
        registers += 1
        if registers % 10 == 0:
            words[4] = f"{float(words[4]) + 200.0:.3f}"
            changed += 1

    # Clock every SRAM 150 ps after its drivers
    elif kind == "lead" and words[:3] == ["sink", "clk", "sram"]:
        words[4] = f"{float(words[4]) + 150.0:.3f}"
        changed += 1

    # Cut the report short
    elif kind == "cut" and words == ["end"]:
        changed += 1
        continue
    out.append(" ".join(words))

if not changed:
    sys.exit(f"clock_bad_report: nothing to change for {kind} in {path}")
path.write_text("\n".join(out) + "\n")
print(f"clock_bad_report: {kind} fault written into {path} ({changed} lines)")
