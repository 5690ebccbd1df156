#!/usr/bin/env python3
# Deliberate test bug: damages a routed DEF so that the GDS merge must refuse it

import re
import sys
from pathlib import Path

kind, path = sys.argv[1], Path(sys.argv[2])
if kind == "missing":
    path.unlink()
    print(f"gds_bad_def: removed {path}")
    sys.exit(0)
text = path.read_text()

# Give one component a master that no LEF or GDS holds
if kind == "master":
    text, count = re.subn(r"(?m)^(\s*-\s+\S+\s+)(\w+)_ASAP7_75t_R\b", r"\1\2_ASAP7_75t_Q", text, count=1)

# Rename one via of a signal route to a via that the DEF does not define
elif kind == "via":
    head, nets = text.split("\nNETS ", 1)
    nets, count = re.subn(r"\) (VIA\w+)\s*$", r") \1_MISSING", nets, count=1, flags=re.M)
    text = head + "\nNETS " + nets

# Drop every component, pin and net, leaving an empty design
elif kind == "empty":
    count = 0
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        text, found = re.subn(rf"(?ms)^{section} \d+ ;.*?^END {section}\n", "", text)
        count += found
else:
    sys.exit(f"gds_bad_def: unknown kind {kind}")

if not count:
    sys.exit(f"gds_bad_def: nothing to change for {kind} in {path}")
path.write_text(text)
print(f"gds_bad_def: {kind} fault written into {path}")
