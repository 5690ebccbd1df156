#!/usr/bin/env python3
# Deliberate test bug: changes the outline or the cell area of a DEF against the fixed floorplan

import re
import sys
from pathlib import Path

kind, path = sys.argv[1], Path(sys.argv[2])
text = path.read_text()

# Widen the die by 10 um
if kind == "die":
    text, count = re.subn(r"(?m)^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;",
                          lambda m: f"DIEAREA ( 0 0 ) ( {int(m[1]) + 10000} {m[2]} ) ;", text)

# Turn the die so that its long axis runs north-south
elif kind == "turn":
    text, count = re.subn(r"(?m)^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;",
                          lambda m: f"DIEAREA ( 0 0 ) ( {m[2]} {m[1]} ) ;", text)

# Drop every fifth standard cell, as if the netlist had shrunk
elif kind == "shrink":
    head, body, tail = re.split(r"(?m)^(?=COMPONENTS |END COMPONENTS)", text, maxsplit=2)
    lines = body.splitlines(keepends=True)
    kept = [line for index, line in enumerate(lines) if index == 0 or index % 5 or "fakeram" in line]
    count = len(lines) - len(kept)
    body = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {len(kept) - 1} ;", "".join(kept))
    text = head + body + tail
else:
    sys.exit(f"outline_bad_def: unknown kind {kind}")

if not count:
    sys.exit(f"outline_bad_def: nothing to change for {kind} in {path}")
path.write_text(text)
print(f"outline_bad_def: {kind} fault written into {path}")
