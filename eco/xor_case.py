#!/usr/bin/env python3
import argparse
import os
from pathlib import Path

import klayout.db as db

SITE = 0.054
CELLS = ["INVx1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "AOI22x1_ASAP7_75t_R", "TAPCELL_ASAP7_75t_R"]
M1 = (19, 0)
M2 = (20, 0)
V1 = (21, 0)


def block(kit, moved=False, metal=False):
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("xor_case")
    cells = {}
    for name in CELLS:
        cells[name] = layout.create_cell(name)
        cells[name].copy_tree(kit.cell(name))

    # one row of kit cells, side by side, and a second row flipped under it; the moved case
    # shifts one cell of the second row by one site into the gap left for it
    for row in range(2):
        x = 0.0
        for index, name in enumerate(CELLS):
            shift = SITE if moved and row == 1 and index == 2 else 0.0
            trans = db.DCplxTrans(1.0, 0.0, row == 1, x + shift, 0.0)
            top.insert(db.DCellInstArray(cells[name].cell_index(), trans))
            x += cells[name].dbbox().width() + (SITE if index == 2 else 0.0)

    # a few wires above the cells
    m2 = layout.layer(*M2)
    top.shapes(m2).insert(db.DBox(0.0, 0.126, x, 0.144))
    if metal:
        top.shapes(m2).insert(db.DBox(0.0, 0.018, x, 0.036))
        top.shapes(layout.layer(*V1)).insert(db.DBox(0.1, 0.018, 0.118, 0.036))
        top.shapes(layout.layer(*M1)).insert(db.DBox(0.1, -0.2, 0.118, 0.036))
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    kit = db.Layout()
    kit.read(str(platform / "gds" / "asap7sc7p5t_28_R_220121a.gds"))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    save = db.SaveLayoutOptions()
    save.write_timestamp = False
    block(kit).write(str(out / "a0.gds"), save)
    block(kit, metal=True).write(str(out / "a1_metal.gds"), save)
    block(kit, moved=True).write(str(out / "a1_moved.gds"), save)
    print(f"xor case: a0.gds, a1_metal.gds and a1_moved.gds in {out}")


if __name__ == "__main__":
    main()
