#!/usr/bin/env python3
# Decisions of a loaded band against the input level

import argparse
import concurrent.futures
import pathlib
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import stimulus  # noqa: E402

# The clean signal of the band run neighbours
SIGNAL = {"pulse": "raised_cosine", "rolloff": 0.1, "pulse_span_symbols": 14, "clean": True, "unit_lsb": 4.0,
          "linewidth_khz": 0.0, "timing_samples": 15}
FULL_SCALE = 127.0

# rst_n low for 8 cycles, and the band takes its first sample 24 cycles after it rises
RESET_CYCLES = 8
ACCEPT_CYCLE = RESET_CYCLES + stimulus.BAND_ACCEPT_CYCLES
DRAIN_CYCLES = 600

# Output symbol j of a subcarrier is centred on taken sample 65.5 + 20 j
OUTPUT_CENTRE = stimulus.FIRST_SYMBOL_CENTRE
SENT_OFFSET = round((OUTPUT_CENTRE + stimulus.SYMBOL_LEAD_SAMPLES + SIGNAL["timing_samples"])
                    / stimulus.SAMPLES_PER_SYMBOL)

# Windows of 32 rounds from round 64 on, the first four of them counted apart while the taps settle
SYMBOLS_PER_ROUND = 8
LOCK_ROUNDS = 64
SETTLE_ROUNDS = 192
WINDOW_ROUNDS = 32

# A wrong decision counts as one at a clip where a sample within the prototype's span of the symbol's centre lies
# at least 10 LSB beyond full scale
SPAN_SAMPLES = 64
CLIP_CAUSE = 10.0

WEAK_LEVEL = -6.0

# Weak subcarriers with the rest at +3 dB, between strong ones wherever the count allows
SPREAD = {8: range(0, 16, 2), 9: (0, 2, 4, 6, 8, 10, 12, 14, 15), 10: (1, 3, 5, 6, 7, 9, 11, 13, 14, 15),
          11: (0, 1, 3, 5, 6, 7, 9, 11, 13, 14, 15), 12: (0, 1, 3, 4, 5, 7, 8, 9, 11, 12, 13, 15),
          13: (0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14, 15)}

# Weak subcarriers among strong ones at a common level, named with that level, such as quarter-0.5
FAMILIES = {"equal": (), "one": (4,), "quarter": (1, 5, 9, 13), "third": (1, 4, 7, 10, 13), "half": range(0, 16, 2)}

# Mixes of fixed levels, None for a subcarrier that is off: three at +3 dB two apart among weak ones, and weak ones
# with no neighbour on
FIXED = {"strong3": [3.0 if subcarrier in (3, 5, 7) else WEAK_LEVEL for subcarrier in range(16)],
         "alternate": [None if subcarrier % 2 else WEAK_LEVEL for subcarrier in range(16)]}


def mix_levels(name):
    if name in FIXED:
        return list(FIXED[name])
    if name.startswith("weak") and name[4:].isdigit() and int(name[4:]) in SPREAD:
        places, level = SPREAD[int(name[4:])], 3.0
    else:
        family = next((family for family in FAMILIES if name.startswith(family)), None)
        if family is None:
            raise ValueError("unknown mix {}".format(name))
        places, level = FAMILIES[family], float(name[len(family):])
        if not WEAK_LEVEL <= level <= 3.0:
            raise ValueError("{}: the strong level lies outside -6 to +3 dB".format(name))
    return [WEAK_LEVEL if subcarrier in places else level for subcarrier in range(stimulus.SUBCARRIERS)]


def band_input(seed, levels, samples):
    """Sample words, the clip excess of each sample over its four components, the RMS and the sent symbols."""
    rng = np.random.default_rng(seed)
    pulse = stimulus.pulse_shape(SIGNAL)
    total = np.zeros((2, samples), dtype=complex)
    sent = []
    for subcarrier in range(stimulus.SUBCARRIERS):
        # A subcarrier that is off still draws its symbols, so that the others send the same ones in every mix
        waveform, symbols = stimulus.subcarrier_signal(rng, samples, subcarrier, 0.0, SIGNAL, pulse)
        if levels[subcarrier] is not None:
            total += waveform * 10 ** (levels[subcarrier] / 20)
        sent.append(symbols)
    scaled = total * SIGNAL["unit_lsb"]
    parts = np.array([scaled[0].real, scaled[0].imag, scaled[1].real, scaled[1].imag])

    # Round and clip to 8 bits, as the bench stimulus does
    quantized = np.clip(np.round(parts), -128, 127).astype(np.int64)
    words = (quantized[0] & 0xff) << 24 | (quantized[1] & 0xff) << 16 | (quantized[2] & 0xff) << 8 | quantized[3] & 0xff
    excess = np.maximum(np.abs(parts) - FULL_SCALE, 0.0).max(axis=0)
    return words, excess, float(np.sqrt(np.mean(parts ** 2))), sent


def run_model(words):
    from scrx_model.band import ScrxBand

    model = ScrxBand()
    outputs = [[] for _ in range(stimulus.SUBCARRIERS)]
    idle = {"frq_valid": 0, "frq_mask": 0, "frq_increment": 0, "cfg_valid": 0, "cfg_lms_step": 0, "cfg_cpr_gain_p": 0,
            "cfg_cpr_gain_i": 0, "scan_en": 0, "scan_in": 0}
    for cycle in range(ACCEPT_CYCLE + words.size + DRAIN_CYCLES):
        state = model.outputs()
        if state["sym_valid"]:
            outputs[state["sym_index"]].append(state["sym_data"])
        taken = cycle - ACCEPT_CYCLE
        inputs = dict(idle)
        inputs["rst_n"] = int(cycle >= RESET_CYCLES)
        inputs["smp_valid"] = int(0 <= taken < words.size)
        inputs["smp_data"] = int(words[taken]) if 0 <= taken < words.size else 0
        model.step(inputs)
    return outputs


def soft_parts(words):
    values = np.array(words, dtype=np.int64)
    parts = np.array([(values >> shift) & 0xff for shift in (24, 16, 8, 0)])
    return np.where(parts >= 128, parts - 256, parts)


def wrong_decisions(soft, sent):
    """Indices of the wrong decisions of one polarization over a window, at the best quarter turn.

    A part falls to the outer level where its magnitude reaches the mean magnitude of the I and Q parts over the
    window, which is the rule of the benches."""
    threshold = np.mean(np.abs(soft))
    levels = np.where(np.abs(soft) >= threshold, 3, 1) * np.where(soft < 0, -1, 1)
    decided = levels[0] + 1j * levels[1]
    return min((np.flatnonzero(decided != sent * 1j ** turn) for turn in range(4)), key=lambda wrong: wrong.size)


def check_alignment(outputs, sent, first, count, name, on):
    wrong = {}
    for shift in (-1, 0, 1):
        wrong[shift] = sum(wrong_decisions(soft_parts(outputs[subcarrier][first + shift:first + shift + count])[0:2],
                                           sent[subcarrier][0][SENT_OFFSET + first:SENT_OFFSET + first + count]).size
                           for subcarrier in on)
    checked = count * len(on)
    if wrong[0] > checked // 4 or min(wrong[-1], wrong[1]) < checked // 2:
        raise RuntimeError("{}: the outputs do not line up with the sent symbols (wrong decisions {} unshifted, {} and "
                           "{} shifted by -1 and +1 of {})".format(name, wrong[0], wrong[-1], wrong[1], checked))


def study_run(job):
    mix, seed, rounds = job
    levels = mix_levels(mix)
    words, excess, rms, sent = band_input(seed, levels, stimulus.FILTER_BANK_FILL + rounds * stimulus.SAMPLES_PER_HALF)
    outputs = run_model(words)
    result = {"mix": mix, "seed": seed, "rms": rms, "clipped": float(np.mean(excess > 0.5)), "wrong": [],
              "decisions": {}}

    # Hold each window's decisions of the subcarriers that are on against the sent symbols
    on = [subcarrier for subcarrier in range(stimulus.SUBCARRIERS) if levels[subcarrier] is not None]
    count = WINDOW_ROUNDS * SYMBOLS_PER_ROUND
    for start_round in range(LOCK_ROUNDS, rounds - WINDOW_ROUNDS + 1, WINDOW_ROUNDS):
        first = start_round * SYMBOLS_PER_ROUND
        for subcarrier in on:
            soft = soft_parts(outputs[subcarrier][first:first + count])
            if soft.shape[1] != count:
                raise RuntimeError("{} seed {}: subcarrier {} gives {} outputs".format(
                    mix, seed, subcarrier, len(outputs[subcarrier])))
            for polarization in range(2):
                window = sent[subcarrier][polarization][SENT_OFFSET + first:SENT_OFFSET + first + count]
                wrong = wrong_decisions(soft[2 * polarization:2 * polarization + 2], window)
                for index in wrong:
                    centre = int(OUTPUT_CENTRE + stimulus.SAMPLES_PER_SYMBOL * (first + index))
                    clip = float(excess[centre - SPAN_SAMPLES:centre + SPAN_SAMPLES + 1].max())
                    result["wrong"].append((subcarrier, levels[subcarrier], start_round, clip))
                key = (levels[subcarrier] == WEAK_LEVEL, start_round >= SETTLE_ROUNDS)
                result["decisions"][key] = result["decisions"].get(key, 0) + count

        # Check the alignment on the first window: outputs shifted by a symbol must fare far worse
        if start_round == LOCK_ROUNDS:
            check_alignment(outputs, sent, first, count, "{} seed {}".format(mix, seed), on)
    return result


def seed_list(text):
    seeds = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        seeds.extend(range(int(low), int(high or low) + 1))
    return seeds


def report(result):
    below = 20 * np.log10(FULL_SCALE / result["rms"])
    wrong = "; ".join("subcarrier {} ({:+.1f} dB) in rounds {}-{}, largest clip {:.1f} LSB".format(
        subcarrier, level, start_round, start_round + WINDOW_ROUNDS - 1, clip)
        for subcarrier, level, start_round, clip in result["wrong"])
    print("run {} seed {}: RMS {:.2f} dB below full scale, {:.4f}% of samples clipped, {} wrong of {}{}".format(
        result["mix"], result["seed"], below, 100 * result["clipped"], len(result["wrong"]),
        sum(result["decisions"].values()), ": " + wrong if wrong else ""), flush=True)
    return below


def main():
    parser = argparse.ArgumentParser(description="Count the wrong decisions of a loaded band over mixes of levels")
    parser.add_argument("mixes", nargs="+", help="weak8 to weak13, {}, or a family ({}) with the strong level in dB, "
                        "such as quarter-0.5".format(", ".join(FIXED), ", ".join(FAMILIES)))
    parser.add_argument("--seeds", default="1-4", help="seeds, such as 1-20,31")
    parser.add_argument("--rounds", type=int, default=1024)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    for mix in args.mixes:
        try:
            mix_levels(mix)
        except ValueError as error:
            parser.error(str(error))
    if args.rounds < SETTLE_ROUNDS + WINDOW_ROUNDS:
        parser.error("a run needs at least {} rounds".format(SETTLE_ROUNDS + WINDOW_ROUNDS))

    # Report each run as it ends, and sum by mix
    jobs = [(mix, seed, args.rounds) for mix in args.mixes for seed in seed_list(args.seeds)]
    totals = {}
    started = time.time()
    with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
        for result in pool.map(study_run, jobs):
            below = report(result)
            total = totals.setdefault(result["mix"], {"below": [], "decisions": {}, "wrong": {}})
            total["below"].append(below)
            for key, count in result["decisions"].items():
                total["decisions"][key] = total["decisions"].get(key, 0) + count
            for _, level, start_round, clip in result["wrong"]:
                key = (level == WEAK_LEVEL, start_round >= SETTLE_ROUNDS, clip >= CLIP_CAUSE)
                total["wrong"][key] = total["wrong"].get(key, 0) + 1

    # Print wrong decisions of the weak and the other subcarriers, before and after round 192, at a clip or not
    print("wrong decisions by mix, as 'at a clip + without a clip / decisions', rounds {}-{} and {} on".format(
        LOCK_ROUNDS, SETTLE_ROUNDS - 1, SETTLE_ROUNDS))
    print("{:14s} {:>9s} {:>4s}  {:>22s} {:>22s} {:>22s} {:>22s}".format(
        "mix", "RMS below", "runs", "-6 dB, settling", "-6 dB, settled", "others, settling", "others, settled"))
    for mix, total in totals.items():
        cells = []
        for weak in (True, False):
            for settled in (False, True):
                cells.append("{} + {} / {}".format(total["wrong"].get((weak, settled, True), 0),
                                                   total["wrong"].get((weak, settled, False), 0),
                                                   total["decisions"].get((weak, settled), 0)))
        print("{:14s} {:6.2f} dB {:4d}  {:>22s} {:>22s} {:>22s} {:>22s}".format(
            mix, float(np.mean(total["below"])), len(total["below"]), *cells))
    print("done: {} runs in {:.0f} s".format(len(jobs), time.time() - started))


if __name__ == "__main__":
    main()
