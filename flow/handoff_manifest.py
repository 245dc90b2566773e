#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + ("-dirty" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--stepping", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--work", required=True, help="the views' work folder, with the constraints each was written from")
    args = parser.parse_args()
    folder = Path(args.folder)

    print(f"level {args.level}")
    print(f"stepping {args.stepping}")
    print(f"commit {commit()}")
    print(f"layout {args.source}")
    # one line for each view written from constraints: the view and the constraints file
    for record in sorted(Path(args.work).glob("constraints_*.txt")):
        view = record.name[len("constraints_"):-len(".txt")]
        if (folder / view).is_file():
            print(f"constraints {view} {record.read_text().strip()}")
    print("file size sha256")
    for path in sorted(folder.iterdir()):
        if path.is_file() and path.name != "manifest.txt" and not path.name.endswith(".new"):
            print(f"{path.name} {path.stat().st_size} {sha256(path)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
