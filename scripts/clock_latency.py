#!/usr/bin/env python3
"""Clock insertion delays and minimum periods of hand-off timing views.

For each view and clock pin, prints the earliest and latest clock tree path (rise, at the
given input transition) and the minimum period, as the integration notes give them. A view
without a clock tree path for a named clock, or without the transition in its table, fails.
"""
import argparse
import re
import sys


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', match.group(2))
        if index:
            found[match.group(1)] = [float(value) for value in index.group(1).split(",")]
    return found


def pin_sections(text, pin):
    """the text of every pin group of that name, up to the next pin group"""
    starts = [match.start() for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    names = [match.group(1) for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    sections = []
    for number, (start, name) in enumerate(zip(starts, names)):
        if name == pin:
            end = starts[number + 1] if number + 1 < len(starts) else len(text)
            sections.append(text[start:end])
    return sections


def arc_value(section, timing_type, tables, transition):
    match = re.search(r"timing_type\s*:\s*%s\s*;.*?cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"" % timing_type,
                      section, re.S)
    if not match:
        return None
    index = tables.get(match.group(1))
    values = [float(value) for value in match.group(2).split(",")]
    if index is None or len(index) != len(values):
        raise ValueError(f"template {match.group(1)} does not fit its table")
    for point, value in zip(index, values):
        if abs(point - transition) < 1e-6:
            return value
    raise ValueError(f"no {transition:g} ps point in template {match.group(1)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", help="Liberty views")
    parser.add_argument("--clock", action="append", required=True, help="clock pins to read")
    parser.add_argument("--transition", type=float, default=20.0, help="input transition, ps")
    args = parser.parse_args()
    failed = False
    for view in args.views:
        with open(view) as handle:
            text = handle.read()
        tables = templates(text)
        for clock in args.clock:
            sections = pin_sections(text, clock)
            if not sections:
                print(f"FAIL {view}: no pin {clock}")
                failed = True
                continue
            try:
                earliest = arc_value(sections[0], "min_clock_tree_path", tables, args.transition)
                latest = arc_value(sections[0], "max_clock_tree_path", tables, args.transition)
            except ValueError as error:
                print(f"FAIL {view} {clock}: {error}")
                failed = True
                continue
            period = re.search(r'timing_type\s*:\s*minimum_period\s*;.*?values\s*\(\s*"([^"]*)"', sections[0], re.S)
            if earliest is None or latest is None:
                print(f"FAIL {view} {clock}: no clock tree path")
                failed = True
                continue
            minimum = f", minimum period {float(period.group(1)):.1f} ps" if period else ""
            print(f"{view} {clock}: {earliest:.0f} to {latest:.0f} ps{minimum}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
