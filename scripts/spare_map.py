#!/usr/bin/env python3
# ============================================================================
# spare_map.py
# Spare cell map, use and reach from a final DEF
# ============================================================================

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cell widths and pins")
parser.add_argument("--prefix", default="spare_")
parser.add_argument("--reach", type=float, required=True, help="um from any row point to a group's middle")
parser.add_argument("--map", help="spare map to write, one cell a line")
parser.add_argument("--step", type=float, default=0.5, help="um between the row points tried")
parser.add_argument("--row-height", dest="row_height", type=float, default=0.27)
args = parser.parse_args()

# Cell sizes, and the signal inputs and outputs of each cell
sizes = {}
inputs = {}
outputs = {}
for lef in args.lef:
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M):
        sizes[name] = (float(width), float(height))
    for name, body in re.findall(r"^MACRO (\S+)\s(.*?)^END \1\s", text, re.S | re.M):
        pins = re.findall(r"^\s*PIN (\S+)\s(.*?)^\s*END \1\s", body, re.S | re.M)
        inputs[name] = {pin for pin, pin_body in pins if re.search(r"DIRECTION INPUT", pin_body)
                        and not re.search(r"USE (CLOCK|POWER|GROUND)", pin_body)}
        outputs[name] = {pin for pin, pin_body in pins if re.search(r"DIRECTION OUTPUT", pin_body)}

text = open(args.layout).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

# Rows
rows = []
for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
    x0 = int(x) / units
    rows.append((x0, x0 + int(count) * int(step) / units, int(y) / units))
if not rows:
    sys.exit("FAIL spares: no rows in the DEF")

# Spare cells and their groups
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
pattern = re.compile(rf"^\s*- ({re.escape(args.prefix)}(\d+)_(\S+)) (\S+) \+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;", re.M)
cells = []
groups = defaultdict(list)
for name, group, role, master, status, x, y, orient in pattern.findall(components):
    if master not in sizes:
        sys.exit(f"FAIL spares: no LEF size for {master}")
    width, height = sizes[master]
    x, y = int(x) / units, int(y) / units
    cells.append((name, master, x, y, status))
    groups[int(group)].append((role, master, x + width / 2, y + height / 2))
if not groups:
    sys.exit("FAIL spares: no spare cells in the DEF")

failed = []

# Every group holds the same roles and cells, all fixed
contents = Counter(tuple(sorted((role, master) for role, master, _, _ in members)) for members in groups.values())
usual = contents.most_common(1)[0][0]
broken = [group for group, members in groups.items() if tuple(sorted((r, m) for r, m, _, _ in members)) != usual]
if broken:
    failed.append(f"{len(broken)} groups differ from the usual {len(usual)} cells, such as group {broken[0]}")
loose = [name for name, _, _, _, status in cells if status != "FIXED"]
if loose:
    failed.append(f"{len(loose)} spare cells not fixed, such as {loose[0]}")

# ============================================================================
# Cells in use
# ============================================================================

# The net on every pin of a spare cell, and every pin of those nets
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
if not nets:
    sys.exit("FAIL spares: no NETS section in the DEF")
masters = {name: master for name, master, _, _, _ in cells}
pin_net = {}
net_pins = {}
connections = re.compile(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", re.M)
for net, pins in connections.findall(nets.group(1)):
    if args.prefix not in pins:
        continue
    pairs = re.findall(r"\( (\S+) (\S+) \)", pins)
    spare_pins = [(instance, pin) for instance, pin in pairs if instance in masters]
    if spare_pins:
        net_pins[net] = pairs
        for instance, pin in spare_pins:
            pin_net[instance, pin] = net


def group_of(name):
    return int(name[len(args.prefix):].split("_")[0])


# Each group's tie net is the one that its TIELO drives
tie_net = {}
for name, master in masters.items():
    if master.startswith("TIELO"):
        for pin in outputs.get(master, ()):
            if (name, pin) in pin_net:
                tie_net[group_of(name)] = pin_net[name, pin]

# A cell is used once a signal input is off its group's tie net, or the
# group has none, or an output drives a net. A TIELO is used once its net
# reaches a pin that is not a spare input of its own group. Clock pins do not
# count, since the spare flops are clocked from the start.
used = set()
for name, master in masters.items():
    group = group_of(name)
    if master.startswith("TIELO"):
        tie = tie_net.get(group)
        others = [(instance, pin) for instance, pin in net_pins.get(tie, ())
                  if instance != name and not (instance in masters and group_of(instance) == group
                                               and pin in inputs.get(masters[instance], ()))]
        if others:
            used.add(name)
    elif (any(group not in tie_net or pin_net.get((name, pin)) != tie_net[group]
              for pin in inputs.get(master, ()))
          or any((name, pin) in pin_net for pin in outputs.get(master, ()))):
        used.add(name)
touched = sorted({group_of(name) for name in used})

# ============================================================================
# Reach
# ============================================================================

# Points along the middle of every row, every step um
points = []
for x0, x1, y in rows:
    count = max(1, math.ceil((x1 - x0) / args.step))
    xs = numpy.minimum(x0 + numpy.arange(count + 1) * args.step, x1)
    points.append(numpy.column_stack((xs, numpy.full(count + 1, y + args.row_height / 2))))
points = numpy.concatenate(points)


# Worst distance from a row point to the nearest of the given places, with
# the point where it lies; the points go in blocks to bound the memory
def worst_distance(places):
    places = numpy.array(places)
    nearest = numpy.empty(len(points))
    for start in range(0, len(points), 20000):
        block = points[start:start + 20000]
        gaps = numpy.hypot(block[:, None, 0] - places[None, :, 0], block[:, None, 1] - places[None, :, 1])
        nearest[start:start + 20000] = gaps.min(axis=1)
    worst = int(numpy.argmax(nearest))
    return nearest[worst], points[worst][0], points[worst][1]


def middle(members):
    return (sum(m[2] for m in members) / len(members), sum(m[3] for m in members) / len(members))


worst = worst_distance([middle(members) for members in groups.values()])
if worst[0] > args.reach:
    failed.append(f"row point at {worst[1]:.2f} {worst[2]:.2f} um lies {worst[0]:.2f} um from the nearest group, over {args.reach:.1f} um")

area = sum(sizes[master][0] * sizes[master][1] for _, master, _, _, _ in cells)
print(f"Spare groups {len(groups)}, cells {len(cells)}, area {area:.1f} um2")
print(f"Worst distance from a row point to a group middle {worst[0]:.2f} um, at {worst[1]:.2f} {worst[2]:.2f} um")

# Reach of the groups with no cell used, and of each master's unused cells
by_master = Counter(masters[name] for name in used)
print(f"Spare cells used {len(used)} of {len(cells)}" + "".join(f", {master} {count}" for master, count in sorted(by_master.items())))
print(f"Groups touched {len(touched)} of {len(groups)}" + (": " + " ".join(map(str, touched)) if touched else ""))
untouched = [middle(members) for group, members in groups.items() if group not in touched]
if untouched:
    distance, x, y = worst_distance(untouched)
    print(f"Worst distance from a row point to an untouched group middle {distance:.2f} um, at {x:.2f} {y:.2f} um")
else:
    print("Worst distance from a row point to an untouched group middle: every group is touched")
for master in sorted(set(masters.values())):
    unused = [(x + sizes[m][0] / 2, y + sizes[m][1] / 2) for name, m, x, y, _ in cells if m == master and name not in used]
    if unused:
        distance, x, y = worst_distance(unused)
        print(f"Worst distance from a row point to an unused {master} {distance:.2f} um, at {x:.2f} {y:.2f} um, {len(unused)} left")
    else:
        print(f"Worst distance from a row point to an unused {master}: none left")

# The state column is written only once a cell is used, so that the map of
# a layout with every spare unused stays the map that C0 handed off.
if args.map:
    with open(args.map, "w") as out:
        out.write("# Generated by scripts/spare_map.py from the final DEF; x and y in um, lower left\n")
        out.write("instance\tmaster\tx\ty" + ("\tstate" if used else "") + "\n")
        for name, master, x, y, _ in sorted(cells, key=lambda cell: (int(cell[0][len(args.prefix):].split("_")[0]), cell[0])):
            state = ("\tused" if name in used else "\tspare") if used else ""
            out.write(f"{name}\t{master}\t{x:.3f}\t{y:.3f}{state}\n")

for fault in failed:
    print(f"FAIL spares: {fault}")
if failed:
    sys.exit(1)
print(f"PASS spares: every row point within {args.reach:.1f} um of a group, every group whole and fixed")
