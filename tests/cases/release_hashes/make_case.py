#!/usr/bin/env python3
"""A stand-in build folder for the release hash check: every release file of
scripts/release_hashes.py, text for netlists and DEFs, and a small GDSII library with one
box for each GDS. --hour sets the GDS time stamps and --width the box's width."""
import argparse
import os
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
import release_hashes  # noqa: E402


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def gds(name, hour, width):
    stamp = struct.pack(">12h", 2026, 12, 24, hour, 0, 0, 2026, 12, 24, hour, 0, 0)
    text = name.encode() + (b"\0" if len(name) % 2 else b"")
    box = struct.pack(">10i", 0, 0, width, 0, width, 100, 0, 100, 0, 0)
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),      # HEADER
        record(0x01, 0x02, stamp),                        # BGNLIB
        record(0x02, 0x06, text),                         # LIBNAME
        record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7f0") + bytes.fromhex("3944b82fa09b5a54")),  # UNITS
        record(0x05, 0x02, stamp),                        # BGNSTR
        record(0x06, 0x06, text),                         # STRNAME
        record(0x08, 0x00),                               # BOUNDARY
        record(0x0D, 0x02, struct.pack(">h", 1)),        # LAYER
        record(0x0E, 0x02, struct.pack(">h", 0)),        # DATATYPE
        record(0x10, 0x03, box),                          # XY
        record(0x11, 0x00),                               # ENDEL
        record(0x07, 0x00),                               # ENDSTR
        record(0x04, 0x00),                               # ENDLIB
    ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--hour", type=int, default=8)
    parser.add_argument("--width", type=int, default=100)
    args = parser.parse_args()
    for _, level, kind, rel in release_hashes.release_files(release_hashes.STEPPINGS):
        path = os.path.join(args.out, rel)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "wb") as handle:
            handle.write(gds(level, args.hour, args.width) if kind == "gds" else rel.encode())


if __name__ == "__main__":
    main()
