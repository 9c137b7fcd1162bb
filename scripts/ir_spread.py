#!/usr/bin/env python3
# Static drop of the top's grid under the bands' load, spread over the bands' supply pins
#
# Sign-off's drop check loads each band on the top's grid at one node of each of the
# band's across M6 pin straps, all in the band's centre column, and the pin strap
# then carries each share along its thin M6 to the nearest vias of the top. A band
# draws its current through every via between its M5 straps and those pin straps, so
# this check spreads each band's current along its M6 pin straps, in proportion to
# their length, and solves the top's M5 to M9 grid for it: the top's straps and the
# bands' pin straps as sheet resistors between the vias that join them, each via
# array as its cuts in parallel, and the package's bumps (the feed points of the
# top's sign-off configuration) as ideal supplies. The top's own cells and SRAMs are
# not loaded here. Sign-off's drop check of the same build with no band power gives
# their drop, and the two add (the grid is linear), so the check holds the sum of
# both worst drops to the top's budget.
#
# --point loads each band as sign-off does instead, with an equal share at the node
# of each across pin strap in the band's centre column, so that this model can be
# compared with sign-off's own figures.
#
# The check fails on a missing or unread input, an own-load report of another
# layout, a via or feed point that lands on no strap of its net, a loaded strap that
# no via joins, a loaded part of the grid that reaches no feed point, a solve that
# does not converge, or a drop over the budget.

import argparse
import hashlib
import json
import re
import sys
import tomllib
from bisect import bisect_left, bisect_right
from pathlib import Path

import numpy as np

NETS = ("VDD", "VSS")
METALS = ("M5", "M6", "M7", "M8", "M9")
# Sheet resistance of each metal in ohm per square and of each cut in ohm: the
# values that sign-off's drop check gives the kit's layers.
SHEET = {"M5": 0.463, "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}
IDEAL = 1e-6  # ohm per square of a lossless pin strap, with --ideal-pins
OWN_DROP = re.compile(r"^\s*([0-9.]+)\s*%")


def stop(text):
    print(f"ir_spread: FAIL {text}", flush=True)
    sys.exit(1)


class Strap:
    """A straight supply wire: layer, net, upright or across, centre line, extent and width, in um."""

    def __init__(self, layer, net, upright, centre, low, high, width):
        self.layer, self.net, self.upright = layer, net, upright
        self.centre, self.low, self.high, self.width = centre, low, high, width
        self.load = 0.0  # amperes drawn along the strap
        self.stops = {}  # position along the strap -> node

    def holds(self, x, y):
        across, along = (x, y) if self.upright else (y, x)
        return abs(across - self.centre) <= self.width / 2 + 1e-6 and self.low - 1e-6 <= along <= self.high + 1e-6

    def along(self, x, y):
        return round(y if self.upright else x, 4)


def read_def(path):
    """Return the scale, the band instances' origins and each supply net's wires and vias."""
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    vias_section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not (units and vias_section and components and special):
        stop(f"{path} has no units, vias, components or special nets")
    scale = float(units.group(1))

    vias = {}
    for entry in vias_section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
        if layers and rowcol:
            vias[name.group(1)] = (layers.group(1), layers.group(2), layers.group(3),
                                   int(rowcol.group(1)) * int(rowcol.group(2)))
            continue
        rects = re.findall(r"\+ RECT (\S+)", entry)
        cuts = [layer for layer in rects if layer.startswith("V")]
        metals = sorted({layer for layer in rects if layer.startswith("M")})
        if not cuts or len(metals) != 2:
            stop(f"{path}: via {name.group(1)} has no cut or not two metals")
        vias[name.group(1)] = (metals[0], cuts[0], metals[1], len(cuts))

    bands = {}
    for name, x, y, orient in re.findall(r"-\s+(\S+)\s+scrx_band\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                          components.group(1)):
        if orient != "N":
            stop(f"{path}: band {name} has orientation {orient}; only N is read")
        bands[name] = (int(x) / scale, int(y) / scale)
    if not bands:
        stop(f"{path} places no scrx_band")

    wires = {net: [] for net in NETS}
    placed = {net: [] for net in NETS}
    for entry in special.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or name.group(1) not in NETS:
            continue
        net = name.group(1)
        for layer, width, first, rest in re.findall(
                r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?\s+\(\s*(\S+\s+\S+)\s*\)\s+(\(\s*\S+\s+\S+\s*\)|\S+)",
                entry):
            x1, y1 = (int(value) for value in first.split())
            if rest.startswith("("):
                x2, y2 = rest.strip("() ").split()
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                wires[net].append((layer, int(width) / scale, x1 / scale, y1 / scale, x2 / scale, y2 / scale))
            else:
                if rest not in vias:
                    stop(f"{path}: {net} uses via {rest}, which the VIAS section does not define")
                placed[net].append((rest, x1 / scale, y1 / scale))
    return vias, bands, wires, placed


def read_band_pins(path):
    """Return the band's outline and each supply net's M6 pin rectangles, in um from its origin."""
    text = path.read_text()
    size = re.search(r"\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    if not size:
        stop(f"{path} gives no SIZE")
    pins = {}
    for net in NETS:
        block = re.search(rf"\n\s*PIN {net}\b(.*?)\n\s*END {net}\b", text, re.S)
        if not block:
            stop(f"{path} has no pin {net}")
        rects, layer = [], None
        for line in block.group(1).splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found and layer == "M6":
                rects.append(tuple(float(value) for value in found.groups()))
        if not rects:
            stop(f"{path}: pin {net} has no M6 shape")
        pins[net] = rects
    return (float(size.group(1)), float(size.group(2))), pins


def read_sources(path):
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop(f"{path} can't be read: {error}")
    sources = config.get("power", {}).get("sources", {})
    for net in NETS:
        if not sources.get(net):
            stop(f"{path} lists no [power] sources for {net}")
    return sources


def read_own_drop(path, def_path):
    """Return sign-off's drop of each net in percent from its run with the top's own load alone."""
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        stop(f"the own-load sign-off report {path} can't be read: {error}")
    digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
    judged = [name for name, value in report.get("inputs", {}).items() if name.endswith(".def")]
    if not judged or any(report["inputs"][name] != digest for name in judged):
        stop(f"the own-load sign-off report {path} judged another layout than {def_path}")
    items = {item.get("name"): item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    drops = {}
    for net in NETS:
        item = items.get(f"drop/{net}")
        found = OWN_DROP.match(item.get("text", "")) if item else None
        if not found:
            stop(f"the own-load sign-off report {path} gives no drop for {net}")
        drops[net] = float(found.group(1))
    return drops


def read_band_power(path):
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        stop(f"the band's sign-off report {path} can't be read: {error}")
    # Take the band's power whatever the verdict, as long as its own power check
    # passed: a release run fails on any open item, and the figure stays the band's.
    if report.get("verdict") not in ("PASS", "OPEN", "FAIL"):
        stop(f"the band's sign-off report {path} has no verdict that a whole run gives")
    if report.get("checks", {}).get("power", {}).get("status") != "pass":
        stop(f"the band's sign-off report {path} has no passed power check")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        stop(f"the band's sign-off report {path} gives no power_mw")
    return power


class Grid:
    def __init__(self):
        self.straps = {}  # (layer, net) -> list of straps
        self.index = {}   # (layer, net, upright) -> sorted centres, straps
        self.nodes = []   # (strap, position)
        self.edges = []   # (node, node, ohms)

    def add(self, strap):
        self.straps.setdefault((strap.layer, strap.net), []).append(strap)

    def merge_and_index(self):
        """Join collinear straps that touch, and index them by centre line."""
        for key, straps in self.straps.items():
            groups = {}
            for strap in straps:
                groups.setdefault((strap.upright, round(strap.centre, 4), round(strap.width, 4)), []).append(strap)
            merged = []
            for (upright, centre, width), group in groups.items():
                group.sort(key=lambda strap: strap.low)
                current = group[0]
                for strap in group[1:]:
                    if strap.low <= current.high + 1e-6:
                        current.high = max(current.high, strap.high)
                        current.load += strap.load
                    else:
                        merged.append(current)
                        current = strap
                merged.append(current)
            self.straps[key] = merged
            for upright in (True, False):
                chosen = sorted((strap for strap in merged if strap.upright == upright), key=lambda strap: strap.centre)
                self.index[key + (upright,)] = ([strap.centre for strap in chosen], chosen)

    def find(self, layer, net, x, y):
        for upright in (True, False):
            centres, straps = self.index.get((layer, net, upright), ([], []))
            across = x if upright else y
            reach = max((strap.width for strap in straps), default=0) / 2 + 1e-6
            for strap in straps[bisect_left(centres, across - reach):bisect_right(centres, across + reach)]:
                if strap.holds(x, y):
                    return strap
        return None

    def node(self, strap, position):
        if position not in strap.stops:
            strap.stops[position] = len(self.nodes)
            self.nodes.append((strap, position))
        return strap.stops[position]


def build(net, vias, bands, outline, wires, placed, pins, band_amps, point):
    grid = Grid()
    for layer, width, x1, y1, x2, y2 in wires:
        if layer not in METALS:
            continue
        if x1 == x2:
            grid.add(Strap(layer, net, True, x1, min(y1, y2), max(y1, y2), width))
        elif y1 == y2:
            grid.add(Strap(layer, net, False, y1, min(x1, x2), max(x1, x2), width))
        else:
            stop(f"a {layer} wire of {net} is neither across nor upright")
    band_straps = {}
    for band, (ox, oy) in bands.items():
        rects = [(ox + x1, oy + y1, ox + x2, oy + y2) for x1, y1, x2, y2 in pins]
        length = sum(max(x2 - x1, y2 - y1) for x1, y1, x2, y2 in rects)
        band_straps[band] = []
        for x1, y1, x2, y2 in rects:
            upright = y2 - y1 > x2 - x1
            strap = (Strap("M6", net, True, (x1 + x2) / 2, y1, y2, x2 - x1) if upright else
                     Strap("M6", net, False, (y1 + y2) / 2, x1, x2, y2 - y1))
            strap.band = band
            if not point:
                strap.load = band_amps * (strap.high - strap.low) / length
            grid.add(strap)
            band_straps[band].append(strap)
    grid.merge_and_index()

    unattached = 0
    for name, x, y in placed:
        lower, cut, upper, cuts = vias[name]
        if lower not in METALS or upper not in METALS:
            continue
        bottom = grid.find(lower, net, x, y)
        top = grid.find(upper, net, x, y)
        if bottom is None or top is None:
            unattached += 1
            continue
        grid.edges.append((grid.node(bottom, bottom.along(x, y)), grid.node(top, top.along(x, y)), CUT[cut] / cuts))
    if unattached:
        stop(f"{unattached} {net} vias between M5 and M9 land on no strap of their net")

    # as sign-off loads a band: an equal share at each across pin strap, in the band's centre column
    point_loads = []
    if point:
        for band, (ox, oy) in bands.items():
            cx = ox + outline[0] / 2
            across = [strap for strap in band_straps[band] if not strap.upright and strap.low <= cx <= strap.high]
            if not across:
                stop(f"no {net} pin strap of {band} crosses its centre column")
            for pin in across:
                strap = grid.find("M6", net, cx, pin.centre)
                point_loads.append((grid.node(strap, strap.along(cx, pin.centre)), band_amps / len(across)))
    return grid, point_loads


def solve(grid, net, feeds, point_loads, ideal_pins, tolerance=1e-10, limit=50000):
    """Return each node's drop in volts."""
    fixed = set()
    missed = 0
    for layer, x, y in feeds:
        strap = grid.find(layer, net, x, y)
        if strap is None:
            missed += 1
            continue
        fixed.add(grid.node(strap, strap.along(x, y)))
    if missed:
        stop(f"{missed} {net} feed points land on no {net} strap")

    # along each strap, a resistor between neighbouring stops; the strap's load goes
    # to its stops by the length nearest each
    load = np.zeros(len(grid.nodes))
    for straps in grid.straps.values():
        for strap in straps:
            stops = sorted(strap.stops.items())
            if not stops:
                if strap.load > 0:
                    stop(f"a loaded {strap.layer} strap of {net} at {strap.centre:.3f} um has no via")
                continue
            positions = [position for position, _ in stops]
            for (first, a), (second, b) in zip(stops, stops[1:]):
                sheet = IDEAL if ideal_pins and getattr(strap, "band", None) else SHEET[strap.layer]
                grid.edges.append((a, b, sheet * (second - first) / strap.width))
            if strap.load > 0:
                span = strap.high - strap.low
                bounds = [strap.low] + [(p + q) / 2 for p, q in zip(positions, positions[1:])] + [strap.high]
                for index, (_, node) in enumerate(stops):
                    load[node] += strap.load * (bounds[index + 1] - bounds[index]) / span
    for node, amps in point_loads:
        load[node] += amps

    count = len(grid.nodes)
    edges = np.array([(a, b) for a, b, _ in grid.edges], dtype=np.int64)
    conductance = 1.0 / np.array([ohms for _, _, ohms in grid.edges])
    if np.any(~np.isfinite(conductance)):
        stop(f"{net} has a resistor of zero ohms")

    # every loaded node must reach a feed point
    parent = np.arange(count)

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in edges:
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[ra] = rb
    fed = {root(node) for node in fixed}
    stranded = [node for node in range(count) if load[node] > 0 and root(node) not in fed]
    if stranded:
        strap, position = grid.nodes[stranded[0]]
        stop(f"{len(stranded)} loaded {net} nodes reach no feed point, such as {strap.layer} at {position} um")

    free = np.ones(count, dtype=bool)
    free[list(fixed)] = False
    keep = free[edges[:, 0]] & free[edges[:, 1]]
    diagonal = (np.bincount(edges[:, 0], weights=conductance, minlength=count)
                + np.bincount(edges[:, 1], weights=conductance, minlength=count))
    # only the free nodes that reach a feed point are solved; the rest carry no load
    reached = np.array([root(node) in fed for node in range(count)])
    solved = free & reached
    a_edges = edges[keep]
    a_g = conductance[keep]

    def apply(vector):
        result = diagonal * vector
        result -= np.bincount(a_edges[:, 0], weights=a_g * vector[a_edges[:, 1]], minlength=count)
        result -= np.bincount(a_edges[:, 1], weights=a_g * vector[a_edges[:, 0]], minlength=count)
        result[~solved] = 0.0
        return result

    rhs = np.where(solved, load, 0.0)
    inverse = np.where(solved, 1.0 / np.where(diagonal > 0, diagonal, 1.0), 0.0)
    drop = np.zeros(count)
    residual = rhs.copy()
    direction = inverse * residual
    rho = residual @ direction
    target = tolerance * np.linalg.norm(rhs)
    for iteration in range(limit):
        if np.linalg.norm(residual) <= target:
            break
        product = apply(direction)
        step = rho / (direction @ product)
        drop += step * direction
        residual -= step * product
        preconditioned = inverse * residual
        rho, previous = residual @ preconditioned, rho
        direction = preconditioned + (rho / previous) * direction
    else:
        stop(f"the {net} solve did not converge in {limit} iterations")
    return drop, load, iteration


def main():
    parser = argparse.ArgumentParser(description="Drop of the top's grid under the bands' load, spread over their pins")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed top DEF")
    parser.add_argument("--band-lef", type=Path, required=True, help="the band's abstract LEF")
    parser.add_argument("--band-report", type=Path, required=True, help="the band's whole sign-off report.json")
    parser.add_argument("--config", type=Path, required=True, help="the top's sign-off configuration, for the bumps")
    parser.add_argument("--volts", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--budget", type=float, default=2.0, help="the top's drop budget in percent")
    parser.add_argument("--own-report", type=Path, required=True,
                        help="report.json of sign-off's drop check of the same top with no band power")
    parser.add_argument("--point", action="store_true", help="load each band as sign-off does")
    parser.add_argument("--ideal-pins", action="store_true", help="make the bands' pin straps lossless")
    args = parser.parse_args()

    vias, bands, wires, placed = read_def(args.def_path)
    outline, pins = read_band_pins(args.band_lef)
    sources = read_sources(args.config)
    band_mw = read_band_power(args.band_report)
    band_amps = band_mw / 1000 / args.volts
    own = read_own_drop(args.own_report, args.def_path)
    print(f"ir_spread: the top's own load drops {own['VDD']:.3f}% on VDD and {own['VSS']:.3f}% on VSS "
          f"({args.own_report})", flush=True)
    print(f"ir_spread: {len(bands)} bands at {band_mw:.1f} mW ({band_amps * 1000:.1f} mA) each, "
          + ("at the centre column of their pins" if args.point else "spread over their M6 pins")
          + (", lossless pins" if args.ideal_pins else ""), flush=True)

    failed = False
    for net in NETS:
        grid, point_loads = build(net, vias, bands, outline, wires[net], placed[net], pins[net], band_amps, args.point)
        feeds = [(layer, x, y) for layer, x, y in sources[net]]
        drop, load, iterations = solve(grid, net, feeds, point_loads, args.ideal_pins)
        total = load.sum()
        if abs(total - band_amps * len(bands)) > 1e-6 * max(1.0, total):
            stop(f"{net} draws {total:.6f} A, not the bands' {band_amps * len(bands):.6f} A")
        worst = int(np.argmax(drop))
        strap, position = grid.nodes[worst]
        x, y = (strap.centre, position) if strap.upright else (position, strap.centre)
        percent = 100 * drop[worst] / args.volts
        combined = percent + own[net]
        bands_worst = []
        for band in bands:
            nodes = [node for node in range(len(grid.nodes)) if getattr(grid.nodes[node][0], "band", None) == band]
            if nodes:
                bands_worst.append(f"{band} {1000 * max(drop[nodes]):.2f} mV")
        verdict = "pass" if combined <= args.budget else "FAIL"
        failed |= combined > args.budget
        print(f"ir_spread: {net}: {len(grid.nodes)} nodes, {len(grid.edges)} resistors, {iterations} iterations; "
              f"bands' load drops {1000 * drop[worst]:.2f} mV ({percent:.3f}%) at {strap.layer} ({x:.3f}, {y:.3f}); "
              f"with the own load's {own[net]:.2f}%: {combined:.3f}% against {args.budget:.1f}%: {verdict}", flush=True)
        print(f"ir_spread: {net} worst at each band's pins: {', '.join(bands_worst)}", flush=True)
    if failed:
        print("ir_spread: FAIL", flush=True)
        return 1
    print("ir_spread: pass", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
