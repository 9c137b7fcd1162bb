#!/usr/bin/env python3
"""Band abstract with M1 to M5 blocked whole and M6 at its straps only.

The supply pins are the band's M6 straps, each drawn as one rectangle for each
via that joins the band's grid to it, from the via before to the via after.
A drop analysis at the top draws a block's current at the centre of each of
its pin rectangles; with one rectangle a strap, each band's whole current
stood in its centre column (run r4). Drawn so, the pins carry the current
where the band's grid delivers it, every 5.4 um along each strap. The
rectangles overlap by one via pitch, so that each of the top's M7 straps
crosses one of them whole and the top's grid gets the same full-width vias
onto the pins as with one rectangle a strap (abutting rectangles clipped 1,110
of its 5,878 M6 to M7 vias at their edges).
"""

import argparse
import re
import sys
from pathlib import Path

BLOCKED_WHOLE = ["M1", "M2", "M3", "M4", "M5"]
STRAP_LAYER = "M6"
# M5 stays open along the south edge up to the pins' top, so that the top's
# wires reach the pins from outside the band. The band's own wires leave the
# pins upward from there, so a higher strip let the top's router lay wires
# across them (14 shorts in the GDS that the router did not see). Each pin's
# column is open by one M5 spacing on either side: the band's own wires run on
# the neighbouring tracks, 0.024 um from some pins.
PIN_EDGE = "south"
PIN_CLEARANCE = 0.024


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("shapes", type=Path, help="abstract LEF with every drawn shape")
    parser.add_argument("out", type=Path)
    parser.add_argument("--pin-vias", type=Path, required=True,
                        help="net, x and y of each supply via onto the pin layer (flow/views.tcl)")
    args = parser.parse_args()

    text = args.shapes.read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    obs = re.search(r"\n(\s*)OBS\n(.*?)\n\s*END\n", text, re.S)
    if not size or not obs:
        sys.exit(f"abstract_lef: no SIZE or OBS in {args.shapes}")
    width, height = float(size.group(1)), float(size.group(2))

    # The M6 straps are the supply pins, whose shapes keep the top's wires off
    # them, so the drawn M6 obstruction on them is left out.
    supply_layers = set()
    for pin in re.finditer(r"PIN (\S+)\n\s*DIRECTION INOUT ;\n\s*USE (?:POWER|GROUND) ;(.*?)END \1", text, re.S):
        supply_layers.update(re.findall(r"LAYER (\S+) ;", pin.group(2)))
    if supply_layers != {STRAP_LAYER}:
        sys.exit(f"abstract_lef: supply pins on {sorted(supply_layers)}, not on {STRAP_LAYER} alone")

    # find the signal pins on M5 along the south edge
    strip = 0.0
    columns = []
    for pin in re.finditer(r"PIN (\S+)\n\s*DIRECTION (?:INPUT|OUTPUT) ;\n\s*USE SIGNAL ;(.*?)END \1", text, re.S):
        for layer, body in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
            for box in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body):
                if layer == "M5" and float(box[1]) == 0.0:
                    strip = max(strip, float(box[3]))
                    columns.append((float(box[0]) - PIN_CLEARANCE, float(box[2]) + PIN_CLEARANCE))
    if not columns:
        sys.exit(f"abstract_lef: no signal pin on M5 at the {PIN_EDGE} edge in {args.shapes}")

    # Block M5 between the pin columns too, where the band's vias onto its
    # pins reach beside them.
    gaps = []
    left = 0.0
    for low, high in sorted(columns):
        if low > left:
            gaps.append((left, low))
        left = max(left, high)
    if width > left:
        gaps.append((left, width))

    lines = [f"{obs.group(1)}OBS"]
    for name in BLOCKED_WHOLE:
        bottom = strip if name == "M5" else 0.0
        lines.append(f"    LAYER {name} ;")
        lines.append(f"      RECT 0 {bottom:g} {width:g} {height:g} ;")
        if name == "M5":
            lines += [f"      RECT {low:.3f} 0 {high:.3f} {strip:g} ;" for low, high in gaps]
    replacement = "\n" + "\n".join(lines) + f"\n{obs.group(1)}END\n"
    text, cuts = cut_supply_pins(text, read_vias(args.pin_vias))
    obs = re.search(r"\n(\s*)OBS\n(.*?)\n\s*END\n", text, re.S)
    # Write only a changed abstract, so that the top is rebuilt only when it changes.
    abstract = text[:obs.start()] + replacement + text[obs.end():]
    if not args.out.exists() or args.out.read_text() != abstract:
        args.out.write_text(abstract)
    print(f"abstract_lef: {width:g} x {height:g} um, M1 to M5 blocked (M5 above {strip:g} um), "
          f"{STRAP_LAYER} open but for the supply pins, cut into {cuts} rectangles at the grid's vias")


def read_vias(path):
    """Via centres by net from the views script's list."""
    vias = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"abstract_lef: {path}:{number}: not 'net x y': {line!r}")
        vias.setdefault(fields[0], []).append((float(fields[1]), float(fields[2])))
    if not vias:
        sys.exit(f"abstract_lef: no via in {path}")
    return vias


def cut_supply_pins(text, vias):
    """Draw each supply pin rectangle as one rectangle a via, from the via before to the via after."""
    count = 0

    def cut_pin(pin):
        nonlocal count
        net = pin.group(1)
        if net not in vias:
            sys.exit(f"abstract_lef: no via onto supply pin {net}")

        def cut_rect(rect):
            nonlocal count
            x1, y1, x2, y2 = (float(v) for v in rect.group(2, 3, 4, 5))
            xs = sorted({x for x, y in vias[net] if y1 <= y <= y2 and x1 <= x <= x2})
            if not xs:
                sys.exit(f"abstract_lef: no via on {net}'s pin rectangle {x1:g} {y1:g} {x2:g} {y2:g}")
            edges = [x1] + xs + [x2]
            count += len(xs)
            return "\n".join(f"{rect.group(1)}RECT {low:.3f} {y1:g} {high:.3f} {y2:g} ;"
                             for low, high in zip(edges, edges[2:]))

        return re.sub(r"( *)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;", cut_rect, pin.group(0))

    pins = r"PIN (\S+)\n\s*DIRECTION INOUT ;\n\s*USE (?:POWER|GROUND) ;.*?END \1"
    text = re.sub(pins, cut_pin, text, flags=re.S)
    return text, count


if __name__ == "__main__":
    main()
