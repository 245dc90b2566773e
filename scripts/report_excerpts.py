#!/usr/bin/env python3
"""Short excerpts of each level's sign-off verdicts from the log of a make signoff run."""

import argparse
import os
import re
import sys

CHECK_LINE = re.compile(r"^(PASS|FAIL|OPEN|ERROR|N/A) +\S+")
KEPT = re.compile(r"^ +(fail|error) ")
LOG_FOLDER = re.compile(r"(?<= logs in )/\S+")


def within(path, base):
    return path == base or path.startswith(base.rstrip(os.sep) + os.sep)


def project_path(path, root):
    # build and other top-level links of the checkout point outside it, so their
    # targets are mapped back to the link's name
    bases = [(root, ""), (os.path.realpath(root), "")]
    for name in sorted(os.listdir(root)):
        link = os.path.join(root, name)
        if os.path.islink(link):
            bases.append((os.path.realpath(link), name))

    for candidate in (path, os.path.realpath(path)):
        for base, prefix in bases:
            if within(candidate, base):
                return os.path.normpath(os.path.join(prefix, os.path.relpath(candidate, base)))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=200)
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                        help="checkout the run was made in (default: this script's own)")
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    if not os.path.isdir(root):
        sys.exit(f"report_excerpts: no checkout at {root}")

    sections = {}
    level = None
    for line in open(args.log, errors="replace"):
        line = line.rstrip("\n")
        start = re.match(r"^signoff \S+: (\S+) \(", line)
        if start:
            level = start.group(1)
            folder = LOG_FOLDER.search(line)
            if folder:
                relative = project_path(folder.group(0), root)
                if relative is None:
                    sys.exit(f"report_excerpts: {folder.group(0)} is not in the checkout {root} (see --root)")
                line = line[: folder.start()] + relative + line[folder.end() :]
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
