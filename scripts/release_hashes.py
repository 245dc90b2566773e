#!/usr/bin/env python3
"""Content hashes of a release's layouts: A0 and A1 of release 1.1, B0 of release 1.3.

A GDS is hashed with its time stamps (those of the library and of each cell) set to zero.

'write' lists the sha256 of each stepping's synthesized netlist, final DEF and GDS in a build
folder; 'check' recomputes them in another build folder and compares them with such a list.
A missing file, a missing or unparsed list line and any difference fail the check.
"""
import argparse
import hashlib
import os
import sys

LEVELS = ("tex_bank", "tex_coalescer", "tex_cache")
STEPPINGS = ("a0", "a1", "b0")


def release_files(steppings=("a0", "a1")):
    """(stepping, level, kind, path under the build folder) of every file a release fixes."""
    rows = []
    if "a0" in steppings:
        for level in LEVELS:
            rows.append(("a0", level, "synth", f"{level}/synth/{level}.v"))
            rows.append(("a0", level, "def", f"{level}/final/{level}.def"))
            rows.append(("a0", level, "gds", f"{level}/final/{level}.gds"))
    if "a1" in steppings:
        for level in LEVELS:
            # the A1 top keeps A0's netlist; the A1 partitions are synthesized from the patched RTL
            synth = f"{level}/synth/{level}.v" if level == "tex_cache" else f"{level}_a1/synth/{level}.v"
            rows.append(("a1", level, "synth", synth))
            rows.append(("a1", level, "def", f"{level}_a1/final/{level}.def"))
            rows.append(("a1", level, "gds", f"{level}_a1/final/{level}.gds"))
    if "b0" in steppings:
        # B0 builds in a folder of its own
        for level in LEVELS:
            rows.append(("b0", level, "synth", f"b0/{level}/synth/{level}.v"))
            rows.append(("b0", level, "def", f"b0/{level}/final/{level}.def"))
            rows.append(("b0", level, "gds", f"b0/{level}/final/{level}.gds"))
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# GDSII records whose data begins with two time stamps of six 16-bit fields each
GDS_TIMED_RECORDS = (0x01, 0x05)  # BGNLIB, BGNSTR


def gds_sha256(path):
    """sha256 of a GDSII file with the library's and every cell's time stamps set to zero.

    Release 1.1's GDS carry the time of their merge, so no rebuild can match them byte for
    byte; every other byte counts. A record that runs past the end of the file fails."""
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    offset = 0
    size = len(data)
    while offset < size:
        if offset + 4 > size:
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length = (data[offset] << 8) | data[offset + 1]
        if length == 0:
            # padding after the end of the library
            break
        if length < 4 or offset + length > size:
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        if data[offset + 2] in GDS_TIMED_RECORDS and length >= 28:
            data[offset + 4:offset + 28] = bytes(24)
        offset += length
    return hashlib.sha256(data).hexdigest()


def content_sha256(kind, path):
    return gds_sha256(path) if kind == "gds" else sha256(path)


def write(build, steppings):
    failed = False
    for stepping, level, kind, rel in release_files(steppings):
        path = os.path.join(build, rel)
        if not os.path.isfile(path):
            print(f"missing {path}", file=sys.stderr)
            failed = True
            continue
        print(f"{content_sha256(kind, path)}  {stepping} {level} {kind} {rel}")
    return 1 if failed else 0


def check(build, listing, steppings, kinds=None, levels=None):
    expected = {}
    with open(listing) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or len(fields[0]) != 64:
                print(f"FAIL {listing}:{number}: unparsed line: {line.rstrip()}")
                return 1
            digest, stepping, level, kind, rel = fields
            if (kinds is None or kind in kinds) and (levels is None or level in levels):
                expected[(stepping, level, kind)] = (digest, rel)
    files = [entry for entry in release_files(steppings)
             if (kinds is None or entry[2] in kinds) and (levels is None or entry[1] in levels)]
    failures = 0
    for stepping, level, kind, rel in files:
        key = (stepping, level, kind)
        if key not in expected:
            print(f"FAIL {stepping} {level} {kind}: not in {listing}")
            failures += 1
            continue
        digest, listed_rel = expected[key]
        path = os.path.join(build, listed_rel)
        if not os.path.isfile(path):
            print(f"FAIL {stepping} {level} {kind}: {path} is missing")
            failures += 1
            continue
        try:
            found = content_sha256(kind, path)
        except ValueError as error:
            print(f"FAIL {stepping} {level} {kind}: {error}")
            failures += 1
            continue
        if found != digest:
            print(f"FAIL {stepping} {level} {kind}: {listed_rel} is {found[:16]}, the release {digest[:16]}")
            failures += 1
        else:
            print(f"PASS {stepping} {level} {kind}: {listed_rel} {found[:16]}")
    extra = set(expected) - {(s, l, k) for s, l, k, _ in files}
    for key in sorted(extra):
        print(f"FAIL {' '.join(key)}: listed but not a release file")
        failures += 1
    print(f"{failures} of {len(files)} files differ or are missing" if failures
          else f"all {len(files)} files equal the release")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("--build", required=True, help="build folder holding the layouts")
    parser.add_argument("--against", help="the release's list, for 'check'")
    parser.add_argument("--steppings", nargs="+", choices=STEPPINGS, default=["a0", "a1"],
                        help="the steppings that the list fixes")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, help="check only these levels")
    parser.add_argument("--kinds", nargs="+", choices=("synth", "def", "gds"), help="check only these kinds of file")
    args = parser.parse_args()
    if args.action == "write":
        return write(args.build, args.steppings)
    if not args.against:
        parser.error("check needs --against")
    return check(args.build, args.against, args.steppings, args.kinds, args.levels)


if __name__ == "__main__":
    sys.exit(main())
