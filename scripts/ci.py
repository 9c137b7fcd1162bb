#!/usr/bin/env python3
# Continuous-integration steps

import argparse
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
LOGS = ROOT / "build" / "ci"

# Each step is a make target with the steps that must pass first and the cores it
# takes. Steps whose inputs are ready run side by side within the core budget. The
# function checks stay in one line of steps, because each writes the bench vectors
# again. The top's early run on its synthesized netlist reads the band's timing
# views once they exist, so it runs before the flow starts to write them; the
# band's runs beside the flow.
STEPS = [
    ("release", "derive the SRAM release", [], 1),
    ("vectors", "write the bench vectors from the reference model", ["release"], 1),
    ("synth", "synthesize both levels", ["release"], 4),
    ("unit", "unit tests against the reference model", ["vectors"], 1),
    ("early-synth-top", "early sign-off on the synthesized top", ["synth"], 4),
    ("flow", "both levels through detailed routing at full size", ["early-synth-top"], 8),
    ("early-synth-band", "early sign-off on the synthesized band", ["synth"], 4),
    ("signoff-function", "sign-off lock, design and bench at both levels", ["unit"], 4),
    ("signoff-mutants", "sign-off mutants at both levels", ["signoff-function"], 8),
    ("equivalence", "prove each synthesized level equal to its RTL", ["synth"], 1),
    ("check-withdrawn", "no withdrawn SRAM shape in the release or a netlist", ["equivalence"], 1),
    ("check-reset", "no unknown control output after reset, four-state", ["synth"], 1),
    ("signoff-layout-band-constraints", "sign-off constraint checks on the routed band", ["flow"], 4),
    ("signoff-layout-band-slack", "sign-off slack on the routed band", ["flow"], 4),
    ("signoff-layout-band-drawn", "sign-off placement, macros, grid and routing on the routed band", ["flow"], 2),
    ("signoff-layout-top", "sign-off placement, macros, grid, routing, constraints and slack on the routed top",
     ["flow"], 4),
    ("early-placed-band", "early sign-off on the placed band", ["flow"], 4),
    ("early-placed-top", "early sign-off on the placed top", ["flow"], 4),
    ("equivalence-final", "prove each routed netlist equal to its RTL", ["flow"], 1),
    ("check-floorplan", "floorplan and scan targets on the placed levels", ["flow"], 1),
    ("check-targets", "outline, channels, SRAM count and SLVT share of the routed levels", ["flow"], 1),
    ("check-bumps", "the top's supply bumps land on its routed mesh", ["flow"], 1),
    ("check-scan-top", "scan shift through the top's own chains", ["flow"], 1),
    ("check-withdrawn-layout", "no withdrawn SRAM shape in a routed layout", ["flow"], 1),
    ("handoff", "hand-off views of both routed levels, checked against the netlists and layouts", ["flow"], 3),
    ("check-handoff", "the hand-off check fails on a hand-off that lacks a pin and a listed view", ["handoff"], 1),
]


def report(target, text, minutes, code, log):
    if code == 0:
        print("  PASS {} in {:.1f} min ({})".format(target, minutes, text), flush=True)
        return
    print("  FAIL {} in {:.1f} min ({}), last lines of {}:".format(target, minutes, text, log), flush=True)
    for line in log.read_text(errors="replace").splitlines()[-25:]:
        print("    " + line)


def main():
    parser = argparse.ArgumentParser(description="Run the CI steps, side by side where their inputs allow")
    parser.add_argument("--only", nargs="*", default=[], help="run only these steps")
    parser.add_argument("--cores", type=int, default=int(os.environ.get("CI_CORES", "16")),
                        help="cores that the steps running at once may take together")
    options = parser.parse_args()

    LOGS.mkdir(parents=True, exist_ok=True)
    chosen = [step for step in STEPS if not options.only or step[0] in options.only]
    names = {step[0] for step in chosen}
    waiting = list(chosen)
    running = {}
    done = {}
    started = time.time()

    while waiting or running:
        # start every step whose inputs passed, in the order listed, within the budget
        busy = sum(cores for _, _, _, cores, _ in running.values())
        for step in list(waiting):
            target, text, after, cores = step
            needed = [name for name in after if name in names]
            if any(done.get(name, 0) != 0 for name in needed):
                waiting.remove(step)
                done[target] = 1
                print("  FAIL {}: not run, since {} failed".format(
                    target, ", ".join(name for name in needed if done.get(name, 0) != 0)), flush=True)
                continue
            if not all(name in done for name in needed):
                continue
            if running and busy + cores > options.cores:
                continue
            log = LOGS / "{}.log".format(target)
            handle = open(log, "w")
            process = subprocess.Popen(["make", "--no-print-directory", target], cwd=ROOT,
                                       stdout=handle, stderr=subprocess.STDOUT)
            running[process.pid] = (process, handle, step, cores, time.time())
            busy += cores
            waiting.remove(step)
            print("step {}: {} (at {:.1f} min)".format(target, text, (time.time() - started) / 60.0), flush=True)

        if not running:
            break
        pid, status = os.wait()
        if pid not in running:
            continue
        process, handle, step, cores, start = running.pop(pid)
        handle.close()
        code = os.waitstatus_to_exitcode(status)
        done[step[0]] = code
        report(step[0], step[1], (time.time() - start) / 60.0, code, LOGS / "{}.log".format(step[0]))

    passed = sum(1 for code in done.values() if code == 0)
    failed = len(done) - passed
    print("CI took {:.1f} min".format((time.time() - started) / 60.0), flush=True)
    print("{} passed, {} failed".format(passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
