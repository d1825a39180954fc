#!/usr/bin/env python3
# ============================================================================
# bump_sources.py
# IR-drop feed points under the bumps
# ============================================================================

import math
import re
import sys

# Bumps of each rail on a 50 um grid, the two rails offset by half a pitch
# in both directions. Each bump whose pad overlaps the die feeds the M9 straps
# of its net under the part of its pad that lies inside the die.
BUMP_PITCH = 50.0
PAD_WIDTH = 16.0
STRAP_WIDTH = 1.6
FIRST_BUMP = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
POINTS_ALONG = (-6.0, 0.0, 6.0)

if len(sys.argv) != 2:
    sys.exit("usage: bump_sources.py LAYOUT.def")

text = open(sys.argv[1]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)

# M9 straps of each supply net
straps = {}
for block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
    net = block.split()[0]
    if net not in FIRST_BUMP:
        continue
    for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
        if x0 == x1:
            straps.setdefault(net, []).append((float(x0) / units, float(y0) / units, float(y1) / units))
if set(straps) != set(FIRST_BUMP):
    sys.exit(f"M9 straps found only for {sorted(straps)}")

# Bump centres whose pads overlap [low, high]
def bump_centres(first, low, high):
    centre = first - math.floor((first - low + PAD_WIDTH / 2) / BUMP_PITCH) * BUMP_PITCH
    while centre - PAD_WIDTH / 2 < high:
        if centre + PAD_WIDTH / 2 > low:
            yield centre
        centre += BUMP_PITCH


# Feed points
for net, (first_x, first_y) in FIRST_BUMP.items():
    points = []
    for bump_y in bump_centres(first_y, die[1], die[3]):
        pad_bottom = max(bump_y - PAD_WIDTH / 2, die[1])
        pad_top = min(bump_y + PAD_WIDTH / 2, die[3])
        for bump_x in bump_centres(first_x, die[0], die[2]):
            reach = (PAD_WIDTH + STRAP_WIDTH) / 2
            for x, bottom, top in sorted(straps[net]):
                low = max(bottom, pad_bottom)
                high = min(top, pad_top)
                if abs(x - bump_x) > reach or low > high:
                    continue
                ys = []
                for offset in POINTS_ALONG:
                    y = min(max(bump_y + offset, low), high)
                    if y not in ys:
                        ys.append(y)
                        points.append(f'["M9", {x:.3f}, {y:.3f}]')
    if not points:
        sys.exit(f"no feed point on {net}")
    print(f"sources.{net} = [")
    for index in range(0, len(points), 4):
        print("  " + ", ".join(points[index:index + 4]) + ",")
    print("]")
