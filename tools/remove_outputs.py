# ============================================================================
# remove_outputs.py
# Copy of a flat netlist without some top outputs
# ============================================================================

import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

# The first module is the top of a flat netlist
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]

for port in ports:
    if port not in names:
        sys.exit(f"{source}: the top has no port {port}")
    names.remove(port)

    # The port stays as a wire, so its drivers keep a load to connect to
    declaration = re.compile(r"^(\s*)output(\s*\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2 " + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
open(target, "w").write(text)
