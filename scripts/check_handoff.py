#!/usr/bin/env python3
# Hand-off views against each other and the layout

import argparse
import hashlib
import re
import sys
from pathlib import Path

LEVELS = ("scrx_top", "scrx_band")
CORNERS = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
MODES = {"func": (740.7, 0), "shift": (10000.0, 1)}
# Timing models of each mode: the library's name, which is also the file's
LIBERTY = {"func": "{level}_{corner}", "shift": "{level}_shift_{corner}"}

# What each level's abstract and timing views must show
RULES = {
    "scrx_top": {
        "blocked": ["M1", "M2", "M3", "M4", "M5", "M6", "M7"],
        "supply_layers": {"M8", "M9"},
        "clocks": {"clk", "pclk"},
        # cut in func, and never read
        "no_arcs": [r"scan_in\[\d+\]", "scan_en", "apb_penable", r"apb_pwdata\[(2[4-9]|3[01])\]"],
        # asynchronous resets, bounded for setup alone
        "setup_only": ["rst_n", "presetn"],
        "clock_to_output": "sym0_data[0]",
        # in shift: scan_en is free, and the scan ports are timed, chain 35 against pclk
        "shift_no_arcs": ["apb_penable", r"apb_pwdata\[(2[4-9]|3[01])\]"],
        "scan_clocks": [(r"scan_(in|out)\[35\]", "pclk"), (r"scan_.*", "clk")],
    },
    "scrx_band": {
        "blocked": ["M1", "M2", "M3", "M4", "M5"],
        "supply_layers": {"M6"},
        "clocks": {"clk"},
        "no_arcs": ["scan_en"],
        "setup_only": [],
        "clock_to_output": "sym_data[0]",
        "shift_no_arcs": [],
        "scan_clocks": [(r"scan_.*", "clk")],
    },
}

# Findings that stand in the delivered views, each with its cause. None stands: the band's
# abstract opened 0.072 um beside each pin until run r4, where the band's own M5 jogs stood
# 0.024 um beside two pins, and now opens one spacing.
KNOWN = {}

# Metal layers of the GDS by LEF name: drawing and pin datatypes
GDS_METAL = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
GDS_DATATYPES = (0, 251)
GDS_BOUNDARY = (235, 0)
# open layer that must reach no deeper into the die than this
EDGE_DEPTH = 1.0


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name}{': ' + detail if detail else ''}", flush=True)
        return ok


def expected_files():
    files = ["pin_order/top_south.txt", "pin_order/band_spine.txt", "release/derive_release.py",
             "release/check_withdrawn.py", "release/withdrawn.txt", "release/sram_shapes.tsv"]
    for level in LEVELS:
        files += [f"{level}/{level}.{kind}" for kind in ("gds", "lef", "v")]
        files += [f"{level}/{level}_{corner}.spef" for corner in CORNERS]
        files += [f"{level}/{name.format(level=level, corner=corner)}.lib" for name in LIBERTY.values()
                  for corner in CORNERS]
        files += [f"{level}/{level}_{mode}.sdc" for mode in MODES]
    return files


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def check_manifest(folder, report):
    manifest = folder / "manifest.tsv"
    if not report.item(manifest.exists(), "manifest", f"{manifest} exists"):
        return
    rows = {}
    for line in manifest.read_text().splitlines()[1:]:
        name, size, sha = line.split("\t")
        rows[name] = (int(size), sha)
    missing = [name for name in expected_files() if name not in rows]
    report.item(not missing, "manifest lists every view", ", ".join(missing) or f"{len(rows)} files")
    present = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file()} - {"manifest.tsv"}
    report.item(present == set(rows), "manifest lists the folder exactly",
                ", ".join(sorted(present ^ set(rows))) or "no file more or less")
    wrong = [name for name, (size, sha) in rows.items()
             if not (folder / name).is_file() or (folder / name).stat().st_size != size or digest(folder / name) != sha]
    report.item(not wrong, "manifest sizes and digests", ", ".join(wrong) or "all match")


def netlist_ports(path, level):
    text = path.read_text()
    start = re.search(rf"^module {level}\s*\(", text, re.M)
    if not start:
        return None, None
    body = text[start.end():text.find("endmodule", start.end())]
    ports = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in (part.strip() for part in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update({f"{name}[{bit}]": kind for bit in range(low, high + 1)})
            else:
                ports[name] = kind
    instances = {name.lstrip("\\") for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", body, re.M)}
    masters = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", body, re.M)
    return ports, (instances, masters)


def lef_macro(path):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", pin.group(2))
        use = re.search(r"USE (\w+) ;", pin.group(2))
        shapes = []
        for layer, body in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
            shapes += [(layer, tuple(map(float, box)))
                       for box in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)]
        pins[pin.group(1)] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)
    obstructions = {}
    obs = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.S | re.M)
    if obs:
        for layer, body in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|$)", obs.group(1), re.S):
            obstructions.setdefault(layer, []).extend(
                tuple(map(float, box)) for box in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body))
    return (macro.group(1) if macro else None, (float(size.group(1)), float(size.group(2))) if size else None,
            pins, obstructions)


def check_lef(folder, level, ports, report, db):
    name, size, pins, obstructions = lef_macro(folder / level / f"{level}.lef")
    rules = RULES[level]
    report.item(name == level and size is not None, f"{level} lef macro", f"{name}, {size}")
    if size is None:
        return None

    # signal pins against the netlist's ports
    signal = {pin: direction for pin, (direction, use, _) in pins.items() if use not in ("POWER", "GROUND")}
    expected = {port: kind.upper() for port, kind in ports.items()}
    differ = sorted(set(signal.items()) ^ set(expected.items()))
    report.item(not differ, f"{level} lef pins match the netlist's ports",
                ", ".join(f"{pin} {direction}" for pin, direction in differ[:8]) or f"{len(signal)} signal pins")

    # supply pins
    uses = {pin: use for pin, (_, use, _) in pins.items() if use in ("POWER", "GROUND")}
    layers = {layer for pin in uses for layer, _ in pins[pin][2]}
    report.item(uses == {"VDD": "POWER", "VSS": "GROUND"} and layers == rules["supply_layers"],
                f"{level} lef supply pins", f"{sorted(uses.items())} on {sorted(layers)}")

    # blocked layers: everywhere but within reach of the edge, never over a pin
    width, height = size
    scale = 1000
    die = db.Region(db.Box(0, 0, round(width * scale), round(height * scale)))
    inner = db.Region(db.Box(round(EDGE_DEPTH * scale), round(EDGE_DEPTH * scale),
                             round((width - EDGE_DEPTH) * scale), round((height - EDGE_DEPTH) * scale)))
    extra = sorted(set(obstructions) - set(rules["blocked"]))
    report.item(not extra, f"{level} lef blocks no other layer", ", ".join(extra) or " ".join(rules["blocked"]))
    windows = {}
    for layer in rules["blocked"]:
        blocked = db.Region([db.Box(*(round(value * scale) for value in box)) for box in obstructions.get(layer, [])])
        blocked.merge()
        open_area = die - blocked
        deep = open_area & inner
        covered = [pin for pin, (_, use, shapes) in pins.items() for pin_layer, box in shapes
                   if pin_layer == layer and not (blocked & db.Region(db.Box(*(round(v * scale) for v in box)))).is_empty()]
        report.item(deep.is_empty() and not covered, f"{level} lef {layer} blocked but at the pins",
                    f"{open_area.area() / scale ** 2:.2f} um2 open, {deep.area() / scale ** 2:.3f} um2 of it deep, "
                    f"{len(covered)} pins under the block")
        windows[layer] = open_area
    return size, pins, windows


def check_pin_order(folder, pins, report):
    order = (folder / "pin_order" / "top_south.txt").read_text().split()
    south = sorted((box[0], pin) for pin, (_, use, shapes) in pins["scrx_top"].items() for layer, box in shapes
                   if use == "SIGNAL" and box[1] == 0.0)
    report.item([pin for _, pin in south] == order, "scrx_top south pins in the spine order",
                f"{len(order)} in the order, {len(south)} on the edge")
    spine = (folder / "pin_order" / "band_spine.txt").read_text().split()
    band = [pin for _, pin in sorted((box[0], pin) for pin, (_, use, shapes) in pins["scrx_band"].items()
                                     for layer, box in shapes if pin in spine)]
    report.item(band == spine, "scrx_band spine pins in the spine order", f"{len(spine)} pins")


def liberty_pins(text):
    pins = {}
    for block in re.split(r"\n\s*pin\(\"", text)[1:]:
        name = block.split('"')[0]
        direction = re.search(r"direction : (\w+);", block)
        body = block.split("\n    pin(")[0]
        arcs = []
        for arc in re.split(r"\btiming\(\) \{", body)[1:]:
            kind = re.search(r"timing_type : (\w+);", arc)
            related = re.search(r'related_pin : "([^"]+)";', arc)
            if kind:
                arcs.append((kind.group(1), related.group(1) if related else name))
        pins[name] = (direction.group(1) if direction else "", arcs, body)
    return pins


def largest(table):
    return max(float(value) for value in re.findall(r"-?\d+\.?\d*", table))


def check_liberty(folder, level, mode, ports, report):
    rules = RULES[level]
    no_arcs = rules["no_arcs"] if mode == "func" else rules["shift_no_arcs"]
    # the func items keep their names, the shift items name the mode
    label = level if mode == "func" else f"{level} {mode}"
    probe = rules["clock_to_output"] if mode == "func" else "scan_out[0]"
    clock_to_output = {}
    for corner, voltage in CORNERS.items():
        name = LIBERTY[mode].format(level=level, corner=corner)
        path = folder / level / f"{name}.lib"
        clock_to_output[corner] = None
        if not report.item(path.is_file(), f"{label} {corner} liberty present", str(path.relative_to(folder))):
            continue
        text = path.read_text()
        library = re.search(r"^library \((\S+)\)", text, re.M)
        nominal = re.search(r"nom_voltage : ([\d.]+);", text)
        cell = re.search(r'cell \("?(\w+)"?\)', text)
        report.item(library and library.group(1) == name and cell and cell.group(1) == level
                    and nominal and abs(float(nominal.group(1)) - voltage) < 1e-6,
                    f"{label} {corner} liberty names and voltage",
                    f"{library and library.group(1)}, cell {cell and cell.group(1)}, {nominal and nominal.group(1)} V")
        pins = liberty_pins(text)
        directions = {pin: direction for pin, (direction, _, _) in pins.items()}
        differ = sorted(set(directions.items()) ^ {(port, kind) for port, kind in ports.items()})
        report.item(not differ, f"{label} {corner} liberty pins match the netlist's ports",
                    ", ".join(f"{pin} {direction}" for pin, direction in differ[:8]) or f"{len(pins)} pins")

        # every port timed against a clock, but those the rules name
        wrong = []
        for pin, (direction, arcs, _) in pins.items():
            kinds = {kind for kind, related in arcs if related in rules["clocks"]}
            if pin in rules["clocks"]:
                needed = {"max_clock_tree_path", "min_clock_tree_path"}
            elif any(re.fullmatch(pattern, pin) for pattern in no_arcs):
                needed = set()
            elif direction == "input":
                needed = {"setup_rising"} if pin in rules["setup_only"] else {"setup_rising", "hold_rising"}
            else:
                needed = {"rising_edge"}
            if not needed <= kinds or (not needed and kinds):
                wrong.append(f"{pin} has {sorted(kinds)}")
        report.item(not wrong, f"{label} {corner} liberty arcs", "; ".join(wrong[:6]) or f"{len(pins)} pins as expected")

        # in shift, each scan port timed against the clock of its chain: setup and hold on the
        # scan inputs and scan_en, clock-to-output on the scan outputs
        if mode == "shift":
            scan = sorted(port for port in ports if port.startswith("scan_"))
            inputs = outputs = 0
            missing = []
            for port in scan:
                clock = next(clock for pattern, clock in rules["scan_clocks"] if re.fullmatch(pattern, port))
                direction, arcs, _ = pins.get(port, ("", [], ""))
                kinds = {kind for kind, related in arcs if related == clock}
                needed = {"setup_rising", "hold_rising"} if ports[port] == "input" else {"rising_edge"}
                if needed <= kinds:
                    inputs += ports[port] == "input"
                    outputs += ports[port] == "output"
                else:
                    missing.append(f"{port} has {sorted(kinds)} to {clock}")
            report.item(scan and not missing, f"{label} {corner} liberty scan arcs",
                        "; ".join(missing[:6]) + (f" and {len(missing) - 6} more" if len(missing) > 6 else "")
                        or f"{inputs} scan inputs with setup and hold, {outputs} scan outputs with clock-to-output")

        output = pins.get(probe)
        table = re.search(r"cell_rise\(\w+\) \{\s*values\((.*?)\);", output[2], re.S) if output else None
        clock_to_output[corner] = largest(table.group(1)) if table else None

    # each view has its own corner's clock-to-output
    values = [clock_to_output[corner] for corner in CORNERS]
    report.item(None not in values and values[0] > values[1] > values[2],
                f"{label} clock-to-output of {probe} falls from SS to FF",
                ", ".join(f"{corner} {value} ps" for corner, value in clock_to_output.items()))


def check_sdc(folder, level, ports, instances, report):
    for mode, (period, held) in MODES.items():
        text = (folder / level / f"{level}_{mode}.sdc").read_text()
        clock = re.search(r"create_clock -name clk -period ([\d.]+)", text)
        case = re.search(r"set_case_analysis (\d) \[get_ports \{scan_en\}\]", text)
        drivers = re.findall(r"^set_driving_cell .*\[get_ports \{([^}]+)\}\]", text, re.M)
        inputs = {port for port, kind in ports.items() if kind == "input"}
        report.item(clock and abs(float(clock.group(1)) - period) < 1e-6 and case and int(case.group(1)) == held,
                    f"{level} {mode} sdc clock and scan_en",
                    f"clk {clock and clock.group(1)} ps, scan_en held at {case and case.group(1)}")
        report.item(set(drivers) == inputs and "-library" not in "".join(
            line for line in text.splitlines() if line.startswith("set_driving_cell")),
                    f"{level} {mode} sdc drives every input from any corner's library",
                    f"{len(drivers)} driving cells for {len(inputs)} inputs")
        stray = re.findall(r"^\s*source\b.*|/opt/signoff", text, re.M)
        named = set(re.findall(r"get_ports \{([^}]+)\}", text))
        pins = {pin.rsplit("/", 1)[0] for pin in re.findall(r"get_pins \{([^}]+)\}", text)}
        unknown = sorted(named - set(ports)) + sorted(pins - instances)
        report.item(not stray and not unknown, f"{level} {mode} sdc stands alone on the netlist",
                    ", ".join(stray + unknown[:6]) or f"{len(named)} ports, {len(pins)} reference registers found")


def check_spef(folder, level, report):
    heads = {}
    for corner in CORNERS:
        with (folder / level / f"{level}_{corner}.spef").open() as handle:
            head = handle.read(4096)
        design = re.search(r'^\*DESIGN "?([^"\s]+)"?', head, re.M)
        heads[corner] = design.group(1) if design else None
    report.item(all(name == level for name in heads.values()), f"{level} spef of every corner",
                ", ".join(f"{corner} {name}" for corner, name in heads.items()))


def check_gds(folder, sizes, pins, windows, shapes, report, db):
    cells = {}
    for level in LEVELS:
        layout = db.Layout()
        layout.read(str(folder / level / f"{level}.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        top = layout.top_cells()[0]
        boundary = db.Region(top.begin_shapes_rec(layout.layer(*GDS_BOUNDARY))).bbox()
        size = (round(boundary.width() * layout.dbu, 3), round(boundary.height() * layout.dbu, 3))
        report.item(tops == [level] and size == sizes[level], f"{level} gds top cell and outline",
                    f"{tops}, {size} um against the abstract's {sizes[level]}")

        # empty cells are SRAMs of the release, which hold no layout
        empty = sorted(cell.name for cell in layout.each_cell()
                       if cell.is_empty() or (cell.bbox().empty() and cell.child_instances() == 0))
        report.item(set(empty) <= shapes, f"{level} gds empty cells are SRAMs of the release",
                    ", ".join(empty) or "none")

        band = layout.cell("scrx_band")
        cells[level] = (sum(band.shapes(index).size() for index in layout.layer_indexes()), band.child_instances(),
                        band.bbox().width() * layout.dbu, band.bbox().height() * layout.dbu)
        if level == "scrx_top":
            copies = sum(1 for instance in top.each_inst() if instance.cell.name == "scrx_band")
            report.item(copies == 4, "scrx_top gds holds four bands", f"{copies} instances of scrx_band")

        # no other net's metal in a pin's access window of the abstract
        scale = 1000
        foreign = []
        for pin, (_, use, pin_shapes) in pins[level].items():
            if use in ("POWER", "GROUND"):
                continue
            for layer, box in pin_shapes:
                pin_box = db.Box(*(round(value * scale) for value in box))
                window = windows[level][layer].interacting(db.Region(pin_box))
                if window.is_empty():
                    continue
                bounds = window.bbox()
                search = db.DBox(bounds.left / scale, bounds.bottom / scale, bounds.right / scale, bounds.top / scale)
                metal = db.Region()
                for datatype in GDS_DATATYPES:
                    index = layout.find_layer(GDS_METAL[layer], datatype)
                    if index is not None:
                        metal.insert(top.begin_shapes_rec_touching(index, search.to_itype(layout.dbu)))
                metal = metal.merged()
                window_dbu = window.transformed(db.ICplxTrans(1.0 / (scale * layout.dbu)))
                pin_dbu = db.Region(db.DBox(*box).to_itype(layout.dbu))
                inside = (metal & window_dbu).merged()
                strangers = inside.not_interacting(pin_dbu)
                if not strangers.is_empty():
                    foreign.append(f"{pin} on {layer}")
        name = f"{level} gds access windows free of other metal"
        known = KNOWN.get(name, set())
        new = [finding for finding in foreign if finding not in known]
        gone = sorted(known - set(foreign))
        detail = ", ".join(new[:6]) or "every signal pin's window holds only its own metal"
        if known:
            detail += f"; known: {', '.join(sorted(known & set(foreign)))}"
        if gone:
            detail += f"; no longer found, remove from KNOWN: {', '.join(gone)}"
        report.item(not new and not gone, name, detail)
    report.item(cells["scrx_top"] == cells["scrx_band"], "scrx_band in the top's gds equals its own gds",
                f"{cells['scrx_top'][0]} shapes, {cells['scrx_top'][1]} instances in each")


def check_release(folder, masters, report):
    table = (folder / "release" / "sram_shapes.tsv").read_text().splitlines()[1:]
    shapes = {row.split("\t")[0] for row in table}
    withdrawn = (folder / "release" / "withdrawn.txt").read_text()
    used = {master for master in masters if master.startswith("fake")}
    report.item(used <= shapes and "fakeram7_64x256" not in shapes and "removed lef/fakeram7_64x256.lef" in withdrawn,
                "release shapes", f"{len(shapes)} shapes, used {sorted(used)}, withdrawn 64x256 absent")
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()
    report = Report()

    import klayout.db as db

    check_manifest(args.folder, report)
    ports, sizes, pins, windows, masters = {}, {}, {}, {}, []
    instances = {}
    for level in LEVELS:
        ports[level], found = netlist_ports(args.folder / level / f"{level}.v", level)
        if not report.item(ports[level] is not None, f"{level} netlist", f"module {level}"):
            continue
        instances[level] = found[0]
        masters += found[1]
        if level == "scrx_top":
            report.item(found[1].count("scrx_band") == 4, "scrx_top netlist holds four bands",
                        f"{found[1].count('scrx_band')} instances of scrx_band")
        result = check_lef(args.folder, level, ports[level], report, db)
        if result:
            sizes[level], pins[level], windows[level] = result
        for mode in LIBERTY:
            check_liberty(args.folder, level, mode, ports[level], report)
        check_sdc(args.folder, level, ports[level], instances[level], report)
        check_spef(args.folder, level, report)
    shapes = check_release(args.folder, masters, report)
    if len(pins) == len(LEVELS):
        check_pin_order(args.folder, pins, report)
        check_gds(args.folder, sizes, pins, windows, shapes, report, db)
    else:
        report.item(False, "gds and pin order", "not checked without both abstracts")

    print(f"check_handoff: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
