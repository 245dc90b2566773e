#!/usr/bin/env python3
"""Print the constraints file that a level's sign-off configuration names for one mode.

The hand-off writes each view of a stepping from these, so that chip-level timing uses the
constraints that the level was signed off with.
"""
import argparse
import sys
import tomllib
from pathlib import Path


def mode_constraints(config, mode):
    data = tomllib.loads(Path(config).read_text())
    found = [entry for entry in data.get("mode", []) if entry.get("name") == mode]
    if len(found) != 1:
        raise ValueError(f"{config}: {len(found)} modes named {mode!r}")
    sdc = found[0].get("sdc", [])
    if len(sdc) != 1:
        raise ValueError(f"{config}: mode {mode!r} names {len(sdc)} constraint files, not one")
    return sdc[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("mode")
    args = parser.parse_args()
    try:
        sdc = mode_constraints(args.config, args.mode)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"handoff_constraints: {error}", file=sys.stderr)
        return 1
    if not Path(sdc).is_file():
        print(f"handoff_constraints: {args.config}: {sdc} does not exist", file=sys.stderr)
        return 1
    print(sdc)
    return 0


if __name__ == "__main__":
    sys.exit(main())
