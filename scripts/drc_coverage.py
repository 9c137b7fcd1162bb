#!/usr/bin/env python3
# Share of the band that sign-off's sampled DRC windows have covered
#
# Sign-off's DRC cuts the die into windows of about 10 um, runs the deck on a draw of
# them and writes each window's cut as drc/windowN.gds: the shapes that touch the
# window grown by a margin. The centre of the cut's small shapes (vias, pins, cell
# parts) gives the window's place in that tiling. Windows of the band's own runs
# count as they are; windows of the top's runs count where they lie over a band,
# moved into the band's frame, for each copy.

import argparse
import re
import sys
from pathlib import Path

import numpy as np

try:
    import klayout.db as db
except ImportError:
    print("drc_coverage: FAIL klayout's Python module is missing (run with $PYTHON_EXE)", flush=True)
    sys.exit(1)

WINDOW_UM = 10.0  # sign-off's window size
SMALL_UM = 0.3    # shapes smaller than this in both directions mark the cut
STEP_UM = 0.1     # raster of the coverage map


def stop(text):
    print(f"drc_coverage: FAIL {text}", flush=True)
    sys.exit(1)


def tiling(width, height):
    columns, lines = (int(np.ceil(size / WINDOW_UM)) for size in (width, height))
    return np.linspace(0, width, columns + 1), np.linspace(0, height, lines + 1)


def window_of(path, tiles):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    box = db.DBox()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            found = shape.dbbox()
            if found.width() < SMALL_UM and found.height() < SMALL_UM:
                box += found
    if box.empty():
        stop(f"{path} holds no small shapes to place its window by")
    xs, ys = tiles
    column = int(np.searchsorted(xs, box.center().x)) - 1
    line = int(np.searchsorted(ys, box.center().y)) - 1
    if not (0 <= column < len(xs) - 1 and 0 <= line < len(ys) - 1):
        stop(f"{path} lies outside the die")
    return db.DBox(xs[column], ys[line], xs[column + 1], ys[line + 1])


def band_origins(def_path):
    text = def_path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.findall(r"-\s+(\S+)\s+scrx_band\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", text)
    if not found:
        stop(f"{def_path} places no scrx_band in N")
    return {name: (int(x) / units, int(y) / units) for name, x, y in found}


def die_of(def_path):
    text = def_path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x1, y1, x2, y2 = (int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    return x2 - x1, y2 - y1


def mark(covered, box, width, height):
    columns, lines = covered.shape
    left = max(0, int(round(box.left / STEP_UM)))
    right = min(columns, int(round(box.right / STEP_UM)))
    bottom = max(0, int(round(box.bottom / STEP_UM)))
    top = min(lines, int(round(box.top / STEP_UM)))
    if left < right and bottom < top:
        covered[left:right, bottom:top] = True


def main():
    parser = argparse.ArgumentParser(description="Share of the band covered by sign-off's DRC windows")
    parser.add_argument("--band-def", type=Path, required=True, help="the routed band's DEF, for its outline")
    parser.add_argument("--band", type=Path, nargs="*", default=[], help="drc folders of the band's runs")
    parser.add_argument("--top", type=Path, nargs="*", default=[], help="drc folders of the top's runs")
    parser.add_argument("--top-def", type=Path, help="the routed top's DEF, for the bands' places")
    args = parser.parse_args()
    if args.top and not args.top_def:
        stop("--top needs --top-def")

    width, height = die_of(args.band_def)
    band_tiles = tiling(width, height)
    top_tiles = tiling(*die_of(args.top_def)) if args.top else None
    shape = (int(np.ceil(width / STEP_UM)), int(np.ceil(height / STEP_UM)))
    covered = np.zeros(shape, dtype=bool)
    print(f"drc_coverage: band {width:.3f} x {height:.3f} um", flush=True)

    for folder in args.band:
        files = sorted(folder.glob("window*.gds"))
        if not files:
            stop(f"{folder} holds no window cuts")
        before = covered.mean()
        for path in files:
            mark(covered, window_of(path, band_tiles), width, height)
        print(f"drc_coverage: {folder}: {len(files)} band windows, covered {100 * before:.1f}% -> "
              f"{100 * covered.mean():.1f}%", flush=True)

    origins = band_origins(args.top_def) if args.top else {}
    for folder in args.top:
        files = sorted(folder.glob("window*.gds"))
        if not files:
            stop(f"{folder} holds no window cuts")
        before = covered.mean()
        inside = 0
        for path in files:
            window = window_of(path, top_tiles)
            for ox, oy in origins.values():
                moved = window.moved(-ox, -oy) & db.DBox(0, 0, width, height)
                if not moved.empty() and moved.area() > 0:
                    inside += 1
                    mark(covered, moved, width, height)
        print(f"drc_coverage: {folder}: {len(files)} top windows, {inside} over a band, covered "
              f"{100 * before:.1f}% -> {100 * covered.mean():.1f}%", flush=True)

    print(f"drc_coverage: {100 * covered.mean():.1f}% of the band's area lies in a checked window", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
