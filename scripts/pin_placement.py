#!/usr/bin/env python3
"""Writes the signal pins of a placed DEF as place_pin commands, so that a later layout keeps them."""

import argparse
import re
import sys


def pins(def_text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", def_text, re.M | re.S)
    if not units or not section:
        sys.exit("pin_placement: no UNITS or PINS section")
    dbu = int(units.group(1))
    found = []
    for entry in section.group(1).split(";\n"):
        if not entry.strip() or "+ SPECIAL" in entry:
            continue
        name = re.search(r"^\s*- (\S+)", entry)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not name or len(layers) != 1 or not placed:
            sys.exit(f"pin_placement: unread pin entry: {entry.strip()[:120]}")
        if placed.group(3) != "N":
            sys.exit(f"pin_placement: {name.group(1)} has orientation {placed.group(3)}, only N is read")
        layer, x1, y1, x2, y2 = layers[0]
        x, y = int(placed.group(1)), int(placed.group(2))
        center = ((x + (int(x1) + int(x2)) / 2) / dbu, (y + (int(y1) + int(y2)) / 2) / dbu)
        size = ((int(x2) - int(x1)) / dbu, (int(y2) - int(y1)) / dbu)
        found.append((name.group(1), layer, center, size))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's first line")
    arguments = parser.parse_args()
    with open(arguments.def_file) as handle:
        found = pins(handle.read())
    print(f"# written by scripts/pin_placement.py from {arguments.source}")
    for name, layer, (x, y), (width, height) in found:
        print(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:g} {y:g}}} -pin_size {{{width:g} {height:g}}} -placed_status")
    print(f"# {len(found)} pins", file=sys.stderr)


if __name__ == "__main__":
    main()
