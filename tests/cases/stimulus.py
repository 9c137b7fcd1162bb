#!/usr/bin/env python3
# Sample stimulus for the testbenches

import argparse
import pathlib
import sys
import tomllib

import numpy as np

SAMPLE_RATE = 1350e6
SAMPLES_PER_SYMBOL = 20
CHANNEL_SPACING = 84.375e6
SUBCARRIERS = 16
BANDS = 4
MAP_ENTRIES = 64
MAP_WRITE_CYCLE = 190
REMOTE_MASK = 127
FILTER_SPAN_SYMBOLS = 12
QAM_LEVELS = np.array([-3.0, -1.0, 1.0, 3.0])

# Cycle after the release of rst_n in which the band takes its first sample, at the band's port and at the top's
# pins. The bands leave reset 3 cycles after the pin and take the pins' samples one cycle late.
BAND_ACCEPT_CYCLES = 24
TOP_ACCEPT_CYCLES = 3 + 24 - 1

# The filter bank writes nothing for its first 12 frames of 10 samples, a half is 16 frames, and a burst has 8
# symbols of one subcarrier. Frame n's output is centred on the taken sample 10 n + 9 - 63.5 (the centre of the
# 128-tap prototype), and symbol m of a burst on the burst's frame 2 m, so output symbol j of a subcarrier, counted
# from reset, is centred on the taken sample 65.5 + 20 j.
FILTER_BANK_FILL = 120
SAMPLES_PER_HALF = 160
SYMBOLS_PER_HALF = 8
FIRST_SYMBOL_CENTRE = 10 * 12 + 9 - 63.5

# Sent symbol k of a subcarrier is centred on the stream's sample 20 k - 120 - timing_samples, whatever the pulse
SYMBOL_LEAD_SAMPLES = FILTER_SPAN_SYMBOLS * SAMPLES_PER_SYMBOL // 2

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
VECTORS = ROOT / "tb" / "vectors"


def channel_frequency(subcarrier):
    if subcarrier < 8:
        return subcarrier * CHANNEL_SPACING
    return (subcarrier - SUBCARRIERS) * CHANNEL_SPACING


def raised_cosine(rolloff, span, samples_per_symbol):
    time = np.arange(-span * samples_per_symbol // 2, span * samples_per_symbol // 2 + 1) / samples_per_symbol
    taps = np.zeros(time.size)
    for index, t in enumerate(time):
        if rolloff > 0 and abs(abs(2.0 * rolloff * t) - 1.0) < 1e-9:
            taps[index] = np.pi / 4 * np.sinc(1.0 / (2.0 * rolloff))
        else:
            taps[index] = np.sinc(t) * np.cos(np.pi * rolloff * t) / (1.0 - (2.0 * rolloff * t) ** 2)
    return taps


def root_raised_cosine(rolloff, span, samples_per_symbol):
    time = np.arange(-span * samples_per_symbol // 2, span * samples_per_symbol // 2 + 1) / samples_per_symbol
    taps = np.zeros(time.size)
    for index, t in enumerate(time):
        if abs(t) < 1e-12:
            taps[index] = 1.0 + rolloff * (4.0 / np.pi - 1.0)
        elif rolloff > 0 and abs(abs(4.0 * rolloff * t) - 1.0) < 1e-9:
            edge = np.pi / (4 * rolloff)
            taps[index] = rolloff / np.sqrt(2.0) * ((1 + 2 / np.pi) * np.sin(edge) + (1 - 2 / np.pi) * np.cos(edge))
        else:
            numerator = np.sin(np.pi * t * (1 - rolloff)) + 4 * rolloff * t * np.cos(np.pi * t * (1 + rolloff))
            denominator = np.pi * t * (1 - (4 * rolloff * t) ** 2)
            taps[index] = numerator / denominator
    return taps / np.sqrt(np.sum(taps ** 2))


def qam16(rng, count):
    return rng.choice(QAM_LEVELS, count) + 1j * rng.choice(QAM_LEVELS, count)


def laser_phase(rng, length, offset_hz, linewidth_hz):
    time = np.arange(length) / SAMPLE_RATE
    phase = 2 * np.pi * offset_hz * time + rng.uniform(0, 2 * np.pi)
    if linewidth_hz > 0:
        step = np.sqrt(2 * np.pi * linewidth_hz / SAMPLE_RATE)
        phase += np.cumsum(rng.normal(0.0, step, length))
    return np.exp(1j * phase)


def pulse_shape(signal):
    """Pulse of every subcarrier, scaled to 1 at its centre for an input in 16QAM units."""
    span = signal.get("pulse_span_symbols", FILTER_SPAN_SYMBOLS)
    if signal.get("pulse", "root_raised_cosine") == "raised_cosine":
        taps = raised_cosine(signal["rolloff"], span, SAMPLES_PER_SYMBOL)
    elif signal.get("pulse", "root_raised_cosine") == "root_raised_cosine":
        taps = root_raised_cosine(signal["rolloff"], span, SAMPLES_PER_SYMBOL)
    else:
        raise ValueError("unknown pulse {}".format(signal["pulse"]))
    if "unit_lsb" in signal:
        taps = taps / taps[taps.size // 2]
    return taps


def subcarrier_signal(rng, length, subcarrier, offset_hz, signal, pulse):
    """The subcarrier's waveform and the symbols it carries, one row a polarization."""
    half = pulse.size // 2
    symbols = length // SAMPLES_PER_SYMBOL + 2 * half // SAMPLES_PER_SYMBOL + 2
    polarizations = []
    sent = []
    for _ in range(2):
        impulses = np.zeros(symbols * SAMPLES_PER_SYMBOL, dtype=complex)
        impulses[::SAMPLES_PER_SYMBOL] = qam16(rng, symbols)
        shaped = np.convolve(impulses, pulse)
        start = half + SYMBOL_LEAD_SAMPLES + signal["timing_samples"]
        polarizations.append(shaped[start:start + length])
        sent.append(impulses[::SAMPLES_PER_SYMBOL])
    carrier = np.exp(2j * np.pi * channel_frequency(subcarrier) * np.arange(length) / SAMPLE_RATE)
    laser = laser_phase(rng, length, offset_hz, signal["linewidth_khz"] * 1e3)
    return np.array(polarizations) * carrier * laser, np.array(sent)


def apply_channel(rng, waveform, signal):
    theta = signal["rotation_rad"]
    phi = signal["rotation_phase_rad"]
    jones = np.array([[np.cos(theta), -np.sin(theta) * np.exp(1j * phi)], [np.sin(theta) * np.exp(-1j * phi), np.cos(theta)]])
    mixed = jones @ waveform

    # Add the echo and the polarization skew
    delay = signal["echo_delay_samples"]
    echo = complex(*signal["echo"])
    output = mixed.copy()
    output[:, delay:] += echo * mixed[:, :-delay]
    skew = signal["skew_samples"]
    if skew > 0:
        output[1, skew:] = output[1, :-skew].copy()
    return output


def quantize(rng, waveform, signal):
    if signal.get("clean", False):
        noisy = waveform
    else:
        power = np.mean(np.abs(waveform) ** 2) / 2
        noise_power = power * 10 ** (-signal["snr_db"] / 10)
        noise = rng.normal(0, np.sqrt(noise_power), waveform.shape) + 1j * rng.normal(0, np.sqrt(noise_power), waveform.shape)
        noisy = waveform + noise

    # One 16QAM unit is unit_lsb at 0 dB where the run says so, else the RMS sits backoff_db below full scale
    if "unit_lsb" in signal:
        scale = signal["unit_lsb"]
    else:
        rms = np.sqrt(np.mean(np.abs(noisy) ** 2) / 2)
        scale = 127.0 * 10 ** (-signal["backoff_db"] / 20) / rms
    real = np.clip(np.round(noisy.real * scale), -128, 127).astype(np.int64)
    imag = np.clip(np.round(noisy.imag * scale), -128, 127).astype(np.int64)
    clipped = np.mean((np.abs(real) >= 127) | (np.abs(imag) >= 127))
    return real, imag, clipped


def tone_samples(length, tones):
    time = np.arange(length) / SAMPLE_RATE
    total = np.zeros(length, dtype=complex)
    for subcarrier, amplitude, offset_khz in tones:
        total += amplitude * np.exp(2j * np.pi * (channel_frequency(subcarrier) + offset_khz * 1e3) * time)
    real = np.clip(np.round(total.real), -128, 127).astype(np.int64)
    imag = np.clip(np.round(total.imag), -128, 127).astype(np.int64)
    clipped = np.mean((np.abs(real) >= 127) | (np.abs(imag) >= 127))
    return np.array([real, real]), np.array([imag, imag]), clipped


def band_samples(rng, length, offsets_hz, signal, levels_db):
    sent = []
    if "tones" in signal:
        real, imag, clipped = tone_samples(length, signal["tones"])
    else:
        pulse = pulse_shape(signal)
        total = np.zeros((2, length), dtype=complex)
        for subcarrier in range(SUBCARRIERS):
            waveform, symbols = subcarrier_signal(rng, length, subcarrier, offsets_hz[subcarrier], signal, pulse)
            if levels_db[subcarrier] != 0:
                waveform = waveform * 10 ** (levels_db[subcarrier] / 20)
            total += waveform
            sent.append(symbols)
        if not signal.get("clean", False):
            total = apply_channel(rng, total, signal)
        real, imag, clipped = quantize(rng, total, signal)

    # Pack X I, X Q, Y I, Y Q into one word a sample
    words = (real[0] & 0xff) << 24
    words |= (imag[0] & 0xff) << 16
    words |= (real[1] & 0xff) << 8
    words |= imag[1] & 0xff
    return words, clipped, sent


def level_track(cycles, intervals, inside, outside):
    track = np.full(cycles, outside, dtype=np.int64)
    for start, length in intervals:
        track[start:start + length] = inside
    return track


def traffic_valid(run):
    cycles = run["cycles"]
    valid = level_track(cycles, run.get("traffic", []), 1, 0)
    for start, length in run.get("gaps", []):
        valid[start:start + length] = 0

    # Draw idle runs of random length with their own generator, so the samples stay the same
    if "random_gaps" in run:
        probability, longest = run["random_gaps"]
        rng = np.random.default_rng(run["seed"] + 1000)
        cycle = 0
        while cycle < cycles:
            if valid[cycle] and rng.random() < probability:
                length = int(rng.integers(1, longest + 1))
                valid[cycle:cycle + length] = 0
                cycle += length
            cycle += 1
    return valid


def merged_signal(defaults, run):
    signal = dict(defaults)
    signal.update(run.get("signal", {}))
    return signal


def subcarrier_offsets(signal, remotes):
    return [signal["offsets_khz"][remote] * 1e3 for remote in remotes]


def band_levels(signal, band=0):
    """Subcarrier levels of one band in dB against the nominal level, from one list for every band or one a band."""
    levels = signal.get("levels_db", [0.0] * SUBCARRIERS)
    if levels and isinstance(levels[0], list):
        levels = levels[band]
    if len(levels) != SUBCARRIERS:
        raise ValueError("levels_db needs 16 levels a band")
    return levels


def sample_stream(rng, valid, offsets_hz, signal, levels_db):
    count = int(valid.sum())
    words, clipped, sent = band_samples(rng, max(count, 1), offsets_hz, signal, levels_db)
    data = np.zeros(valid.size, dtype=np.int64)
    data[valid == 1] = words[:count]
    return data, clipped, sent


def checked_window(run, valid, reset, accept_cycles, timing_samples):
    """The first output symbol of each subcarrier whose decision a run checks, the number checked, and the sent
    symbol that output symbol 0 carries.

    Output symbol j is centred on the stream's sample n0 + 65.5 + 20 j when n0 samples were offered before the band
    took its first one, and the sent symbol centred nearest to it is taken. The checked outputs are those of the
    last decision_rounds completed halves."""
    release = int(np.flatnonzero(reset == 0)[-1]) + 1
    if reset[:release].any():
        raise ValueError("{}: a run that checks decisions has one reset, at its start".format(run["name"]))
    if "tones" in run.get("signal", {}):
        raise ValueError("{}: a run that checks decisions sends 16QAM".format(run["name"]))
    taken_from = release + accept_cycles
    before = int(valid[:taken_from].sum())
    halves = (int(valid[taken_from:].sum()) - FILTER_BANK_FILL) // SAMPLES_PER_HALF
    rounds = run["decision_rounds"]
    if halves < rounds:
        raise ValueError("{}: {} rounds to check, {} completed".format(run["name"], rounds, halves))
    centre = before + FIRST_SYMBOL_CENTRE + SYMBOL_LEAD_SAMPLES + timing_samples
    offset = round(centre / SAMPLES_PER_SYMBOL)
    return SYMBOLS_PER_HALF * (halves - rounds), SYMBOLS_PER_HALF * rounds, offset


def symbol_part(value):
    """A 16QAM part at the lane's ideal soft level, 16 for a unit."""
    return int(round(16 * value)) & 0xff


def sent_words(sent, first, count, offset):
    """Sent symbol of each checked output, packed as sym_data, subcarrier by subcarrier."""
    words = []
    for symbols in sent:
        for symbol in range(offset + first, offset + first + count):
            x_pol, y_pol = symbols[0][symbol], symbols[1][symbol]
            words.append(symbol_part(x_pol.real) << 24 | symbol_part(x_pol.imag) << 16
                         | symbol_part(y_pol.real) << 8 | symbol_part(y_pol.imag))
    return words


def idle_noise(run, valid, width, stream=0):
    """Random values for the cycles in which valid is 0, from a generator of their own."""
    rng = np.random.default_rng(run["seed"] + 2000 + 64 * stream + width)
    noise = rng.integers(0, 1 << width, valid.size, dtype=np.int64)
    return np.where(valid == 1, 0, noise)


def write_hex(path, fields, digits):
    lines = [format(value, "0{}x".format(digits)) for value in fields]
    path.write_text("\n".join(lines) + "\n")


def band_run(defaults, run):
    rng = np.random.default_rng(run["seed"])
    signal = merged_signal(defaults, run)
    cycles = run["cycles"]
    valid = traffic_valid(run)
    offsets_hz = subcarrier_offsets(signal, signal["remotes"])
    data, clipped, sent = sample_stream(rng, valid, offsets_hz, signal, band_levels(signal))
    data |= idle_noise(run, valid, 32)
    reset = level_track(cycles, run.get("reset", []), 0, 1)
    if "decision_rounds" in run:
        first, count, offset = checked_window(run, valid, reset, BAND_ACCEPT_CYCLES, signal["timing_samples"])
        words = sent_words(sent, first, count, offset)
        write_hex(VECTORS / "band_{}_sent.hex".format(run["name"]), words, 8)
        print("stimulus band {}: outputs {} to {} of each subcarrier carry sent symbols {} to {}".format(
            run["name"], first, first + count - 1, offset + first, offset + first + count - 1))

    # Place the strobes of the increment table and the configuration
    frq_valid = np.zeros(cycles, dtype=np.int64)
    frq_mask = np.zeros(cycles, dtype=np.int64)
    frq_increment = np.zeros(cycles, dtype=np.int64)
    for cycle, mask, increment in run.get("frq", []):
        frq_valid[cycle] = 1
        frq_mask[cycle] = mask
        frq_increment[cycle] = increment & 0xffffff
    cfg_valid = np.zeros(cycles, dtype=np.int64)
    cfg_fields = np.zeros((3, cycles), dtype=np.int64)
    for cycle, lms_step, gain_p, gain_i in run.get("cfg", []):
        cfg_valid[cycle] = 1
        cfg_fields[:, cycle] = [lms_step, gain_p, gain_i]

    # Drive every field that no strobe qualifies with random values, which the band must ignore
    frq_mask |= idle_noise(run, frq_valid, 16)
    frq_increment |= idle_noise(run, frq_valid, 24)
    cfg_fields |= idle_noise(run, cfg_valid, 12).reshape(1, cycles) >> np.array([[0], [4], [8]]) & 15

    words = []
    for cycle in range(cycles):
        word = int(reset[cycle])
        word |= int(valid[cycle]) << 1
        word |= int(data[cycle]) << 2
        word |= int(frq_valid[cycle]) << 34
        word |= int(frq_mask[cycle]) << 35
        word |= int(frq_increment[cycle]) << 51
        word |= int(cfg_valid[cycle]) << 75
        word |= int(cfg_fields[0, cycle]) << 76
        word |= int(cfg_fields[1, cycle]) << 80
        word |= int(cfg_fields[2, cycle]) << 84
        words.append(word)
    write_hex(VECTORS / "band_{}_input.hex".format(run["name"]), words, 22)
    return clipped


def map_reset():
    return list(range(MAP_ENTRIES))


def apb_transfers(run):
    transfers = []
    if "map" in run:
        remote = int(run["map"].split(":")[1])
        for entry in range(MAP_ENTRIES):
            transfers.append([MAP_WRITE_CYCLE, "write", "map", entry, remote, "okay", "none"])

    for first, last, remote in run.get("map_fill", []):
        for entry in range(first, last + 1):
            transfers.append([MAP_WRITE_CYCLE, "write", "map", entry, remote, "okay", "none"])

    # Read every map entry, write its complement and read it again, so that every bit is seen at 0 and at 1
    if "map_sweep" in run:
        first, second = run["map_sweep"]
        for entry in range(MAP_ENTRIES):
            transfers.append([first, "read", "map", entry, 0, "okay", "model"])
        for entry in range(MAP_ENTRIES):
            transfers.append([first, "write", "map", entry, entry ^ REMOTE_MASK, "okay", "none"])
        for entry in range(MAP_ENTRIES):
            transfers.append([second, "read", "map", entry, 0, "okay", "model"])
    transfers.extend(list(transfer) for transfer in run.get("apb", []))
    return transfers


def remote_map(run):
    entries = map_reset()
    first_sample = min(start for start, _ in run["traffic"])
    for cycle, kind, register, index, data, _, _ in apb_transfers(run):
        if kind == "write" and register == "map" and cycle < first_sample:
            entries[index] = data & REMOTE_MASK
    return entries


def top_run(defaults, run):
    rng = np.random.default_rng(run["seed"])
    signal = merged_signal(defaults, run)
    cycles = run["cycles"]
    valid = traffic_valid(run)
    reset = level_track(cycles, run.get("reset", []), 0, 1)
    preset = level_track(cycles, run.get("presetn", []), 0, 1)
    entries = remote_map(run)
    clipped = []
    valids = []
    streams = []
    sent = []
    for band, delay in enumerate(run.get("band_delays", [0] * BANDS)):
        remotes = entries[SUBCARRIERS * band:SUBCARRIERS * (band + 1)]
        offsets_hz = [signal["offsets_khz"].get(str(remote), 0.0) * 1e3 for remote in remotes]
        band_valid = np.concatenate([np.zeros(delay, dtype=valid.dtype), valid[:cycles - delay]])
        data, band_clipped, band_sent = sample_stream(rng, band_valid, offsets_hz, signal, band_levels(signal, band))
        valids.append(band_valid)
        streams.append(data | idle_noise(run, band_valid, 32, band))
        clipped.append(band_clipped)
        sent.append(band_sent)

    # The sent symbols of the checked outputs, band by band
    if "decision_rounds" in run:
        words = []
        for band in range(BANDS):
            first, count, offset = checked_window(run, valids[band], reset, TOP_ACCEPT_CYCLES, signal["timing_samples"])
            words.extend(sent_words(sent[band], first, count, offset))
            print("stimulus top {} band {}: outputs {} to {} of each subcarrier carry sent symbols {} to {}".format(
                run["name"], band, first, first + count - 1, offset + first, offset + first + count - 1))
        write_hex(VECTORS / "top_{}_sent.hex".format(run["name"]), words, 8)

    words = []
    for cycle in range(cycles):
        word = int(reset[cycle])
        for band in range(BANDS):
            word |= int(valids[band][cycle]) << (1 + 33 * band)
            word |= int(streams[band][cycle]) << (2 + 33 * band)
        word |= int(preset[cycle]) << 133
        words.append(word)
    write_hex(VECTORS / "top_{}_input.hex".format(run["name"]), words, 34)
    return max(clipped)


def main():
    parser = argparse.ArgumentParser(description="Write the sample stimulus of the testbench runs")
    parser.add_argument("benches", nargs="*", default=["band", "top"])
    arguments = parser.parse_args()
    VECTORS.mkdir(parents=True, exist_ok=True)
    writers = {"band": band_run, "top": top_run}
    for bench in arguments.benches:
        cases = tomllib.loads((CASES / "{}.toml".format(bench)).read_text())
        for run in cases["run"]:
            clipped = writers[bench](cases["signal"], run)
            print("stimulus {} {}: {} cycles, {:.4f}% of samples clipped".format(bench, run["name"], run["cycles"], 100 * clipped))
    return 0


if __name__ == "__main__":
    sys.exit(main())
