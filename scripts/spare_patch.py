#!/usr/bin/env python3
# ============================================================================
# spare_patch.py
# Maps a synthesized patch onto a layout's spare cells
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True, help="gate netlist of the patch, spare masters only")
parser.add_argument("--ports", required=True, help="port to pin table of the patch")
parser.add_argument("--netlist", required=True, help="final netlist of the start layout")
parser.add_argument("--def", dest="layout", required=True, help="final DEF of the start layout")
parser.add_argument("--prefix", default="spare_")
parser.add_argument("--net-prefix", dest="net_prefix", default="c1_")
parser.add_argument("--out", required=True, help="cell and pin table for the layout script")
parser.add_argument("--report", required=True)
parser.add_argument("--verilog", required=True, help="the mapped patch as a netlist")
args = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL spare_patch: {message}")


OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}

# ============================================================================
# Patch netlist
# ============================================================================

text = open(args.patch).read()
module = re.search(r"^module (\w+)\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if not module:
    fail(f"no module in {args.patch}")
body = module.group(3)

port_direction = {}
for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
    for name in [n.strip() for n in names.split(",")]:
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(low, high + 1):
                port_direction[f"{name}[{bit}]"] = direction
        else:
            port_direction[name] = direction

gates = {}
for master, name, pins in re.findall(r"^\s*(\w+_ASAP7_75t_R) (\S+) \((.*?)\);", body, re.S | re.M):
    connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", pins))
    gates[name] = {"master": master.split("_")[0], "pins": connections}
if not gates:
    fail(f"no gates in {args.patch}")

assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+);", body, re.M)
if assigns:
    fail(f"the patch joins nets by assign ({assigns[0][0]}), which the layout script can't place")


def output_pin(gate):
    return next(pin for pin in gate["pins"] if pin in OUTPUT_PINS)


def inputs(gate):
    return {pin: net for pin, net in gate["pins"].items() if pin not in OUTPUT_PINS}


driver = {}
for name, gate in gates.items():
    driver[gate["pins"][output_pin(gate)]] = name

# ============================================================================
# Ports in the start netlist
# ============================================================================

def twin(port):
    return re.sub(r"^(\w+)", r"\1_n", port)


ports = {}
for line in open(args.ports):
    if line.startswith("#") or line.startswith("port\t") or not line.strip():
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 5:
        fail(f"unread line in {args.ports}: {line.strip()}")
    port, direction, pin, polarity, registers = fields
    if port_direction.get(port) != direction:
        fail(f"port {port} is not an {direction} of the patch")
    if direction == "input" and polarity not in ("-", "inverted"):
        fail(f"input {port} has polarity {polarity}")
    if direction == "output" and (polarity not in ("true", "inverted") or twin(port) not in port_direction):
        fail(f"output {port} needs a polarity and an inverted twin {twin(port)}")
    ports[port] = (direction, pin, polarity, registers)
twins = {twin(port) for port, (direction, *_) in ports.items() if direction == "output"}
missing = sorted(set(port_direction) - set(ports) - twins)
if missing:
    fail(f"no start pin given for ports {', '.join(missing)}")

# Instances and their connections, from the start layout's netlist
instances = {}
net_pins = defaultdict(list)
start = open(args.netlist).read()
for master, name, pins in re.findall(r"^\s*(\w+) (\\\S+|\w+)\s*\((.*?)\);", start, re.S | re.M):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    name = name.lstrip("\\")
    connections = {}
    for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", pins):
        connections[pin] = net.strip()
        net_pins[net.strip()].append((name, pin))
    instances[name] = (master, connections)

positions = {}
layout = open(args.layout).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", layout, re.M).group(1))
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", layout, re.S | re.M).group(1)
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", components, re.M):
    positions[name.replace("\\", "")] = (int(x) / units, int(y) / units)


def start_net(pin_name):
    instance, pin = pin_name.rsplit("/", 1)
    if instance not in instances:
        fail(f"no instance {instance} in {args.netlist}")
    net = instances[instance][1].get(pin)
    if net is None:
        fail(f"{instance} has no connection on pin {pin}")
    return net


port_net = {port: start_net(pin) for port, (direction, pin, *_) in ports.items()}

# An input whose pin gives its complement is read behind an inverter that C0
# already has on that net.
for port, (direction, pin, polarity, registers) in list(ports.items()):
    if direction != "input" or polarity != "inverted":
        continue
    inverters = sorted(instance for instance, instance_pin in net_pins[port_net[port]]
                       if instance_pin == "A" and instances[instance][0].startswith("INV"))
    if not inverters:
        fail(f"no inverter on the net of {pin} for input {port}")
    ports[port] = (direction, inverters[0] + "/Y", "-", registers)
    port_net[port] = instances[inverters[0]][1]["Y"]

# Spare cells, by group and role
spares = {}
groups = defaultdict(dict)
pattern = re.compile(rf"^{re.escape(args.prefix)}(\d+)_(\w+)$")
for name, (master, connections) in instances.items():
    match = pattern.match(name)
    if match:
        group, role = int(match.group(1)), match.group(2)
        spares[name] = (group, role, master.split("_")[0])
        groups[group][role] = name
if not spares:
    fail("no spare cells in the start netlist")
group_middle = {}
for group, members in groups.items():
    points = [positions[name] for name in members.values() if name in positions]
    if not points:
        fail(f"spare group {group} has no placed cell")
    group_middle[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

# Registers that a net reaches
def is_register(instance):
    return instances[instance][0].startswith(("SDF", "DFF", "DHL", "DLL", "ICG", "fake"))


def output_net(instance):
    return next(net for pin, net in instances[instance][1].items() if pin in OUTPUT_PINS)


register_ends = {}


def reached(net):
    if net in register_ends:
        return register_ends[net]
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        for instance, pin in net_pins[current]:
            if pin in OUTPUT_PINS or pin == "SI":
                continue
            if is_register(instance):
                found.add(instance)
            elif instance not in seen:
                seen.add(instance)
                stack.append(output_net(instance))
    register_ends[net] = found
    return found


# The loads that an output takes: from its pin's net through inverters and
# buffers to the first gate of more inputs or a register, each with the
# polarity that it sees. A load whose registers match the pattern in part is
# an error, since it can't be given to one net.
moves = []
fixed_points = defaultdict(list)
for port, (direction, pin, polarity, registers) in ports.items():
    net = port_net[port]
    if direction == "input":
        sources = [instance for instance, instance_pin in net_pins[net] if instance_pin in OUTPUT_PINS]
        if len(sources) != 1:
            fail(f"net {net} of port {port} has {len(sources)} drivers")
        fixed_points[port].append(positions[sources[0]])
        continue
    pattern_ends = re.compile(registers)
    stack = [(net, polarity == "inverted")]
    while stack:
        current, inverted_here = stack.pop()
        for instance, instance_pin in net_pins[current]:
            if instance_pin in OUTPUT_PINS or instance_pin == "SI":
                continue
            master = instances[instance][0]
            if not is_register(instance) and re.match(r"(INV|BUF|HB)", master):
                stack.append((output_net(instance), inverted_here ^ master.startswith("INV")))
                continue
            ends = {instance} if is_register(instance) else reached(output_net(instance))
            matching = [end for end in ends if pattern_ends.match(end)]
            if not matching:
                continue
            if len(matching) != len(ends):
                fail(f"load {instance}/{instance_pin} of {port} reaches registers of the pattern and others")
            target = twin(port) if inverted_here else port
            moves.append((f"{instance}/{instance_pin}", target))
            fixed_points[target].append(positions[instance])
    if not any(target in (port, twin(port)) for _, target in moves):
        fail(f"output {port} takes no load")
used_outputs = {target for _, target in moves}

# Outputs that no load takes lose their gates before the mapping
while True:
    read_nets = {net for gate in gates.values() for net in inputs(gate).values()}
    unused = [name for name, gate in gates.items()
              if gate["pins"][output_pin(gate)] not in read_nets
              and gate["pins"][output_pin(gate)] not in used_outputs]
    if not unused:
        break
    for name in unused:
        del driver[gates[name]["pins"][output_pin(gates[name])]]
        del gates[name]

# ============================================================================
# Rewrites of AO22 cells
# ============================================================================

# Gates with one master and the same inputs give the same net.
canonical = {}
for name, gate in gates.items():
    key = (gate["master"], tuple(sorted(inputs(gate).items())))
    canonical.setdefault(key, gate["pins"][output_pin(gate)])
same = {}
for name, gate in gates.items():
    key = (gate["master"], tuple(sorted(inputs(gate).items())))
    same[gate["pins"][output_pin(gate)]] = canonical[key]


def root(net):
    return same.get(net, net)


def inverted(net):
    gate = driver.get(net)
    if gate is not None and gates[gate]["master"] == "INVx1":
        return root(gates[gate]["pins"]["A"])
    return None


def complementary(first, second):
    return inverted(first) == root(second) or inverted(second) == root(first)


def ao22_forms(gate):
    pins = gate["pins"]
    a1, a2, b1, b2 = pins["A1"], pins["A2"], pins["B1"], pins["B2"]
    forms = []
    if complementary(a1, b1) and complementary(a2, b2):
        forms.append(("xor", {"A": b1, "B": a2}))
    elif complementary(a1, b2) and complementary(a2, b1):
        forms.append(("xor", {"A": b2, "B": a2}))
    for select_low, data0, select_high, data1 in (
            (a1, a2, b1, b2), (a1, a2, b2, b1), (a2, a1, b1, b2), (a2, a1, b2, b1)):
        if complementary(select_low, select_high):
            forms.append(("mux", {"d0": data0, "d1": data1, "sel": select_high, "seln": select_low}))
            break
    return forms


# ============================================================================
# Placement on spare cells
# ============================================================================

# Each gate's aim is the middle of the points its nets reach, found by a few
# rounds of averaging with the gates around it.
def nets_of(gate):
    return list(gate["pins"].values())


aim = {}
for name in gates:
    aim[name] = None
for _ in range(20):
    for name, gate in gates.items():
        points = []
        for net in nets_of(gate):
            points.extend(fixed_points.get(net, []))
            for other, other_gate in gates.items():
                if other != name and net in other_gate["pins"].values() and aim[other] is not None:
                    points.append(aim[other])
        if points:
            aim[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
if any(point is None for point in aim.values()):
    fail("a gate of the patch reaches no start pin")

taken = set()
ROLES = {
    "INVx1": ["inv0", "inv1"], "BUFx2": ["buf"], "NAND2x1": ["nand2"], "NOR2x1": ["nor2"],
    "AOI21x1": ["aoi21"], "OAI21x1": ["oai21"], "AO22x1": ["ao22"], "XOR2x1": ["xor2"],
}


def free_role(group, master):
    for role in ROLES[master]:
        name = groups[group].get(role)
        if name and name not in taken:
            return name
    return None


def distance(point, group):
    middle = group_middle[group]
    return math.hypot(point[0] - middle[0], point[1] - middle[1])


# Cells of the mapped patch: name -> (spare, master, {pin: net})
mapped = {}
counter = [0]


def new_net():
    counter[0] += 1
    return f"rewrite_{counter[0]}"


# Gates behind the late inputs go first, the select gates before the
# multiplexers that they drive, so that the late paths take the nearest
# groups. The early logic takes what is left.
LATE_PORTS = {"pending_a_next", "pending_b_next"}
late = set()
frontier = set(LATE_PORTS)
while frontier:
    reached = set()
    for name, gate in gates.items():
        if name not in late and any(net in frontier for net in inputs(gate).values()):
            late.add(name)
            reached.add(gate["pins"][output_pin(gate)])
    frontier = reached
order = sorted(gates, key=lambda name: (name not in late, gates[name]["master"] == "AO22x1", name))
for name in order:
    gate = gates[name]
    point = aim[name]
    options = []
    if gate["master"] != "AO22x1":
        options.append(("plain", None))
    else:
        options.append(("plain", None))
        options.extend(ao22_forms(gate))
    best = None
    for form, detail in options:
        for group in groups:
            if form == "plain":
                needs = [gate["master"]]
            elif form == "xor":
                needs = ["XOR2x1"]
            else:
                needs = None
                for variant in (["NAND2x1", "OAI21x1", "INVx1"], ["NOR2x1", "AOI21x1", "INVx1"]):
                    if all(free_role(group, master) for master in variant):
                        needs = variant
                        break
                if needs is None:
                    continue
            if not all(free_role(group, master) for master in needs):
                continue
            cost = distance(point, group) + 0.5 * (len(needs) - 1)
            if best is None or cost < best[0]:
                best = (cost, group, form, detail, needs)
    if best is None:
        fail(f"no spare cells left for {name} ({gate['master']})")
    cost, group, form, detail, needs = best
    output = gate["pins"][output_pin(gate)]
    if form == "plain":
        spare = free_role(group, gate["master"])
        taken.add(spare)
        mapped[name] = (spare, gate["master"], dict(gate["pins"]))
    elif form == "xor":
        spare = free_role(group, "XOR2x1")
        taken.add(spare)
        mapped[name] = (spare, "XOR2x1", {"A": detail["A"], "B": detail["B"], "Y": output})
    elif needs[0] == "NAND2x1":
        # d0 & ~sel | d1 & sel as OAI21(~d1, seln, NAND2(d0, seln))
        nand, oai, inverter = (free_role(group, master) for master in needs)
        taken.update([nand, oai, inverter])
        low, high = new_net(), new_net()
        mapped[name + "_nand"] = (nand, "NAND2x1", {"A": detail["d0"], "B": detail["seln"], "Y": low})
        mapped[name + "_inv"] = (inverter, "INVx1", {"A": detail["d1"], "Y": high})
        mapped[name] = (oai, "OAI21x1", {"A1": high, "A2": detail["seln"], "B": low, "Y": output})
    else:
        # d0 & ~sel | d1 & sel as AOI21(~d1, sel, NOR2(d0, sel))
        nor, aoi, inverter = (free_role(group, master) for master in needs)
        taken.update([nor, aoi, inverter])
        low, high = new_net(), new_net()
        mapped[name + "_nor"] = (nor, "NOR2x1", {"A": detail["d0"], "B": detail["sel"], "Y": low})
        mapped[name + "_inv"] = (inverter, "INVx1", {"A": detail["d1"], "Y": high})
        mapped[name] = (aoi, "AOI21x1", {"A1": high, "A2": detail["sel"], "B": low, "Y": output})

# Gates whose outputs nothing reads any more are given back
while True:
    read = set()
    for spare, master, pins in mapped.values():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                read.add(net)
    dead = [name for name, (spare, master, pins) in mapped.items()
            if pins[next(p for p in pins if p in OUTPUT_PINS)] not in read
            and pins[next(p for p in pins if p in OUTPUT_PINS)] not in used_outputs]
    if not dead:
        break
    for name in dead:
        taken.discard(mapped[name][0])
        del mapped[name]

# ============================================================================
# Results
# ============================================================================


def layout_net(net):
    if net in port_direction:
        if port_direction[net] == "input":
            return "pin:" + ports[net][1]
        return "new:" + args.net_prefix + re.sub(r"[\[\]]", "_", net).rstrip("_").replace("__", "_")
    return "new:" + args.net_prefix + net.strip("_").replace("[", "_").replace("]", "")


with open(args.out, "w") as table:
    table.write(f"# Generated by scripts/spare_patch.py from {args.patch}; one line per spare pin\n")
    table.write("spare\tmaster\tpin\tnet\n")
    for name in sorted(mapped, key=lambda n: mapped[n][0]):
        spare, master, pins = mapped[name]
        if spares[spare][2] != master:
            fail(f"{spare} is a {spares[spare][2]}, not a {master}")
        for pin in sorted(pins):
            table.write(f"{spare}\t{master}\t{pin}\t{layout_net(pins[pin])}\n")
    for pin, target in sorted(moves):
        table.write(f"move\t-\t{pin}\t{layout_net(target)}\n")

with open(args.verilog, "w") as netlist:
    netlist.write(f"// Generated by scripts/spare_patch.py from {args.patch}\n")
    netlist.write(f"module {module.group(1)}_spares;\n")
    for name in sorted(mapped, key=lambda n: mapped[n][0]):
        spare, master, pins = mapped[name]
        connections = ", ".join(f".{pin}({pins[pin]})" for pin in sorted(pins))
        netlist.write(f"  {master}_ASAP7_75t_R {spare} ({connections});\n")
    netlist.write("endmodule\n")

used_groups = defaultdict(list)
for spare, master, pins in mapped.values():
    used_groups[spares[spare][0]].append(spares[spare][1])
by_master = defaultdict(int)
for spare, master, pins in mapped.values():
    by_master[master] += 1
with open(args.report, "w") as report:
    report.write(f"Patch gates {len(gates)}, spare cells used {len(mapped)} in {len(used_groups)} groups, {len(moves)} loads moved\n")
    report.write("Cells by master: " + ", ".join(f"{m} {n}" for m, n in sorted(by_master.items())) + "\n")
    for group in sorted(used_groups):
        middle = group_middle[group]
        report.write(f"Group {group:3d} at {middle[0]:7.2f} {middle[1]:7.2f} um: {' '.join(sorted(used_groups[group]))}\n")
    worst = max(distance(aim[name], spares[mapped[name][0]][0]) for name in gates if name in mapped)
    report.write(f"Farthest gate from its aim {worst:.2f} um\n")
print(open(args.report).read(), end="")
