#!/usr/bin/env python3
# SRAM shapes of the derived release

import argparse
import re
import sys
from pathlib import Path

SHAPE = re.compile(r"fake(?:ram|regfile)\w*")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", type=Path, help="derived platform folder")
    parser.add_argument("--netlist", nargs="*", default=[], metavar="LEVEL=FILE",
                        help="netlists whose instances are counted, each under its level's name")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    lef_dir = args.release / "lef"
    if not lef_dir.is_dir():
        sys.exit(f"release_shapes: no lef folder in {args.release}")

    # count the instances of each shape in each netlist
    used = {}
    for entry in args.netlist:
        level, _, netlist = entry.partition("=")
        for name in re.findall(r"^\s*(fake(?:ram|regfile)\w*)\s", Path(netlist).read_text(), re.M):
            used.setdefault(name, {}).setdefault(level, 0)
            used[name][level] += 1

    rows = []
    for lef in sorted(lef_dir.glob("*.lef")):
        if not SHAPE.fullmatch(lef.stem):
            continue
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text())
        views = ["lef"]
        if (args.release / "lib" / "NLDM" / f"{lef.stem}.lib").exists():
            views.append("lib")
        if list((args.release / "verilog").glob(f"{lef.stem}.*v")):
            views.append("verilog")
        if (args.release / "gds" / f"{lef.stem}.gds").exists():
            views.append("gds")
        instances = ", ".join(f"{count} in {level}" for level, count in sorted(used.get(lef.stem, {}).items()))
        rows.append((lef.stem, f"{size.group(1)} x {size.group(2)}" if size else "?", " ".join(views),
                     instances or "-"))

    missing = sorted(set(used) - {row[0] for row in rows})
    if missing:
        sys.exit(f"release_shapes: the netlists use shapes that the release lacks: {', '.join(missing)}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w") as handle:
        handle.write("shape\tsize_um\tviews\tinstances\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"release_shapes: {len(rows)} shapes in {args.release}, {len(used)} of them used")


if __name__ == "__main__":
    main()
