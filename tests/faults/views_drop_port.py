#!/usr/bin/env python3
# Deliberate test bug: takes one port out of a hand-off view, or empties the view

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
port = sys.argv[2] if len(sys.argv) > 2 else "tap_tdo"
text = path.read_text()
if path.suffix == ".lef":
    text, count = re.subn(rf"(?ms)^\s*PIN {re.escape(port)}\n.*?^\s*END {re.escape(port)}\n", "", text)
elif path.suffix == ".pins":
    text, count = re.subn(rf"(?m)^{re.escape(port)}\s.*\n", "", text)
else:
    text, count = "", 1
if not count:
    sys.exit(f"views_drop_port: {port} not found in {path}")
path.write_text(text)
print(f"views_drop_port: {'emptied' if not text else 'took ' + port + ' out of'} {path}")
