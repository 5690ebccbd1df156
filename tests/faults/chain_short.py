#!/usr/bin/env python3
# Deliberate test bug: drops the last flop of chain 3 from a chain list, so that the scan shift simulation must fail

import sys
from pathlib import Path

path = Path(sys.argv[1])
lines = path.read_text().splitlines(keepends=True)
rows = [index for index, line in enumerate(lines[1:], 1) if line.split("\t")[0] == "3"]
if not rows:
    sys.exit(f"chain_short: no chain 3 in {path}")
del lines[rows[-1]]
path.write_text("".join(lines))
print(f"chain_short: chain 3 of {path} lists {len(rows) - 1} elements")
