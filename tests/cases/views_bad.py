#!/usr/bin/env python3
# ============================================================================
# views_bad.py
# Hand-off views with a pin dropped, a size changed and a netlist grown
# ============================================================================

import os
import re
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
if target.exists():
    shutil.rmtree(target)
target.mkdir(parents=True)

# Links to the large views, copies of the rest
for path in source.iterdir():
    if path.is_file() and path.suffix in (".gds", ".def", ".spef"):
        os.symlink(path.resolve(), target / path.name)
    elif path.is_file():
        shutil.copy(path, target / path.name)

# LEF without pf_valid and one site wider
lef = (target / "pfe.lef").read_text()
lef, dropped = re.subn(r"^\s*PIN pf_valid\n.*?^\s*END pf_valid\n", "", lef, flags=re.M | re.S)
lef, resized = re.subn(r"SIZE ([\d.]+) BY", lambda m: f"SIZE {float(m.group(1)) + 0.054:.3f} BY", lef)
(target / "pfe.lef").write_text(lef)

# Slow model with pf_ready turned into an output
lib = (target / "pfe_ss.lib").read_text()
start = lib.index('pin("pf_ready")')
lib = lib[:start] + lib[start:].replace("direction : input", "direction : output", 1)
(target / "pfe_ss.lib").write_text(lib)

# Netlist one comment line longer than the one the manifest lists
with open(target / "pfe.v", "a") as netlist:
    netlist.write("// rebuilt\n")

if dropped != 1 or resized != 1:
    sys.exit("views_bad: the planted faults did not apply")
