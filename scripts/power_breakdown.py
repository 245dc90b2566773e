#!/usr/bin/env python3
"""Power of a signed-off level by class and by unit, from sign-off's report and instance table."""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

CLASSES = ["power", "internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]

# cells that the layout adds, by instance name, ahead of the RTL's units
LAYOUT_GROUPS = [
    ("clock tree", r"^(clkbuf|clkload|clknet|clkbuf_sram|clkbuf_balance)"),
    ("hold cells", r"^(hold|port_hold|port_shift_hold|load_shift_hold)\d*"),
    ("port buffers", r"^(input|output|port_buffer|port_buffer_out|scan_out_gate)\d*"),
    ("repair buffers", r"^(rebuffer|remap|split|load_slew|max_length|max_cap|wire)\d*"),
    ("spare cells", r"^spare"),
    ("fill and taps", r"^(FILLER|PHY_EDGE_ROW|TAP_TAPCELL_ROW|PORT_STRIP_TAP)"),
]


def figures(report):
    data = json.loads(Path(report).read_text())
    found = data.get("figures", data)
    values = {}
    for name in CLASSES:
        key = "power_mw" if name == "power" else f"{name}_power_mw"
        if key not in found:
            sys.exit(f"power_breakdown: {report} has no {key}")
        values[name] = float(found[key])
    for key in ("workload_ns",):
        if key not in found:
            sys.exit(f"power_breakdown: {report} has no {key}")
        values[key] = float(found[key])
    return values


def counted_macros(limits):
    data = tomllib.loads(Path(limits).read_text())
    counted = data.get("power", {}).get("macro_mw", {})
    return {name: float(value) for name, value in counted.items()}


def unit_of(instance, cell):
    if cell.startswith("fakeram"):
        return f"{instance} (sram)"
    if cell.startswith("ICG"):
        return "clock gates"
    for group, pattern in LAYOUT_GROUPS:
        if re.match(pattern, instance):
            return group
    if instance.startswith("u_"):
        return instance.split(".")[0]
    return "logic without a unit name"


def instances(table):
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    srams = []
    lines = Path(table).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"power_breakdown: {table} does not start with the expected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"power_breakdown: {table} line {number} is not read: {line!r}")
        instance, cell = fields[0], fields[1]
        internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
        unit = units[unit_of(instance, cell)]
        unit[0] += 1
        unit[1] += internal
        unit[2] += switching
        unit[3] += leakage
        unit[4] += total
        if cell.startswith("fakeram"):
            srams.append((instance, cell, internal, switching, leakage, total))
    return units, srams


def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=SIGNOFF_FOLDER")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    arguments = parser.parse_args()

    counted = counted_macros(arguments.limits)
    print("Classes (mW)\n")
    rows = []
    tables = {}
    for entry in arguments.level:
        name, folder = entry.split("=", 1)
        values = figures(Path(folder) / "report.json")
        tables[name] = instances(Path(folder) / "power" / "instances.tsv")
        rows.append([name] + [f"{values[key]:.2f}" for key in CLASSES] + [f"{values['workload_ns']:.1f}"])
    print(table(["level"] + CLASSES + ["workload_ns"], rows))

    for name, (units, srams) in tables.items():
        print(f"\nUnits of {name} (mW, from the instance table)\n")
        rows = []
        for unit, (count, internal, switching, leakage, total) in sorted(units.items(), key=lambda item: -item[1][4]):
            rows.append([unit, count, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{total:.3f}"])
        print(table(["unit", "cells", "internal", "switching", "leakage", "total"], rows))
        if srams:
            print(f"\nSRAMs of {name} (mW): the view's own figures and the counted power\n")
            rows = []
            for instance, cell, internal, switching, leakage, total in sorted(srams):
                if cell not in counted:
                    sys.exit(f"power_breakdown: no counted power for {cell} in {arguments.limits}")
                rows.append([instance, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{total:.3f}",
                             f"{counted[cell]:.1f}", f"{total + counted[cell]:.3f}"])
            print(table(["instance", "internal", "switching", "leakage", "view", "counted", "total"], rows))


if __name__ == "__main__":
    main()
