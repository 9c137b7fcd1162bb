#!/usr/bin/env python3
# Filter bank prototype design

import argparse
import math
import pathlib
import sys

import numpy as np

TAPS = 128
BRANCHES = 16
DECIMATION = 10
MULTIPLIERS = 13
SAMPLE_RATE_MHZ = 1350.0
COEFFICIENT_BITS = 10
COEFFICIENT_SUM = 1 << 13
SAMPLE_LIMIT = 128
BRANCH_SHIFT = 7

# Rotation constants scaled by 2^9, each a sum of at most five powers of two
TWIDDLE_SHIFT = 9
TWIDDLE_ONE = 1 << TWIDDLE_SHIFT
COS_EIGHTH = 473
SIN_EIGHTH = 196
COS_QUARTER = 362

SYMBOL_RATE_MHZ = 67.5
CHANNEL_SPACING_MHZ = 84.375
ALIAS_EDGE_MHZ = SAMPLE_RATE_MHZ / DECIMATION - CHANNEL_SPACING_MHZ / 2

# Least-squares design: subcarriers of root-raised-cosine pulses, neighbours weighted above the wanted one
DESIGN_ROLLOFF = 0.15
NEIGHBOUR_WEIGHT_DB = 12.0
FLOOR_WEIGHT_DB = -60.0
GRID_POINTS = 8192

ROOT = pathlib.Path(__file__).resolve().parents[2]
PACKAGE = ROOT / "rtl" / "band" / "band_pfb_coefficients_pkg.sv"


def subcarrier_spectrum(frequency_mhz, rolloff=DESIGN_ROLLOFF):
    """Power spectrum of one subcarrier at baseband: raised cosine, the square of a root-raised-cosine pulse."""
    magnitude = np.abs(frequency_mhz)
    inner = (1 - rolloff) * SYMBOL_RATE_MHZ / 2
    outer = (1 + rolloff) * SYMBOL_RATE_MHZ / 2
    edge = 0.5 * (1 + np.cos(np.pi * (magnitude - inner) / (rolloff * SYMBOL_RATE_MHZ)))
    return np.where(magnitude <= inner, 1.0, np.where(magnitude <= outer, edge, 0.0))


def neighbour_spectrum(frequency_mhz, rolloff=DESIGN_ROLLOFF):
    """Power spectrum of the other 15 subcarriers, each at the level of the wanted one, folded onto the input band."""
    total = np.zeros_like(frequency_mhz)
    for channel in range(1, BRANCHES):
        offset = (frequency_mhz - channel * CHANNEL_SPACING_MHZ + SAMPLE_RATE_MHZ / 2) % SAMPLE_RATE_MHZ
        total += subcarrier_spectrum(offset - SAMPLE_RATE_MHZ / 2, rolloff)
    return total


def least_squares_taps():
    """Symmetric taps that minimize the wanted spectrum's error plus the weighted power of the neighbours."""
    grid = (np.arange(GRID_POINTS) - GRID_POINTS // 2) * SAMPLE_RATE_MHZ / GRID_POINTS
    wanted = subcarrier_spectrum(grid)
    weight = wanted + 10 ** (NEIGHBOUR_WEIGHT_DB / 10) * neighbour_spectrum(grid) + 10 ** (FLOOR_WEIGHT_DB / 10)

    # zero-phase response of the half taps: tap 64 + m and tap 63 - m sit m + 0.5 samples from the centre
    half = TAPS // 2
    basis = 2 * np.cos(2 * np.pi * np.outer(grid / SAMPLE_RATE_MHZ, np.arange(half) + 0.5))
    gram = basis.T @ (basis * weight[:, None])
    target = basis.T @ wanted

    # solve with the DC gain held at one
    system = np.zeros((half + 1, half + 1))
    system[:half, :half] = gram
    system[:half, half] = 1.0
    system[half, :half] = 2.0
    right = np.concatenate([target, [1.0]])
    half_taps = np.linalg.solve(system, right)[:half]
    return np.concatenate([half_taps[::-1], half_taps])


def prototype():
    taps = np.round(least_squares_taps() * COEFFICIENT_SUM).astype(np.int64)

    # put the rounding residue on the two centre taps so that the DC gain is exact and the filter stays symmetric
    residue = COEFFICIENT_SUM - int(taps.sum())
    taps[TAPS // 2 - 1] += residue // 2
    taps[TAPS // 2] += residue - residue // 2
    return [int(value) for value in taps]


def multiplier_table(taps):
    table = []
    for multiplier in range(MULTIPLIERS):
        row = []
        for phase in range(DECIMATION):
            tap = DECIMATION * multiplier + DECIMATION - 1 - phase
            row.append(taps[tap] if tap < TAPS else 0)
        table.append(row)
    return table


def signed_bits(limit):
    return int(limit).bit_length() + 1


def response(taps, frequencies):
    phases = np.exp(-2j * np.pi * np.outer(frequencies / SAMPLE_RATE_MHZ, np.arange(TAPS)))
    return np.abs(phases @ np.array(taps, dtype=float)) / sum(taps)


def figures(taps):
    grid = np.linspace(0.0, SAMPLE_RATE_MHZ / 2, 27001)
    gain = response(taps, grid)
    passband = gain[grid <= SYMBOL_RATE_MHZ / 2]
    result = {}
    result["passband ripple (dB)"] = 20 * math.log10(passband.max() / passband.min())
    result["gain at adjacent channel centre (dB)"] = 20 * math.log10(response(taps, np.array([CHANNEL_SPACING_MHZ]))[0])
    result["worst gain beyond output Nyquist (dB)"] = 20 * math.log10(gain[grid >= 67.5].max())
    result["worst gain in alias band (dB)"] = 20 * math.log10(gain[grid >= ALIAS_EDGE_MHZ].max())
    result["-3 dB frequency (MHz)"] = float(grid[np.argmax(gain < 1 / math.sqrt(2))])

    # power of the adjacent subcarrier that reaches the channel, over its occupied band
    band = np.linspace(-SAMPLE_RATE_MHZ / 2, SAMPLE_RATE_MHZ / 2, 54001)
    passed = response(taps, band) ** 2
    neighbour = subcarrier_spectrum(band - CHANNEL_SPACING_MHZ)
    result["adjacent subcarrier passed, root-raised-cosine 0.15 (dB)"] = 10 * math.log10(
        np.sum(passed * neighbour) / np.sum(neighbour))
    neighbour = subcarrier_spectrum(band - CHANNEL_SPACING_MHZ, 0.1) ** 2
    result["adjacent subcarrier passed, raised-cosine 0.1 (dB)"] = 10 * math.log10(
        np.sum(passed * neighbour) / np.sum(neighbour))
    return result


def bounds(taps):
    # worst magnitude of each real component, stage by stage, for any input in -128..127
    branch = max(sum(abs(taps[branch + BRANCHES * k]) for k in range(TAPS // BRANCHES)) for branch in range(BRANCHES))
    product = SAMPLE_LIMIT * max(abs(value) for value in taps)
    result = {}
    result["product"] = product
    result["branch sum"] = SAMPLE_LIMIT * branch
    rounded = (SAMPLE_LIMIT * branch + (1 << (BRANCH_SHIFT - 1))) >> BRANCH_SHIFT
    result["rounded branch sum"] = rounded
    first = 2 * rounded
    result["first butterfly"] = first
    half = TWIDDLE_ONE >> 1
    twiddle = (first * 2 * COS_QUARTER + half) // TWIDDLE_ONE + 1
    twiddle = max(twiddle, (first * (COS_EIGHTH + SIN_EIGHTH) + half) // TWIDDLE_ONE + 1)
    result["first twiddle"] = twiddle
    stage = 2 * max(first, twiddle)
    result["eight-point stage 1"] = stage
    stage = (stage * 2 * COS_QUARTER + half) // TWIDDLE_ONE + 1
    result["eight-point twiddle"] = stage
    stage = 2 * stage
    result["eight-point stage 2"] = stage
    stage = 2 * stage
    result["eight-point stage 3"] = stage
    return result


def package_text(taps):
    table = multiplier_table(taps)
    widths = [max(signed_bits(max(abs(value) for value in row)), 2) for row in table]
    branch_bits = signed_bits(bounds(taps)["branch sum"])
    capture_bits = signed_bits(bounds(taps)["rounded branch sum"])
    lines = []
    lines.append("// Generated by model/scrx_model/pfb_design.py")
    lines.append("// Filter bank coefficients")
    lines.append("")
    lines.append("package band_pfb_coefficients_pkg;")
    lines.append("")
    lines.append("  localparam int MULTIPLIERS = %d;" % MULTIPLIERS)
    lines.append("  localparam int PHASES = %d;" % DECIMATION)
    lines.append("  localparam int COEFFICIENT_BITS = %d;" % COEFFICIENT_BITS)
    lines.append("  localparam int BRANCH_BITS = %d;" % branch_bits)
    lines.append("  localparam int BRANCH_SHIFT = %d;" % BRANCH_SHIFT)
    lines.append("  localparam int CAPTURE_BITS = %d;" % capture_bits)
    lines.append("  localparam int TWIDDLE_SHIFT = %d;" % TWIDDLE_SHIFT)
    lines.append("  localparam int COS_EIGHTH = %d;" % COS_EIGHTH)
    lines.append("  localparam int SIN_EIGHTH = %d;" % SIN_EIGHTH)
    lines.append("  localparam int COS_QUARTER = %d;" % COS_QUARTER)
    lines.append("")
    lines.append("  // width that holds every coefficient of one multiplier")
    lines.append("  localparam int COEFFICIENT_WIDTH [MULTIPLIERS] = '{%s};" % ", ".join(str(w) for w in widths))
    lines.append("")
    lines.append("  // multiplier i, input phase f: tap 10 i + 9 - f, zero past the last tap")
    lines.append("  localparam logic signed [COEFFICIENT_BITS-1:0] COEFFICIENT [MULTIPLIERS][PHASES] = '{")
    for index, row in enumerate(table):
        values = ", ".join("%5d" % value for value in row)
        separator = "," if index < len(table) - 1 else ""
        lines.append("    '{%s}%s" % (values, separator))
    lines.append("  };")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Design the filter bank prototype and write its coefficient package.")
    parser.add_argument("--output", type=pathlib.Path, default=PACKAGE, help="package file to write")
    arguments = parser.parse_args()

    print("designing %d taps by least squares, roll-off %.2f, neighbours weighted by %.1f dB" % (
        TAPS, DESIGN_ROLLOFF, NEIGHBOUR_WEIGHT_DB))
    taps = prototype()
    assert taps == taps[::-1], "prototype is not symmetric"
    assert sum(taps) == COEFFICIENT_SUM, "DC gain is not exact"
    assert max(abs(value) for value in taps) < 1 << (COEFFICIENT_BITS - 1), "coefficient overflows"
    worst = bounds(taps)
    branch_bits = signed_bits(worst["branch sum"])
    assert worst["branch sum"] + (1 << (BRANCH_SHIFT - 1)) < 1 << (branch_bits - 1), "rounding offset overflows"
    assert signed_bits(worst["rounded branch sum"]) == branch_bits - BRANCH_SHIFT, "capture is not the upper bits"

    for name, value in figures(taps).items():
        print("  %-40s %8.2f" % (name, value))

    print("worst magnitudes")
    for name, value in bounds(taps).items():
        print("  %-40s %8d  (%d bits)" % (name, value, signed_bits(value)))
    if bounds(taps)["eight-point stage 3"] >= 1 << 15:
        print("FAIL: the output can overflow 16 bits")
        return 1

    arguments.output.write_text(package_text(taps))
    print("wrote %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
