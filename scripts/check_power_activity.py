#!/usr/bin/env python3
# ============================================================================
# check_power_activity.py
# Net activity of a simulation given to cell pins
# ============================================================================

import re
import sys
from collections import defaultdict

# The simulator writes the activity of nets, and power analysis reads that of
# pins, so every pin on a net takes the net's figures.
if len(sys.argv) != 5:
    sys.exit("usage: check_power_activity.py NETLIST.v NETS.saif SCOPE PINS.saif")
netlist_path, saif_path, scope, out_path = sys.argv[1:5]

# ----------------------------------------------------------------------------
# Netlist connections
# ----------------------------------------------------------------------------

instance_re = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
pin_re = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

text = open(netlist_path).read()
module = re.search(r"^module\s+\w+.*?^endmodule", text, re.M | re.S)
if not module:
    sys.exit(f"FAIL power activity: no module in {netlist_path}")
pins_of_net = defaultdict(list)
instances = 0
for match in instance_re.finditer(module.group(0)):
    cell, name, body = match.groups()
    if cell in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    name = name.lstrip("\\")
    instances += 1
    for pin, net in pin_re.findall(body):
        net = net.lstrip("\\").strip()
        if net and not net.startswith(("1'b", "1'h")):
            pins_of_net[net].append((name, pin))

# ----------------------------------------------------------------------------
# Net activity
# ----------------------------------------------------------------------------

# The nets of the scope stand in its first NET group, before the instances
# of the memory models.
lines = open(saif_path).read().splitlines()
header = {}
depth_path = []
in_scope_nets = False
activity = {}
entry_re = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")
for line in lines:
    if line.startswith("(TIMESCALE") or line.startswith("(DURATION"):
        header[line.split()[0][1:]] = line
    elif line.startswith("(INSTANCE "):
        depth_path.append(line.split(" ", 1)[1])
        in_scope_nets = False
    elif line == "(NET":
        in_scope_nets = "/".join(depth_path) == scope
    elif line == ")":
        if in_scope_nets:
            in_scope_nets = False
        elif depth_path:
            depth_path.pop()
    elif in_scope_nets:
        found = entry_re.match(line)
        if not found:
            sys.exit(f"FAIL power activity: unparsed line in {saif_path}: {line}")
        name = found.group(1).replace("\\", "")
        activity[name] = found.groups()[1:]
if "DURATION" not in header or not activity:
    sys.exit(f"FAIL power activity: no duration or no nets of {scope} in {saif_path}")

# ----------------------------------------------------------------------------
# Pin activity
# ----------------------------------------------------------------------------


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


by_instance = defaultdict(list)
ports = []
for net, figures in activity.items():
    ports.append((net, figures))
    for instance, pin in pins_of_net.get(net, []):
        by_instance[instance].append((pin, figures))

missing = [net for net in pins_of_net if net not in activity]
with open(out_path, "w") as out:
    out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
    out.write(header.get("TIMESCALE", "(TIMESCALE 1 ps)") + "\n" + header["DURATION"] + "\n")
    for level in scope.split("/"):
        out.write(f"(INSTANCE {level}\n")
    out.write("(NET\n")
    for net, (t0, t1, tx, tc) in ports:
        out.write(f"({escaped(net)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n")
    out.write(")\n")
    for instance, entries in by_instance.items():
        out.write(f"(INSTANCE {escaped(instance)}\n(NET\n")
        for pin, (t0, t1, tx, tc) in entries:
            out.write(f"({pin} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n")
        out.write(")\n)\n")
    out.write(")\n" * len(scope.split("/")))
    out.write(")\n")

pins = sum(len(entries) for entries in by_instance.values())
print(f"check_power_activity: {len(activity)} nets, {pins} pins of {len(by_instance)} of {instances} instances, "
      f"{len(missing)} connected nets without activity")
