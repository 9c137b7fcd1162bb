#!/usr/bin/env python3
# Supply bumps of the top

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BEGIN = "# Supply bumps: written by scripts/bump_sources.py from the routed top, do not edit"
END = "# Supply bumps: end"
NETS = ("VDD", "VSS")


def bump_settings(path):
    """Return the bump pitch and pad size of the top's flow settings."""
    settings = dict(re.findall(r"^export\s+(BUMP_\w+)\s*=\s*(\S+)", path.read_text(), re.M))
    if "BUMP_PITCH" not in settings or "BUMP_PAD" not in settings:
        stop(f"{path} sets no BUMP_PITCH or BUMP_PAD")
    return float(settings["BUMP_PITCH"]), float(settings["BUMP_PAD"])


def stop(text):
    print(f"bump_sources: FAIL {text}", flush=True)
    sys.exit(1)


def read_straps(path, layer):
    """Return the die box and each supply net's straps on one layer, as boxes in um."""
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not (units and die and section):
        stop(f"{path} has no units, die area or special nets")
    scale = float(units.group(1))
    straps = {net: [] for net in NETS}
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or name.group(1) not in straps:
            continue
        for width, first, second in re.findall(
                rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+)[^()]*?\(\s*(\S+\s+\S+)\s*\)\s*\(\s*(\S+\s+\S+)\s*\)", entry):
            x1, y1 = first.split()
            x2, y2 = second.split()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            elif y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                stop(f"{path}: a {layer} wire of {name.group(1)} is neither across nor upright")
            straps[name.group(1)].append(tuple(value / scale for value in box))
    return [int(value) / scale for value in die.groups()], straps


def bump_sites(die, pitch, pad):
    """Return (net, x, y) of each bump: a centred array, with the nets alternating like a chess board."""
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = int((width - pad) // pitch) + 1
    rows = int((height - pad) // pitch) + 1
    x0 = die[0] + (width - (columns - 1) * pitch) / 2
    y0 = die[1] + (height - (rows - 1) * pitch) / 2
    return [(NETS[(column + row) % 2], x0 + column * pitch, y0 + row * pitch)
            for row in range(rows) for column in range(columns)]


def feed_points(sites, straps, pad, step, layer):
    """Return each net's feed points: along every strap of its net under each bump's pad."""
    points = {net: [] for net in NETS}
    for net, x, y in sites:
        left, bottom, right, top = x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2
        found = 0
        for box in straps[net]:
            if box[2] <= left or box[0] >= right or box[3] <= bottom or box[1] >= top:
                continue
            upright = box[3] - box[1] > box[2] - box[0]
            low, high = (max(box[1], bottom), min(box[3], top)) if upright else (max(box[0], left), min(box[2], right))
            centre = (box[0] + box[2]) / 2 if upright else (box[1] + box[3]) / 2
            count = max(1, int((high - low) // step))
            for index in range(count):
                along = low + (index + 0.5) * (high - low) / count
                points[net].append((layer, round(centre, 4), round(along, 4)) if upright else
                                   (layer, round(along, 4), round(centre, 4)))
            found += 1
        if not found:
            stop(f"the {net} bump at ({x:.2f}, {y:.2f}) covers no {net} strap on {layer}")
    return points


def block_text(sites, points, pitch, pad):
    lines = [BEGIN,
             f"# {len(sites)} bumps of {pad:g} um at a {pitch:g} um pitch, "
             + ", ".join(f"{sum(1 for site in sites if site[0] == net)} {net}" for net in NETS)]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x}, {y}],' for layer, x, y in points[net]]
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the top's supply bumps as sign-off's feed points")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed top DEF")
    parser.add_argument("--config", type=Path, default=ROOT / "signoff" / "scrx_top.toml")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--settings", type=Path, default=ROOT / "flow" / "scrx_top" / "config.mk",
                        help="the top's flow settings, for the bump pitch and pad")
    parser.add_argument("--pitch", type=float, help="bump pitch in um, both ways (default: the settings')")
    parser.add_argument("--pad", type=float, help="bump pad size in um (default: the settings')")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of feed points along a strap in um")
    parser.add_argument("--write", action="store_true", help="rewrite the block in the configuration")
    args = parser.parse_args()

    pitch, pad = bump_settings(args.settings)
    args.pitch = args.pitch or pitch
    args.pad = args.pad or pad
    print(f"bump_sources: reading {args.def_path}", flush=True)
    die, straps = read_straps(args.def_path, args.layer)
    for net in NETS:
        if not straps[net]:
            stop(f"{net} has no strap on {args.layer}")
        print(f"bump_sources: {net} has {len(straps[net])} straps on {args.layer}", flush=True)
    sites = bump_sites(die, args.pitch, args.pad)
    points = feed_points(sites, straps, args.pad, args.step, args.layer)
    block = block_text(sites, points, args.pitch, args.pad)
    print(f"bump_sources: {len(sites)} bumps, " + ", ".join(f"{len(points[net])} {net} points" for net in NETS),
          flush=True)

    text = args.config.read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if not pattern.search(text):
        stop(f"{args.config} has no supply bump block")
    if args.write:
        args.config.write_text(pattern.sub(lambda match: block, text))
        print(f"bump_sources: wrote {args.config}", flush=True)
        return 0
    if pattern.search(text).group(0) != block:
        stop(f"{args.config} holds other bumps than the routed top gives; run with --write")
    print(f"bump_sources: pass, {args.config} holds the routed top's bumps", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
