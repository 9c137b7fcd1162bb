#!/usr/bin/env python3
# Manifest of a hand-off folder

import argparse
import hashlib
from pathlib import Path

NAME = "manifest.tsv"


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    files = sorted(path for path in args.folder.rglob("*") if path.is_file() and path.name != NAME)
    with (args.folder / NAME).open("w") as handle:
        handle.write("file\tbytes\tsha256\n")
        for path in files:
            handle.write(f"{path.relative_to(args.folder)}\t{path.stat().st_size}\t{digest(path)}\n")
            print(f"handoff_manifest: {path.relative_to(args.folder)}", flush=True)
    print(f"handoff_manifest: {len(files)} files in {args.folder / NAME}")


if __name__ == "__main__":
    main()
