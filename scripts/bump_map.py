#!/usr/bin/env python3
"""Bump map of fru as sign-off supply sources."""

import argparse
import re
import sys
from collections import defaultdict

# Bump array
BUMP_PITCH = 50.0
PAD_SIZE = 16.0
# Feed points along each strap under a pad, from its centre, 2 um apart over the pad
FEED_OFFSETS = (-7.0, -5.0, -3.0, -1.0, 1.0, 3.0, 5.0, 7.0)
STRAP_LAYER = "M9"


def read_straps(path):
    """Return the die size and the x centres of the M9 straps of each supply net."""
    straps = defaultdict(list)
    die = None
    net = None
    in_special = False
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                die = ((x1 - x0) / units, (y1 - y0) / units)
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                in_special = False
                continue
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = re.search(r"\b%s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % STRAP_LAYER, line)
            if match and net is not None:
                width, x0, y0, x1, y1 = (int(value) for value in match.groups())
                if x0 == x1:
                    straps[net].append(x0 / units)
    if die is None:
        sys.exit("bump_map: FAIL, no DIEAREA in %s" % path)
    return die, {name: sorted(set(xs)) for name, xs in straps.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    (width, height), straps = read_straps(args.def_file)
    for name in ("VDD", "VSS"):
        if not straps.get(name):
            sys.exit("bump_map: FAIL, no %s straps on %s" % (name, STRAP_LAYER))

    # Centre each pad column between a VSS strap and the VDD strap east of it
    pairs = []
    for vss in straps["VSS"]:
        east = [x for x in straps["VDD"] if x > vss]
        if east and east[0] - vss < PAD_SIZE - 2.0:
            pairs.append((vss + east[0]) / 2.0)
    columns = [pairs[0]]
    for centre in pairs[1:]:
        if centre - columns[-1] >= BUMP_PITCH - 1e-6 and centre + PAD_SIZE / 2 <= width:
            columns.append(centre)
    rows_count = int((height - PAD_SIZE) // BUMP_PITCH) + 1
    first_row = (height - (rows_count - 1) * BUMP_PITCH) / 2.0
    rows = [first_row + index * BUMP_PITCH for index in range(rows_count)]

    # Alternate VDD and VSS over the array, feeding each bump on its net's strap under the pad
    sources = {"VDD": [], "VSS": []}
    for column_index, x_centre in enumerate(columns):
        for row_index, y_centre in enumerate(rows):
            name = "VDD" if (column_index + row_index) % 2 == 0 else "VSS"
            under = [x for x in straps[name] if abs(x - x_centre) <= PAD_SIZE / 2]
            if not under:
                sys.exit("bump_map: FAIL, no %s strap under the bump at %.2f, %.2f" % (name, x_centre, y_centre))
            for x in under:
                for offset in FEED_OFFSETS:
                    sources[name].append((x, y_centre + offset))
    with open(args.out, "w") as handle:
        handle.write("# Bump map of fru, written by scripts/bump_map.py from the power grid's DEF\n")
        handle.write("# %d columns by %d rows on a %.0f um pitch, VDD and VSS alternating, each fed on its\n"
                     % (len(columns), len(rows), BUMP_PITCH))
        handle.write("# M9 strap under the %.0f um pad\n\n[power]\n" % PAD_SIZE)
        for name in ("VDD", "VSS"):
            points = ", ".join('["%s", %.3f, %.3f]' % (STRAP_LAYER, x, y) for x, y in sources[name])
            handle.write("sources.%s = [%s]\n" % (name, points))
    print("bump_map: %d columns x %d rows, %d VDD and %d VSS feed points"
          % (len(columns), len(rows), len(sources["VDD"]), len(sources["VSS"])))


if __name__ == "__main__":
    main()
