# ============================================================================
# transparent_lockups.py
# Netlist copy with the scan lockup latches as buffers
# ============================================================================

import re
import sys

source, target = sys.argv[1:]
text = open(source).read()

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(((?:(?!\);).)*)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
outputs = {"Y", "Q", "QN", "CON", "SN", "GCLK"}

# Loads of each net
cells = {}
loads = {}
for match in instance.finditer(text):
    cell, name, body = match.groups()
    if cell in ("module", "input", "output", "wire"):
        continue
    pins = dict(connection.findall(body))
    cells[name] = (cell, pins)
    for pin, net in pins.items():
        if pin not in outputs:
            loads.setdefault(net, []).append((name, pin))

# With scan_en low a lockup latch is read by nothing but scan inputs, so a
# buffer in its place changes no functional value. A latch read by any other
# pin, through buffers and inverters, stops the copy.
def scan_only(net, path):
    if not loads.get(net):
        sys.exit(f"{source}: {path} ends with no load")
    for name, pin in loads[net]:
        cell, pins = cells[name]
        if re.match(r"(BUF|HB|INV)", cell):
            scan_only(pins["Y"], f"{path} {name}")
        elif not (cell.startswith("SDF") and pin == "SI"):
            sys.exit(f"{source}: {path} reaches {name}/{pin} ({cell}), not a scan input")

lockup = re.compile(r"^(\s*)DLL\w*_ASAP7_75t_(\w+)\s+(scan_lockup_\w+)\s*\(((?:(?!\);).)*)\);", re.M | re.S)
changed = []
def as_buffer(match):
    indent, flavour, name, body = match.groups()
    pins = dict(connection.findall(body))
    scan_only(pins["Q"], name)
    changed.append(name)
    return f"{indent}BUFx2_ASAP7_75t_{flavour} {name} (.A({pins['D']}),\n    .Y({pins['Q']}));"

text = lockup.sub(as_buffer, text)

open(target, "w").write(text)
print(f"{target}: scan lockup latches written as buffers: {len(changed)}")
