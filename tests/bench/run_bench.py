#!/usr/bin/env python3
# Band and top testbench runs

import argparse
import concurrent.futures
import glob
import json
import os
import pathlib
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "bench"
VECTORS = ROOT / "tb" / "vectors"
PERIOD_NS = "0.7407"
RUN_SECONDS_LIMIT = 40.0
WALL_SECONDS_LIMIT = 300
FAILURE_WORDS = ("BENCH FAIL", "%Error", "%Fatal", "Assertion failed", "file not found")

BENCHES = {
    "band": {"design": "scrx_band", "top": "scrx_band_tb", "files": ["tb/scrx_band_tb.sv"]},
    "top": {"design": "scrx_top", "top": "scrx_top_tb", "files": ["tb/scrx_top_tb.sv"]},
}


def design_description(bench):
    path = ROOT / "designs" / "{}.json".format(BENCHES[bench]["design"])
    if path.exists():
        return json.loads(path.read_text())
    return None


def rtl_files(bench, override):
    if override:
        return [str(pathlib.Path(name).resolve()) for name in override]
    description = design_description(bench)
    if description is None:
        raise SystemExit("no designs/{}.json: give the RTL with --rtl".format(BENCHES[bench]["design"]))
    return [str(ROOT / name) for name in description["files"]] + model_files(bench)


def model_files(bench):
    """Simulation models of the macros and kit cells, which sign-off adds from its own configuration."""
    description = design_description(bench) or {}
    names = []
    configuration = ROOT / "signoff" / "{}.toml".format(BENCHES[bench]["design"])
    macros = tomllib.loads(configuration.read_text()).get("macro", []) if configuration.exists() else []
    for macro in description.get("macros", []):
        listed = [entry.get("model", []) for entry in macros if entry.get("name") == macro]
        names.extend(listed[0] if listed else ["rtl/macros/{}.sv".format(macro)])
    names.extend(str(path.relative_to(ROOT)) for path in sorted((ROOT / "tb" / "cells").glob("*.sv")))
    return [str(ROOT / name) for name in names]


def bench_files(bench, extra):
    description = design_description(bench)
    if description is not None and description.get("bench"):
        names = description["bench"]["files"]
    else:
        names = BENCHES[bench]["files"]
    return [str(ROOT / name) for name in names] + [str(pathlib.Path(name).resolve()) for name in extra]


def extra_runs(bench):
    """Runs that sign-off's configuration adds to the design description's, as further benches of the same top."""
    configuration = ROOT / "signoff" / "{}.toml".format(BENCHES[bench]["design"])
    if not configuration.exists():
        return []
    extras = tomllib.loads(configuration.read_text()).get("extra_bench", [])
    return [plusargs for extra in extras if extra.get("top") == BENCHES[bench]["top"] for plusargs in extra["plusargs"]]


def run_names(bench):
    cases = tomllib.loads((ROOT / "tests" / "cases" / "{}.toml".format(bench)).read_text())
    names = ["+test={}".format(run["name"]) for run in cases["run"]]
    description = design_description(bench)
    if description is not None and description.get("bench"):
        listed = description["bench"]["plusargs"] + extra_runs(bench)
        if listed != names:
            print("note: designs/{}.json lists {}, the cases {}".format(BENCHES[bench]["design"], listed, names))
    return names


def newest(patterns):
    times = [os.path.getmtime(name) for pattern in patterns for name in glob.glob(str(ROOT / pattern), recursive=True)]
    return max(times, default=0.0)


def refresh_vectors(benches, model, jobs):
    sources = newest(["tests/cases/*", "model/**/*.py"] + ([model + "/**/*.py"] if model else []))
    for bench in benches:
        written = [os.path.getmtime(name) for name in glob.glob(str(VECTORS / "{}_*_expect.hex".format(bench)))]
        if written and min(written) > sources:
            print("vectors {}: up to date".format(bench), flush=True)
            continue
        subprocess.run([sys.executable, str(ROOT / "tests" / "cases" / "stimulus.py"), bench], check=True)
        command = [sys.executable, str(ROOT / "model" / "write_vectors.py"), bench, "--jobs", str(jobs)]
        if model:
            command += ["--model", model]
        subprocess.run(command, check=True)


def build(bench, files, jobs):
    folder = BUILD / ("obj_" + bench)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-DFUNCTIONAL"]
    command += ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD"]
    command += ["--x-assign", "unique", "--x-initial", "unique"]
    command += ["--top-module", BENCHES[bench]["top"], "-j", str(jobs), "--Mdir", str(folder), "-o", "bench"]
    command += files
    print("build {}: {} files".format(bench, len(files)), flush=True)
    log = BUILD / "build_{}.log".format(bench)
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-4000:])
        raise SystemExit("build {} failed, see {}".format(bench, log))
    return folder / "bench"


def verdict_lines(output):
    lines = []
    for line in output.splitlines():
        if line.startswith("- ") and ("Verilator" in line or "S i m u l a t i o n" in line or "Verilog $finish" in line):
            continue
        if line.strip() and not line.startswith("FIGURE"):
            lines.append(line.strip())
    return lines


def run(bench, binary, plusargs, random_seed):
    arguments = plusargs.split() + ["+period_ns=" + PERIOD_NS]
    if random_seed:
        arguments = ["+verilator+rand+reset+2", "+verilator+seed+{}".format(random_seed)] + arguments
    else:
        arguments = ["+verilator+seed+1"] + arguments
    started = time.monotonic()
    try:
        result = subprocess.run([str(binary)] + arguments, cwd=ROOT, capture_output=True, text=True,
                                timeout=WALL_SECONDS_LIMIT)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output = "BENCH FAIL no verdict after {} s\n".format(WALL_SECONDS_LIMIT)
        code = 1
    seconds = time.monotonic() - started
    name = "{}_{}".format(bench, plusargs.replace("+", "").replace("=", "_").replace(" ", "_"))
    (BUILD / "{}.log".format(name)).write_text(output)
    lines = verdict_lines(output)
    passed = code == 0 and lines[-1:] == ["BENCH PASS"]
    passed = passed and not any(word in output for word in FAILURE_WORDS)
    figures = [line for line in output.splitlines() if line.startswith("FIGURE")]
    problems = [line for line in lines if line.startswith(("mismatch", "FAIL")) or any(word in line for word in FAILURE_WORDS)]
    return bench, plusargs, passed, seconds, figures, problems[:6]


def corrupt(path, pick):
    """Flip one field of one vector line, chosen by pick(lines), and return the original text."""
    original = path.read_text()
    lines = original.split()
    index, flip = pick(lines)
    width = len(lines[index])
    lines[index] = format(int(lines[index], 16) ^ flip, "0{}x".format(width))
    path.write_text("\n".join(lines) + "\n")
    return original


def first_symbol(lines):
    for index, line in enumerate(lines):
        word = int(line, 16)
        if word & 1 and word >> 75 & 1:
            return index, 1 << 1
    raise SystemExit("self-test: no symbol in the band workload vectors")


def first_checked_read(lines):
    for index, line in enumerate(lines):
        word = int(line, 16)
        if word >> 20 & 15 == 2 and word >> 70 & 3 == 1:
            return index, 1 << 72
    raise SystemExit("self-test: no checked read in the top vectors")


def short_preset(lines):
    """Raise presetn after 20 of the first pulse's clk cycles, under the interface's 3 pclk cycles."""
    preset = 1 << 133
    if int(lines[0], 16) & preset:
        raise SystemExit("self-test: the top workload does not start with presetn low")
    index = 20
    while index < len(lines) and not int(lines[index], 16) & preset:
        lines[index] = format(int(lines[index], 16) | preset, "0{}x".format(len(lines[index])))
        index += 1
    return lines


def timed_too_early(lines):
    """Move the second timed write to the cycle of the transfer before it, which is still running then."""
    timed = [index for index, line in enumerate(lines) if int(line, 16) >> 70 & 3 == 3]
    if len(timed) < 2:
        raise SystemExit("self-test: fewer than two timed writes in the top config_traffic vectors")
    index = timed[1]
    mask = (1 << 20) - 1
    return index, (int(lines[index], 16) ^ int(lines[index - 1], 16)) & mask


def middle_sent_symbol(lines):
    """Turn the sign of X I in the middle sent symbol of subcarrier 1, so that one decision turns wrong."""
    count = len(lines) // 16
    return count + count // 2, 0xe0 << 24


def wrong_decisions(figures):
    for line in figures:
        if line.startswith("FIGURE wrong_decisions"):
            return int(line.split()[2])
    return None


def shorten(path, damage):
    """Rewrite a vector file with damage(lines), and return the original text."""
    original = path.read_text()
    path.write_text("\n".join(damage(original.split())) + "\n")
    return original


def self_test(binaries):
    """Each bench must fail once its expected vectors or its stimulus are damaged."""
    cases = [("band", "workload", "expect", lambda path: corrupt(path, first_symbol), ""),
             ("top", "registers", "apb", lambda path: corrupt(path, first_checked_read), ""),
             ("top", "workload", "input", lambda path: shorten(path, short_preset), ""),
             ("top", "config_traffic", "apb", lambda path: corrupt(path, timed_too_early), ""),
             ("top", "config_traffic", "meta", lambda path: path.read_text(), " +period_ns=0.75"),
             ("band", "neighbours", "sent", lambda path: corrupt(path, middle_sent_symbol), "")]
    results = []
    for bench, name, kind, damage, plusargs in cases:
        if bench not in binaries:
            continue

        # A damaged sent symbol must add a wrong decision, whether the run passes or not
        if kind == "sent":
            before = wrong_decisions(run(bench, binaries[bench], "+test=" + name, 0)[4])
        path = VECTORS / "{}_{}_{}.hex".format(bench, name, kind)
        original = damage(path)
        try:
            result = run(bench, binaries[bench], "+test=" + name + plusargs, 0)
        finally:
            path.write_text(original)
        caught = not result[2]
        if kind == "sent":
            after = wrong_decisions(result[4])
            caught = caught and before is not None and after is not None and after > before
        what = "a damaged {} file".format(kind) if not plusargs else "a run with{}".format(plusargs)
        print("{} self-test {} {}: {} is {}".format("pass" if caught else "FAIL", bench, name, what, "caught" if caught else "missed"), flush=True)
        if kind == "sent":
            print("    {} wrong decisions with the sent symbols as written, {} with one damaged".format(before, after))
        for line in result[5]:
            print("    " + line)
        results.append((bench, "self-test " + name, caught, result[3], [], []))
    return results


def main():
    parser = argparse.ArgumentParser(description="Build the testbenches and run every run the way sign-off does")
    parser.add_argument("benches", nargs="*", default=["band", "top"])
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files in place of designs/NAME.json")
    parser.add_argument("--extra", nargs="*", default=[], help="more bench-side files, such as cell models")
    parser.add_argument("--model", default="", help="folder that holds the scrx_model package")
    parser.add_argument("--runs", nargs="*", default=[], help="run only these test names")
    parser.add_argument("--random-start", type=int, default=0, help="start every flop from random state with this seed")
    parser.add_argument("--self-test", action="store_true", help="also check that damaged vectors fail")
    parser.add_argument("--vectors-only", action="store_true", help="write the vectors and stop")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    BUILD.mkdir(parents=True, exist_ok=True)

    refresh_vectors(arguments.benches, arguments.model, arguments.jobs)
    if arguments.vectors_only:
        return 0

    # Build each bench and run its runs side by side
    results = []
    binaries = {}
    for bench in arguments.benches:
        binary = build(bench, rtl_files(bench, arguments.rtl) + bench_files(bench, arguments.extra), arguments.jobs)
        binaries[bench] = binary
        names = [name for name in run_names(bench) if not arguments.runs or name.split("=", 1)[1] in arguments.runs]
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [pool.submit(run, bench, binary, name, arguments.random_start) for name in names]
            bench_seconds = 0.0
            for future in futures:
                result = future.result()
                bench_seconds += result[3]
                results.append(result)
                print("{} {} {}: {:.1f} s".format("pass" if result[2] else "FAIL", bench, result[1], result[3]), flush=True)
                for line in result[4] + result[5]:
                    print("    " + line)
        print("{}: {} runs in {:.1f} s of simulation (limit {:.0f} s)".format(bench, len(names), bench_seconds, RUN_SECONDS_LIMIT), flush=True)
        if bench_seconds > RUN_SECONDS_LIMIT:
            print("FAIL {}: the runs take longer than the limit".format(bench))
            results.append((bench, "time", False, bench_seconds, [], []))

    if arguments.self_test:
        results.extend(self_test(binaries))

    passed = sum(1 for result in results if result[2])
    failed = len(results) - passed if results else 1
    print("{} passed, {} failed".format(passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
