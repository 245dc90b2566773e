#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# the routing stack from M1 up, by GDS layer number in the kit's map: metals, vias and the
# pin and label datatypes on them; every other layer lies below M1 or marks a cell
ROUTING_LAYERS = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"xor: {path} has {len(tops)} top cells")
    return layout, tops[0]


def base_layers(layout):
    return {(info.layer, info.datatype) for info in layout.layer_infos() if info.layer not in ROUTING_LAYERS}


def region(layout, top, key, store):
    index = layout.find_layer(db.LayerInfo(*key))
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("changed")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    args = parser.parse_args()

    reference, reference_top = read(args.reference)
    changed, changed_top = read(args.changed)
    if abs(reference.dbu - changed.dbu) > 1e-12:
        sys.exit(f"xor: database units differ ({reference.dbu} and {changed.dbu})")

    # both files must carry the same base layers, and some
    layers = base_layers(reference) | base_layers(changed)
    lines = []
    failed = False
    if not layers:
        lines.append("FAIL no layer below M1 in either file")
        failed = True

    # hierarchical XOR, so that the cells' own shapes are compared once per cell
    store = db.DeepShapeStore()
    store.threads = args.threads
    for key in sorted(layers):
        first = region(reference, reference_top, key, store)
        second = region(changed, changed_top, key, store)
        difference = first ^ second
        count = difference.count()
        name = f"{key[0]}/{key[1]}"
        if count:
            box = difference.bbox()
            lines.append(f"FAIL layer {name}: {count} differing shapes within "
                         f"({box.left * reference.dbu:.3f} {box.bottom * reference.dbu:.3f}) to "
                         f"({box.right * reference.dbu:.3f} {box.top * reference.dbu:.3f}) um")
            failed = True
        else:
            lines.append(f"same layer {name}: {first.count()} shapes")
    lines.append(f"xor of {len(layers)} layers below M1, {args.reference} against {args.changed}: "
                 f"{'DIFFERENT' if failed else 'EMPTY'}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
