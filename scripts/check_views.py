#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Hand-off views agree on pins, size and units
# ============================================================================

import argparse
import os
import re
import sys

from views_manifest import digest, read_manifest


def lef_view(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        pins[match.group(1)] = (direction.group(1).lower() if direction else "",
                                use.group(1).lower() if use else "signal")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    return pins, (float(size.group(1)), float(size.group(2)))


def liberty_view(path):
    text = open(path).read()
    units = {key: re.search(rf"{key}\s*:\s*\"?([^;\"]+)\"?\s*;", text) for key in ("time_unit", "voltage_unit")}
    units = {key: value.group(1).strip() if value else "" for key, value in units.items()}
    capacitance = re.search(r"capacitive_load_unit\s*\(([^)]*)\)", text)
    units["capacitive_load_unit"] = capacitance.group(1).replace(" ", "") if capacitance else ""
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        body = text[match.end():match.end() + 400]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[match.group(1)] = direction.group(1) if direction else ""
    return pins, units


def netlist_ports(path, top):
    text = open(path).read()
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1)):
        names = [name.strip() for name in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    return ports


def die_size(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--views", required=True)
    args = parser.parse_args()

    failures = []

    # Ports of the netlist
    ports = netlist_ports(args.netlist, args.top)
    signal_ports = set(ports)
    if not signal_ports:
        failures.append(f"netlist {args.netlist}: no ports")

    # LEF pins and size
    lef_pins, lef_size = lef_view(args.lef)
    lef_signals = {name for name, (_, use) in lef_pins.items() if use not in ("power", "ground")}
    supplies = {name for name, (_, use) in lef_pins.items() if use in ("power", "ground")}
    if lef_signals != signal_ports:
        failures.append(f"LEF pins against netlist ports: missing {sorted(signal_ports - lef_signals)[:5]}, "
                        f"extra {sorted(lef_signals - signal_ports)[:5]}")
    wrong = [name for name in lef_signals & signal_ports if lef_pins[name][0] != ports[name]]
    if wrong:
        failures.append(f"LEF directions differ from the netlist: {sorted(wrong)[:5]}")
    if supplies != {"VDD", "VSS"}:
        failures.append(f"LEF supply pins {sorted(supplies)}, not VDD and VSS")
    die = die_size(args.def_file)
    if any(abs(a - b) > 0.001 for a, b in zip(lef_size, die)):
        failures.append(f"LEF size {lef_size[0]} x {lef_size[1]} um, DEF die {die[0]} x {die[1]} um")

    # Liberty pins and units
    for path in args.lib:
        lib_pins, units = liberty_view(path)
        if units != {"time_unit": "1ps", "voltage_unit": "1V", "capacitive_load_unit": "1,fF"}:
            failures.append(f"{path}: units {units}")
        if set(lib_pins) != signal_ports:
            failures.append(f"{path}: pins against netlist ports: missing {sorted(signal_ports - set(lib_pins))[:5]}, "
                            f"extra {sorted(set(lib_pins) - signal_ports)[:5]}")
        wrong = [name for name in set(lib_pins) & signal_ports if lib_pins[name] != ports[name]]
        if wrong:
            failures.append(f"{path}: directions differ from the netlist: {sorted(wrong)[:5]}")

    # Large views against the kept manifest
    entries = read_manifest(args.manifest)
    if not entries:
        failures.append(f"{args.manifest}: no views listed")
    for name, (kept_digest, kept_size) in sorted(entries.items()):
        path = os.path.join(args.views, name)
        if not os.path.isfile(path):
            failures.append(f"{name}: listed in {args.manifest} but not rebuilt")
            continue
        size = os.path.getsize(path)
        if size != kept_size or digest(path) != kept_digest:
            failures.append(f"{name} differs from the manifest: {size} bytes against {kept_size}")

    if failures:
        for failure in failures:
            print(f"FAIL views: {failure}")
        return 1
    print(f"PASS views: {len(signal_ports)} ports in the netlist, LEF ({lef_size[0]} x {lef_size[1]} um, "
          f"VDD and VSS) and {len(args.lib)} Liberty models agree on names and directions")
    print(f"PASS views: {len(entries)} large views equal to {args.manifest} in size and digest")
    return 0


if __name__ == "__main__":
    sys.exit(main())
