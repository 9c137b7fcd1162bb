#!/usr/bin/env python3
# Abstract LEF of a routed level

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"handoff_abstract: {message}")


def pin_boxes(text):
    """Return {name: (use, [(layer, box)])} for every pin of the macro."""
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
        use = re.search(r"USE (\w+) ;", pin.group(2))
        shapes = []
        for layer, body in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
            for box in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body):
                shapes.append((layer, tuple(float(value) for value in box)))
        pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
    return pins


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    edges = [name for name, touches in (("west", x0 == 0), ("south", y0 == 0), ("east", x1 == width),
                                         ("north", y1 == height)) if touches]
    return edges[0] if len(edges) == 1 else None


def open_intervals(low, high, windows):
    """Parts of [low, high] outside the merged windows."""
    parts = []
    start = low
    for left, right in sorted(windows):
        if left > start:
            parts.append((start, left))
        start = max(start, right)
    if high > start:
        parts.append((start, high))
    return parts


def layer_obstruction(width, height, windows):
    """Rectangles of the whole die less the pin windows, which lie in strips along the edges."""
    depth = {edge: max((reach for _, reach in spans), default=0.0) for edge, spans in windows.items()}
    west, south = depth.get("west", 0.0), depth.get("south", 0.0)
    east, north = depth.get("east", 0.0), depth.get("north", 0.0)
    boxes = [(west, south, width - east, height - north)]
    for low, high in open_intervals(0.0, width, [span for span, _ in windows.get("south", [])]):
        boxes.append((low, 0.0, high, south))
    for low, high in open_intervals(0.0, width, [span for span, _ in windows.get("north", [])]):
        boxes.append((low, height - north, high, height))
    for low, high in open_intervals(south, height - north, [span for span, _ in windows.get("west", [])]):
        boxes.append((0.0, low, west, high))
    for low, high in open_intervals(south, height - north, [span for span, _ in windows.get("east", [])]):
        boxes.append((width - east, low, width, high))
    return [box for box in boxes if box[2] > box[0] and box[3] > box[1]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("shapes", type=Path, help="abstract LEF as the layout tool writes it")
    parser.add_argument("out", type=Path)
    parser.add_argument("--blocked", nargs="+", required=True, help="layers blocked over the die but at the pins")
    parser.add_argument("--supply-layers", nargs="+", required=True, help="the only layers of the supply pins")
    parser.add_argument("--spacing", type=Path, required=True, help="least spacing of each layer, a line each")
    args = parser.parse_args()

    text = args.shapes.read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    obs = re.search(r"\n(\s*)OBS\n(.*?)\n\s*END\n", text, re.S)
    if not size or not obs:
        fail(f"no SIZE or OBS in {args.shapes}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = pin_boxes(text)
    spacing = {layer: float(value) for layer, value in
               (line.split() for line in args.spacing.read_text().splitlines() if line.strip())}

    # supply pins on the expected layers alone
    supply_layers = {layer for use, shapes in pins.values() if use in ("POWER", "GROUND") for layer, _ in shapes}
    if supply_layers != set(args.supply_layers):
        fail(f"supply pins on {sorted(supply_layers)}, not on {sorted(args.supply_layers)}")

    # one window per signal pin, at its edge on its own layer
    windows = {}
    reach = {}
    for name, (use, shapes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            fail(f"pin {name} has {len(shapes)} shapes, not one")
        layer, box = shapes[0]
        edge = edge_of(box, width, height)
        if edge is None:
            fail(f"pin {name} does not stand on one edge of the die")
        if layer not in args.blocked:
            fail(f"pin {name} is on {layer}, which the abstract leaves open")
        x0, y0, x1, y1 = box
        along = (y0, y1) if edge in ("west", "east") else (x0, x1)
        depth = {"west": x1, "east": width - x0, "south": y1, "north": height - y0}[edge]
        if reach.setdefault((layer, edge), depth) != depth:
            fail(f"pins on the {edge} edge of {layer} reach {reach[(layer, edge)]} and {depth} um into the die")
        # Open exactly one spacing beside the pin, so that a wire onto it fits and no other
        # net's does. The band's abstract opens 0.072 um, and inside it another net's wire
        # stands 0.024 um from two of the band's pins.
        span = (max(along[0] - spacing[layer], 0.0), along[1] + spacing[layer])
        windows.setdefault(layer, {}).setdefault(edge, []).append((span, depth))

    lines = [f"{obs.group(1)}OBS"]
    for layer in args.blocked:
        lines.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in layer_obstruction(width, height, windows.get(layer, {})):
            lines.append(f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    abstract = text[:obs.start()] + "\n" + "\n".join(lines) + f"\n{obs.group(1)}END\n" + text[obs.end():]
    args.out.write_text(abstract)

    signal = sum(1 for use, _ in pins.values() if use not in ("POWER", "GROUND"))
    counts = ", ".join(f"{sum(len(spans) for spans in windows[layer].values())} on {layer}" for layer in sorted(windows))
    print(f"handoff_abstract: {width:g} x {height:g} um, {signal} signal pins ({counts}), "
          f"{' '.join(args.blocked)} blocked but at the pins, supply pins on {' '.join(args.supply_layers)}")


if __name__ == "__main__":
    main()
