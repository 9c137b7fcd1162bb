#!/usr/bin/env python3
# Band unit test runner

import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BENCH = Path(__file__).resolve().parent / "band_tb.sv"
RESET_CYCLES = 4
CHECK_FROM = 2
ROUND_CYCLES = 160
SYMBOLS_PER_HALF = 128
GATE_REPORT = re.compile(r"GATE lane (\d+) edges (\d+), closed (\d+) cycles, (\d+) edges while closed$")

STIMULUS_FIELDS = [
    ("rst_n", 1),
    ("smp_valid", 1),
    ("smp_data", 32),
    ("frq_valid", 1),
    ("frq_mask", 16),
    ("frq_increment", 24),
    ("cfg_valid", 1),
    ("cfg_lms_step", 4),
    ("cfg_cpr_gain_p", 4),
    ("cfg_cpr_gain_i", 4),
    ("scan_en", 1),
]

OUTPUT_FIELDS = [
    ("sym_valid", 1),
    ("sym_data", 32),
    ("sym_index", 4),
    ("rpt_valid", 1),
    ("rpt_index", 4),
    ("rpt_frequency", 16),
    ("rpt_power", 16),
    ("scan_out", 8),
]


def pack(values, fields):
    word = 0
    shift = 0
    for name, width in fields:
        word |= (values[name] & ((1 << width) - 1)) << shift
        shift += width
    return word


def idle_cycle(rst_n=1):
    return {
        "rst_n": rst_n,
        "smp_valid": 0,
        "smp_data": 0,
        "frq_valid": 0,
        "frq_mask": 0,
        "frq_increment": 0,
        "cfg_valid": 0,
        "cfg_lms_step": 0,
        "cfg_cpr_gain_p": 0,
        "cfg_cpr_gain_i": 0,
        "scan_en": 0,
    }


def random_sample(rng):
    # Keep the samples well inside 8 bits, as after the front end's back-off
    values = [rng.randint(-40, 40) for _ in range(4)]
    return sum((value & 0xFF) << (8 * (3 - index)) for index, value in enumerate(values))


def add_updates(cycles, rng, start, every):
    for cycle in range(start, len(cycles), every):
        entry = cycles[cycle]
        if entry["rst_n"] and rng.random() < 0.5:
            entry["frq_valid"] = 1
            entry["frq_mask"] = rng.getrandbits(16)
            entry["frq_increment"] = rng.getrandbits(24)
        elif entry["rst_n"]:
            entry["cfg_valid"] = 1
            entry["cfg_lms_step"] = rng.randint(2, 10)
            entry["cfg_cpr_gain_p"] = rng.randint(2, 8)
            entry["cfg_cpr_gain_i"] = rng.randint(6, 12)


def make_traffic(rng, length, valid_of_cycle):
    cycles = [idle_cycle(0) for _ in range(RESET_CYCLES)]
    for cycle in range(length):
        entry = idle_cycle()
        if valid_of_cycle(cycle):
            entry["smp_valid"] = 1
            entry["smp_data"] = random_sample(rng)
        else:
            entry["smp_data"] = rng.getrandbits(32)
        cycles.append(entry)
    return cycles


def case_continuous(rng):
    cycles = make_traffic(rng, 4000, lambda cycle: True)
    add_updates(cycles, rng, 700, 97)
    return cycles


def case_gaps(rng):
    # Long gaps inside a half, and short ones that make consecutive rounds overlap
    idle = set()
    cycle = 300
    long_gap = True
    while cycle < 5000:
        gap = rng.randint(9, 12) if long_gap else rng.randint(1, 5)
        idle.update(range(cycle, cycle + gap))
        cycle += gap + rng.randint(170, 330)
        long_gap = not long_gap
    cycles = make_traffic(rng, 5200, lambda cycle: cycle not in idle)
    add_updates(cycles, rng, 900, 131)
    return cycles


def case_tail(rng):
    from scrx_model.pfb import WARM_UP_FRAMES

    # Stop after the filter bank's warm-up, five whole halves and 77 samples of the sixth
    accepted_from = 24
    last = accepted_from + 10 * WARM_UP_FRAMES + 5 * ROUND_CYCLES + 77
    return make_traffic(rng, last + 500, lambda cycle: cycle < last)


def case_reset(rng):
    cycles = make_traffic(rng, 3000, lambda cycle: True)
    for cycle in range(1100, 1103):
        cycles[RESET_CYCLES + cycle]["rst_n"] = 0
    add_updates(cycles, rng, 500, 113)

    # Write the table and the configuration in the first cycle after reset and after initialization
    for cycle in (1103, 1103 + 24):
        entry = cycles[RESET_CYCLES + cycle]
        entry.update(frq_valid=1, frq_mask=0xFFFF, frq_increment=rng.getrandbits(24))
        entry.update(cfg_valid=1, cfg_lms_step=7, cfg_cpr_gain_p=5, cfg_cpr_gain_i=10)
    return cycles


def case_random(rng):
    cycles = make_traffic(rng, 5000, lambda cycle: rng.random() < 0.93)
    add_updates(cycles, rng, 400, 37)
    return cycles


def case_single_lane(rng):
    idle = set(range(900, 911)) | set(range(1500, 1509))
    cycles = make_traffic(rng, 3500, lambda cycle: cycle not in idle)
    add_updates(cycles, rng, 600, 89)
    return cycles


CASES = [
    ("continuous", 2, case_continuous),
    ("gaps", 2, case_gaps),
    ("tail", 2, case_tail),
    ("reset", 2, case_reset),
    ("random", 2, case_random),
    ("single_lane", 1, case_single_lane),
]


def run_model(lanes, cycles):
    from scrx_model.band import ScrxBand

    band = ScrxBand(lanes=lanes)
    expected = []
    for entry in cycles:
        expected.append(band.outputs())
        band.step(entry)
    return expected


def check_model(name, lanes, cycles, expected):
    symbols = [(index, out) for index, out in enumerate(expected) if out["sym_valid"]]
    reports = [out for out in expected if out["rpt_valid"]]
    served = 16 if lanes == 2 else 10
    problems = []
    if not symbols:
        problems.append("no symbols")
    if any(out["sym_index"] >= served for _, out in symbols):
        problems.append("symbol of an unserved subcarrier")
    if name == "continuous":
        first = symbols[0][0]
        window = [index for index, _ in symbols if first + 800 <= index < first + 800 + 10 * ROUND_CYCLES]
        rate = len(window) / (10 * ROUND_CYCLES / 20)
        print("    symbols per 20 cycles %.2f" % rate)
        if rate != 16.0:
            problems.append("rate %.2f" % rate)
    if name == "single_lane":
        print("    symbols %d, reports %d" % (len(symbols), len(reports)))
    if name == "tail":
        halves = 5
        print("    symbols %d, reports %d, halves %d" % (len(symbols), len(reports), halves))
        if len(symbols) != halves * SYMBOLS_PER_HALF or len(reports) != halves * 16:
            problems.append("tail left %d symbols" % len(symbols))
        if expected[-1]["sym_valid"] or symbols[-1][0] > len(cycles) - 100:
            problems.append("tail still draining at the end")
    return problems


def write_vectors(folder, cycles, expected):
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = folder / "stimulus.hex"
    outputs = folder / "expected.hex"
    stimulus.write_text("".join("%024x\n" % pack(entry, STIMULUS_FIELDS) for entry in cycles))
    outputs.write_text("".join("%024x\n" % pack(out, OUTPUT_FIELDS) for out in expected))
    return stimulus, outputs


def source_list(overrides, skips):
    sources = sorted((ROOT / "rtl" / "common").glob("*.sv"))
    sources += sorted((ROOT / "rtl" / "macros").glob("*.sv"))
    sources.append(ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv")
    replaced = {path.name for path in overrides}
    own = sorted((ROOT / "rtl" / "band").glob("*.sv")) + sorted((ROOT / "rtl" / "lane").glob("*.sv"))
    own = [path for path in own if not any(path.match(pattern) for pattern in skips)]
    sources += [path for path in own if path.name not in replaced]
    sources += overrides
    packages = [path for path in sources if path.name.endswith("_pkg.sv")]
    others = [path for path in sources if not path.name.endswith("_pkg.sv")]
    return packages + others + [BENCH]


def build(build_dir, lanes, overrides, skips):
    obj = build_dir / ("obj_lanes%d" % lanes)
    obj.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", "2",
        "--top-module", "band_tb", "-GLANES=%d" % lanes,
        "-Wno-fatal", "-Mdir", str(obj),
    ] + [str(path) for path in source_list(overrides, skips)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        return None
    return obj / "Vband_tb"


def simulate(binary, stimulus, outputs, count, seed):
    command = [
        str(binary),
        "+stimulus=%s" % stimulus,
        "+expected=%s" % outputs,
        "+cycles=%d" % count,
        "+check_from=%d" % CHECK_FROM,
        "+verilator+rand+reset+2",
        "+verilator+seed+%d" % seed,
    ]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    lines = (result.stdout + result.stderr).strip().splitlines()
    passed = result.returncode == 0 and any(line.startswith("BENCH PASS") for line in lines)
    passed = passed and not any("BENCH FAIL" in line or "%Error" in line for line in lines)
    return passed, lines


def gate_problems(lanes, lines):
    reports = {}
    for line in lines:
        match = GATE_REPORT.match(line)
        if match:
            reports[int(match.group(1))] = [int(value) for value in match.group(2, 3, 4)]
    problems = []
    for lane in range(lanes):
        if lane not in reports:
            problems.append("no gate report for lane %d" % lane)
            continue
        edges, closed, through = reports[lane]
        if edges == 0:
            problems.append("lane %d clock has no edge" % lane)
        if closed == 0:
            problems.append("gate of lane %d never closed" % lane)
        if through:
            problems.append("%d edges of lane %d through a closed gate" % (through, lane))
    return problems


def write_gate_mutant(folder):
    # Hold the test enable of lane 0's gate at 1, as sign-off's surviving mutant does
    source = (ROOT / "rtl" / "band" / "scrx_band.sv").read_text()
    original = ".test_enable (scan_en),"
    if source.count(original) != 1:
        raise SystemExit("self-test: the lane clock gate's test enable is not connected as expected")
    folder.mkdir(parents=True, exist_ok=True)
    mutant = folder / "scrx_band.sv"
    mutant.write_text(source.replace(original, ".test_enable (lane == 0 ? 1'b1 : scan_en),"))
    return mutant


def self_test(build_dir, overrides, skips):
    """The gate check must fail on a lane whose gate never closes."""
    print("case gate_mutant (must be caught)", flush=True)
    folder = build_dir / "gate_mutant"
    start = time.time()
    print("  building the bench with lane 0's gate held open", flush=True)
    others = [path for path in overrides if path.name != "scrx_band.sv"]
    binary = build(folder, 2, others + [write_gate_mutant(folder)], skips)
    print("  built in %.0f s" % (time.time() - start), flush=True)
    if binary is None:
        print("  FAIL build")
        return False

    # Run the tail case, whose input stops hundreds of cycles before the end
    cycles = case_tail(random.Random(2026))
    expected = run_model(2, cycles)
    stimulus, outputs = write_vectors(folder / "tail", cycles, expected)
    ok, lines = simulate(binary, stimulus, outputs, len(cycles), 1)
    for line in lines:
        if line.startswith(("MISMATCH", "GATE", "BENCH", "%Error")):
            print("    " + line)
    if not any(line.startswith("MISMATCH") for line in lines):
        print("    outputs equal to the model in every cycle")
    problems = gate_problems(2, lines)
    caught = not ok and any(line.startswith("GATE EDGE lane 0 ") for line in lines)
    caught = caught and problems and all("of lane 0 through" in problem for problem in problems)
    print("  PASS" if caught else "  FAIL (not caught)")
    return caught


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "band" / "unit"))
    parser.add_argument("--model-path", default=str(ROOT / "model"))
    parser.add_argument("--override", action="append", default=[], help="source that replaces the file of its name")
    parser.add_argument("--skip", action="append", default=[], help="pattern of design sources to leave out")
    parser.add_argument("--only", default="")
    parser.add_argument("--self-test", action="store_true", help="also check that a gate held open is caught")
    args = parser.parse_args()

    sys.path.insert(0, args.model_path)
    build_dir = Path(args.build)
    overrides = list({Path(path).name: Path(path).resolve() for path in args.override}.values())
    binaries = {}
    passed = 0
    failed = 0
    rng = random.Random(2026)

    for name, lanes, generator in CASES:
        if args.only and name != args.only:
            continue
        print("case %s (LANES = %d)" % (name, lanes), flush=True)
        if lanes not in binaries:
            start = time.time()
            print("  building the bench", flush=True)
            binaries[lanes] = build(build_dir, lanes, overrides, args.skip)
            print("  built in %.0f s" % (time.time() - start), flush=True)
        if binaries[lanes] is None:
            print("  FAIL build")
            failed += 1
            continue

        # Run the model
        start = time.time()
        cycles = generator(rng)
        try:
            expected = run_model(lanes, cycles)
        except AssertionError as error:
            print("  FAIL model assertion: %s" % error)
            failed += 1
            continue
        print("  model %d cycles in %.1f s" % (len(cycles), time.time() - start), flush=True)
        problems = check_model(name, lanes, cycles, expected)

        # Compare the design with the model
        stimulus, outputs = write_vectors(build_dir / name, cycles, expected)
        ok, lines = simulate(binaries[lanes], stimulus, outputs, len(cycles), rng.randint(1, 1000))
        for line in lines:
            if line.startswith(("MISMATCH", "GATE", "BENCH", "%Error")) or "Assertion" in line:
                print("    " + line)
        problems += gate_problems(lanes, lines)
        if ok and not problems:
            print("  PASS")
            passed += 1
        else:
            for problem in problems:
                print("    " + problem)
            print("  FAIL")
            failed += 1

        # Show that a wrong expectation is caught
        if name == "continuous":
            print("case corrupted_expectation (must be caught)", flush=True)
            corrupted = list(expected)
            victim = next(index for index, out in enumerate(expected) if out["sym_valid"])
            corrupted[victim] = dict(corrupted[victim], sym_data=corrupted[victim]["sym_data"] ^ 1)
            stimulus, outputs = write_vectors(build_dir / "corrupted", cycles, corrupted)
            ok, lines = simulate(binaries[lanes], stimulus, outputs, len(cycles), 1)
            caught = any(line.startswith("MISMATCH cycle %d " % victim) for line in lines) and not ok
            print("  PASS" if caught else "  FAIL (not caught)")
            passed += 1 if caught else 0
            failed += 0 if caught else 1

    if args.self_test:
        caught = self_test(build_dir, overrides, args.skip)
        passed += 1 if caught else 0
        failed += 0 if caught else 1

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
