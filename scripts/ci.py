#!/usr/bin/env python3
# Continuous-integration steps

import argparse
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
LOGS = ROOT / "build" / "ci"

# Each step is a make target; a later step may need an earlier one
STEPS = [
    ("release", "derive the SRAM release"),
    ("vectors", "write the bench vectors from the reference model"),
    ("unit", "unit tests against the reference model"),
    ("signoff-function", "sign-off lock, design and bench at both levels"),
    ("signoff-mutants", "sign-off mutants at both levels"),
    ("synth", "synthesize both levels"),
    ("equivalence", "prove each synthesized level equal to its RTL"),
    ("check-withdrawn", "no withdrawn SRAM shape in the release or a netlist"),
    ("early-synth", "early sign-off on each synthesized level"),
    ("check-reset", "no unknown control output after reset, four-state"),
    ("flow", "both levels through detailed routing at full size"),
    ("equivalence-final", "prove each routed netlist equal to its RTL"),
    ("early-placed", "early sign-off on each placed level"),
    ("check-floorplan", "floorplan and scan targets on the placed levels"),
    ("signoff-layout", "sign-off placement, macros, grid, routing, constraints and slack on each routed level"),
    ("check-targets", "outline, channels, SRAM count and SLVT share of the routed levels"),
    ("check-bumps", "the top's supply bumps land on its routed mesh"),
    ("check-scan-top", "scan shift through the top's own chains"),
    ("check-withdrawn-layout", "no withdrawn SRAM shape in a routed layout"),
    ("handoff", "hand-off views of both routed levels, checked against the netlists and layouts"),
    ("check-handoff", "the hand-off check fails on a hand-off that lacks a pin and a listed view"),
]


def main():
    parser = argparse.ArgumentParser(description="Run the CI steps in order")
    parser.add_argument("--only", nargs="*", default=[], help="run only these steps")
    options = parser.parse_args()

    LOGS.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    for target, text in STEPS:
        if options.only and target not in options.only:
            continue
        log = LOGS / "{}.log".format(target)
        print("step {}: {}".format(target, text), flush=True)
        start = time.time()
        with open(log, "w") as handle:
            result = subprocess.run(["make", "--no-print-directory", target], cwd=ROOT,
                                    stdout=handle, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60.0
        if result.returncode == 0:
            passed += 1
            print("  PASS {} in {:.1f} min".format(target, minutes), flush=True)
        else:
            failed += 1
            print("  FAIL {} in {:.1f} min, last lines of {}:".format(target, minutes, log), flush=True)
            for line in log.read_text(errors="replace").splitlines()[-25:]:
                print("    " + line)

    print("{} passed, {} failed".format(passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
