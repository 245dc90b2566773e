#!/usr/bin/env python3
"""Cell area and free row area of the top's floorplan regions, from a placed DEF."""

import argparse
import glob
import os
import re
import sys

SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA (.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x, y, x + count * step, y + 270 * units // 1000))
    blockages = []
    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- PLACEMENT.*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section.group(0), re.S):
            blockages.append(tuple(int(value) for value in match.groups()))
    components = []
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0)
    for match in re.finditer(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        components.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    return units, die, rows, blockages, components


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(0, width) * max(0, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + args.lef
    sizes = read_sizes(lefs)
    units, die, rows, blockages, components = read_def(args.def_path)
    die_x = max(die[0::2])
    die_y = max(die[1::2])

    boxes = {}
    for name, master, x, y, orient in components:
        if master in ("tex_bank", "tex_coalescer"):
            width, height = sizes[master]
            boxes[name] = (x, y, x + round(width * units), y + round(height * units))
    if len(boxes) != 5:
        sys.exit("region_areas: the DEF does not hold the five partitions")
    bank0, bank1, bank2, bank3, coalescer = (boxes[name] for name in ("u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_coalescer"))
    notch_x = die_x // 2
    notch_y = round(0.3 * die_x)
    regions = {
        "crossbar": (0, 0, bank2[0], coalescer[1]),
        "port strip": (0, coalescer[1], coalescer[0], coalescer[3]),
        "west column": (coalescer[2], coalescer[1], bank1[0], coalescer[3]),
        "south strip": (bank2[0], 0, bank2[2], bank2[1]),
        "junction": (bank2[2], 0, bank3[0], notch_y),
        "band above u_bank3": (bank3[0], bank3[3], bank3[2], notch_y),
        "ring": (bank3[2], 0, die_x, notch_y),
        "l2": (0, max(bank0[3], coalescer[3]), notch_x, die_y),
    }

    cell_area = {name: 0.0 for name in regions}
    for name, master, x, y, orient in components:
        if master in boxes or master in ("tex_bank", "tex_coalescer") or SKIPPED.match(master):
            continue
        if master not in sizes:
            sys.exit(f"region_areas: no size for {master}")
        width, height = sizes[master]
        box = (x, y, x + round(width * units), y + round(height * units))
        for region, bounds in regions.items():
            if bounds[0] <= (box[0] + box[2]) / 2 < bounds[2] and bounds[1] <= (box[1] + box[3]) / 2 < bounds[3]:
                cell_area[region] += width * height
                break

    print(f"{'region':<20} {'box (um)':<28} {'rows um2':>10} {'cells um2':>10} {'use':>6}")
    total_rows = total_cells = 0.0
    for region, bounds in regions.items():
        free = sum(overlap(row, bounds) for row in rows) - sum(overlap(block, bounds) for block in blockages)
        free /= units * units
        used = cell_area[region]
        total_rows += free
        total_cells += used
        share = 100.0 * used / free if free > 0 else 0.0
        outline = " ".join(f"{value / units:.1f}" for value in bounds)
        print(f"{region:<20} {outline:<28} {free:>10.0f} {used:>10.0f} {share:>5.1f}%")
    print(f"{'all regions':<20} {'':<28} {total_rows:>10.0f} {total_cells:>10.0f} {100.0 * total_cells / total_rows:>5.1f}%")


if __name__ == "__main__":
    main()
