#!/usr/bin/env python3
# Deliberate test bug: swaps a third of the logic cells of a DEF to SLVT

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
count = 0


def swap(match):
    global count
    count += 1
    if count % 3 or re.match(r"(TAPCELL|FILLER|DECAP)", match[2]):
        return match[0]
    return f"{match[1]}{match[2]}_ASAP7_75t_SL"


# Rename every third logic master in COMPONENTS
head, body, tail = re.split(r"(?m)^(?=\s*COMPONENTS\s|\s*END COMPONENTS)", text, maxsplit=2)
body = re.sub(r"(?m)^(\s*-\s+\S+\s+)(\w+)_ASAP7_75t_(?:R|L|SL)\b", swap, body)
path.write_text(head + body + tail)
print(f"slvt_swap: {count // 3} of {count} cells of {path} made SLVT")
