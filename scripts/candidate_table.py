#!/usr/bin/env python3
# ============================================================================
# candidate_table.py
# Table of ending causes by steering candidate
# ============================================================================

import re
import sys
from statistics import mean

# Each log is CANDIDATES_DIR/CANDIDATE/TEST.SEED.log, with the CAUSES lines
# and the steer verdict of the internal rules.
if len(sys.argv) < 2:
    sys.exit("usage: candidate_table.py LOG...")

COLUMNS = [
    ("Ended",       r"endings (\d+):"),
    ("Evict",       r"endings \d+: eviction (\d+)"),
    ("Retire",      r"retirement (\d+), replacement"),
    ("Replace",     r"retirement \d+, replacement (\d+)"),
    ("Lone free",   r"outside the read macros (\d+)"),
    ("Lone read",   r"free slot in a read macro (\d+)"),
    ("Lone none",   r"beside no free slot (\d+)"),
    ("Pair",        r"two new regions (\d+)"),
    ("Refused",     r"not admitted (\d+)"),
    ("Ending full", r"ending queue full (\d+)"),
    ("Train full",  r"training queue full (\d+)"),
    ("Trained",     r"trained (\d+),"),
    ("Lone line",   r"lone trigger lines discarded (\d+)"),
    ("Allocated",   r"allocations (\d+),"),
    ("Steered",     r"steered to the other slot (\d+)"),
    ("Head held",   r"held by a trigger write (\d+)"),
    ("By steered",  r"by a steered allocation's (\d+)"),
]

# ----------------------------------------------------------------------------
# Figures of each run
# ----------------------------------------------------------------------------

rows = []
for path in sys.argv[1:]:
    parts = path.split("/")
    candidate = parts[-2]
    test, seed = parts[-1][:-len(".log")].split(".")
    text = open(path).read()
    causes = "\n".join(line for line in text.splitlines() if line.startswith("CAUSES "))
    values = []
    for name, pattern in COLUMNS:
        found = re.search(pattern, causes)
        if not found:
            sys.exit(f"FAIL candidate table: no figure '{name}' in {path}")
        values.append(int(found.group(1)))
    verdict = re.search(r"^(PASS|FAIL) rule steer", text, re.M)
    rows.append((candidate, test, seed, values, verdict.group(1) if verdict else "n/a"))

# Means of seeds 1 to 3 for every candidate and test that ran them
groups = {}
for candidate, test, seed, values, verdict in rows:
    if seed != "bench":
        groups.setdefault((candidate, test), []).append((values, verdict))
for (candidate, test), runs in groups.items():
    values = [round(mean(column), 1) for column in zip(*(run[0] for run in runs))]
    verdicts = sorted({run[1] for run in runs})
    rows.append((candidate, test, f"mean of {len(runs)}", values, "/".join(verdicts)))

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

order = {candidate: index for index, candidate in enumerate(dict.fromkeys(row[0] for row in rows))}
rows.sort(key=lambda row: (row[1] != "workload", row[1], row[2] != "bench", row[2].startswith("mean"), row[2],
                           order[row[0]]))

def number(value):
    return f"{value:,.1f}" if isinstance(value, float) else f"{value:,}"

header = ["Candidate", "Run", "Seed"] + [name for name, _ in COLUMNS] + ["Rule steer"]
table = [header] + [[candidate, test, seed] + [number(value) for value in values] + [verdict]
                    for candidate, test, seed, values, verdict in rows]
widths = [max(len(line[index]) for line in table) for index in range(len(header))]
rule = " ".join("=" * width for width in widths)

print(rule)
print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for line in table[1:]:
    cells = [text.ljust(width) if index < 3 or index == len(header) - 1 else text.rjust(width)
             for index, (text, width) in enumerate(zip(line, widths))]
    print(" ".join(cells).rstrip())
print(rule)
