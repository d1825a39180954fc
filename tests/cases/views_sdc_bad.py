#!/usr/bin/env python3
# ============================================================================
# views_sdc_bad.py
# Hand-off SDC with the access port budget changed
# ============================================================================

import re
import sys

text = open(sys.argv[1]).read()
text, changed = re.subn(r"(set_input_delay -clock clk_llc -max \[expr \{)360\.0( \+)", r"\g<1>350.0\2", text, count=1)
if changed != 1:
    sys.exit("views_sdc_bad: no access port budget of 360 ps to change")
open(sys.argv[2], "w").write(text)
