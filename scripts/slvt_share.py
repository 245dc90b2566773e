#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def def_masters(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                return masters
            if inside and words[0] == "-":
                if len(words) < 3:
                    raise SystemExit(f"slvt share: unreadable component line in {path}: {line.strip()}")
                masters.append(words[2])
    raise SystemExit(f"slvt share: {path} has no complete COMPONENTS section")


def netlist_masters(path):
    modules = gate_netlist.read_netlist(path)
    names = {i.master for m in modules.values() for i in m.instances}
    tops = [m for m in modules.values() if m.name not in names]
    if len(tops) != 1:
        raise SystemExit(f"slvt share: expected one top module in {path}, found {len(tops)}")
    return [i.master for i in tops[0].instances]


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a placed or routed level.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share of the cells, in percent")
    options = parser.parse_args()

    path = options.def_file or options.netlist
    try:
        masters = def_masters(path) if options.def_file else netlist_masters(path)
    except (OSError, gate_netlist.NetlistError) as error:
        print(f"FAIL slvt_share: {error}")
        return 1
    flavors = Counter()
    others = Counter()
    for master in masters:
        match = KIT_CELL.match(master)
        if not match:
            others[master] += 1
        elif not PHYSICAL_ONLY.match(master):
            flavors[match.group(1)] += 1
    cells = sum(flavors.values())
    if cells == 0:
        print(f"FAIL slvt_share: no standard cells found in {path}")
        return 1
    share = 100.0 * flavors["SL"] / cells
    mix = ", ".join(f"{FLAVOR_NAMES[f]} {flavors[f]}" for f in ("R", "L", "SL"))
    blocks = ", ".join(f"{count} {name}" for name, count in sorted(others.items()))
    print(f"slvt share: {cells} cells ({mix}), physical-only cells left out"
          + (f", blocks and macros left out: {blocks}" if blocks else ""))
    if share > options.limit:
        print(f"FAIL slvt_share: {share:.1f}% of the cells are SLVT, the limit is {options.limit:g}%")
        return 1
    print(f"PASS slvt_share: {share:.1f}% of the cells are SLVT, the limit is {options.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
