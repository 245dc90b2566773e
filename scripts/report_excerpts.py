#!/usr/bin/env python3
"""Short excerpts of each level's sign-off verdicts from the log of a make signoff run."""

import argparse
import os
import re
import sys

CHECK_LINE = re.compile(r"^(PASS|FAIL|OPEN|ERROR|N/A) +\S+")
KEPT = re.compile(r"^ +(fail|error) ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=200)
    args = parser.parse_args()

    sections = {}
    level = None
    for line in open(args.log, errors="replace"):
        line = line.rstrip("\n")
        start = re.match(r"^signoff \S+: (\S+) \(", line)
        if start:
            level = start.group(1)
            sections[level] = [line]
            continue
        if level is None:
            continue
        if CHECK_LINE.match(line) or KEPT.match(line) or line.startswith("figures:"):
            sections[level].append(line[: args.width])
        elif line.startswith("SIGNOFF "):
            sections[level].append(line[: args.width])
            level = None
    if not sections:
        sys.exit("report_excerpts: no sign-off run in the log")
    for name, lines in sections.items():
        if not lines[-1].startswith("SIGNOFF "):
            sys.exit(f"report_excerpts: the run of {name} has no verdict")
        with open(os.path.join(args.out, f"{name}.txt"), "w") as excerpt:
            excerpt.write("\n".join(lines) + "\n")
        print(f"{name}: {lines[-1]}")


if __name__ == "__main__":
    main()
