#!/usr/bin/env python3
# ============================================================================
# scan_stitches.py
# Scan stitch lengths of a layout
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--order", required=True, help="scan_order.txt of the stitch: chain and element a line")
parser.add_argument("--worst", type=int, default=5, help="longest stitches to list")
parser.add_argument("--over", type=float, default=50.0, help="um above which stitches are counted")
args = parser.parse_args()

text = open(args.layout).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
place = {}
for name, x, y in re.findall(r"^\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
    place[name] = (int(x) / units, int(y) / units)

# Pins of the chain ports, where each chain starts and ends
pins = {}
for name, x, y in re.findall(r"^\s*- (scan_(?:in|out)\[\d+\]) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.S | re.M):
    pins[name] = (int(x) / units, int(y) / units)

chains = {}
for line in open(args.order):
    chain, name = line.split()
    if name not in place:
        sys.exit(f"{args.layout}: no placed {name}")
    chains.setdefault(int(chain), []).append(name)

# A stitch runs from one element of a chain, or its scan_in pin, to the next,
# or to the scan_out pin: the Manhattan distance between their places.
stitches = []
for chain, names in sorted(chains.items()):
    points = [(f"scan_in[{chain}]", pins.get(f"scan_in[{chain}]"))] + [(name, place[name]) for name in names] \
        + [(f"scan_out[{chain}]", pins.get(f"scan_out[{chain}]"))]
    for (source, a), (target, b) in zip(points, points[1:]):
        if a is None or b is None:
            continue
        stitches.append((abs(a[0] - b[0]) + abs(a[1] - b[1]), chain, source, target, a, b))

stitches.sort(reverse=True)
total = sum(stitch[0] for stitch in stitches)
inner = [stitch for stitch in stitches if not stitch[2].startswith("scan_") or stitch[2].startswith("scan_lockup")]
inner = [stitch for stitch in inner if not stitch[3].startswith("scan_out")]
print(f"Stitches {len(stitches)} in {len(chains)} chains, {total:.0f} um in all, "
      f"{sum(1 for stitch in stitches if stitch[0] > args.over)} over {args.over:.0f} um")
for title, listed in (("Longest stitches", stitches), ("Longest stitches between scan elements", inner)):
    print(f"{title}, um, chain, from (x, y) -> to (x, y)")
    for length, chain, source, target, a, b in listed[:args.worst]:
        print(f"{length:8.1f} {chain:5d}  {source} ({a[0]:.1f}, {a[1]:.1f}) -> {target} ({b[0]:.1f}, {b[1]:.1f})")
