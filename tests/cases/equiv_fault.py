# ============================================================================
# equiv_fault.py
# Netlist copy with the pf_valid driver inverted
# ============================================================================

import re
import sys

source, target = sys.argv[1:]
text = open(source).read()

# The inverter or buffer that drives the port becomes the other one, so
# pf_valid is asserted from the first cycle after reset. Repair can leave a
# half buffer (HB1) on the port, which is a buffer too.
swap = {"INV": "BUFx2", "BUF": "INVx2", "HB": "INVx2"}
driver = re.compile(r"^(\s*)(INV|BUF|HB)\w*_ASAP7_75t_(\w+)(\s+\S+\s*\((?:(?!\);).)*?\.Y\(pf_valid\))", re.M | re.S)
gate = driver.search(text)
if gate is None:
    sys.exit(f"{source}: pf_valid has no inverter or buffer as its driver")

changed = f"{gate.group(1)}{swap[gate.group(2)]}_ASAP7_75t_{gate.group(3)}{gate.group(4)}"
text = text[:gate.start()] + changed + text[gate.end():]
open(target, "w").write(text)
print(f"{gate.group(4).split('(')[0].strip()}: {gate.group(2)} changed to {swap[gate.group(2)]} in {target}")
