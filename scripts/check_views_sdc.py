#!/usr/bin/env python3
# ============================================================================
# check_views_sdc.py
# Hand-off SDC slacks against the project constraints
# ============================================================================

import argparse
import sys

WORST_PATHS = 5


def read_figures(path):
    worst = {}
    ports = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "port" and len(fields) == 5:
            slack = None if fields[3] == "none" else float(fields[3])
            ports[(fields[1], fields[2])] = (slack, fields[4])
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if set(worst) != {"max", "min"} or not ports:
        raise ValueError(f"{path}: worst slacks or port paths missing")
    return worst, ports


def compare(label, project_path, handoff_path, tolerance):
    failures = []
    project_worst, project_ports = read_figures(project_path)
    handoff_worst, handoff_ports = read_figures(handoff_path)

    for side, name in (("max", "setup"), ("min", "hold")):
        a, b = project_worst[side], handoff_worst[side]
        verdict = "FAIL" if abs(a - b) > tolerance else "same"
        print(f"{label} worst {name:5}  project {a:10.4f} ps  hand-off {b:10.4f} ps  {verdict}")
        if verdict == "FAIL":
            failures.append(f"{label}: worst {name} slack {b:.4f} ps against {a:.4f} ps")

    if set(project_ports) != set(handoff_ports):
        missing = sorted(set(project_ports) ^ set(handoff_ports))[:5]
        failures.append(f"{label}: port paths differ in their ports: {missing}")
    differing = []
    largest = 0.0
    for key in sorted(set(project_ports) & set(handoff_ports)):
        (a, a_end), (b, b_end) = project_ports[key], handoff_ports[key]
        if (a is None) != (b is None):
            differing.append((key, a, b))
        elif a is not None:
            largest = max(largest, abs(a - b))
            if abs(a - b) > tolerance:
                differing.append((key, a, b))
    for (port, side), a, b in differing[:10]:
        failures.append(f"{label}: {port} {side} slack {b} ps against {a} ps")
    if len(differing) > 10:
        failures.append(f"{label}: {len(differing) - 10} more port paths differ")

    # The worst port paths of each kind, as the project's constraints rank them
    for side, name in (("max", "setup"), ("min", "hold")):
        ranked = sorted((slack, port) for (port, kind), (slack, _) in project_ports.items()
                        if kind == side and slack is not None)
        for slack, port in ranked[:WORST_PATHS]:
            other = handoff_ports.get((port, side), (None, ""))[0]
            shown = "missing" if other is None else f"{other:10.4f} ps"
            print(f"{label} {name:5} {port:24} project {slack:10.4f} ps  hand-off {shown}")
    timed = sum(1 for slack, _ in project_ports.values() if slack is not None)
    print(f"{label}: {timed} port paths timed, largest difference {largest:.4f} ps")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "PROJECT", "HANDOFF"))
    parser.add_argument("--tolerance", type=float, default=0.01)
    args = parser.parse_args()

    failures = []
    for label, project, handoff in args.pair:
        try:
            failures += compare(label, project, handoff, args.tolerance)
        except (OSError, ValueError) as error:
            failures.append(f"{label}: {error}")
    if failures:
        for failure in failures:
            print(f"FAIL views sdc: {failure}")
        return 1
    print(f"PASS views sdc: the hand-off SDC gives the project's slacks within {args.tolerance} ps "
          f"({len(args.pair)} modes and corners)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
