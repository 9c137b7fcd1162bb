#!/usr/bin/env python3
# Expected vectors from the reference model

import argparse
import concurrent.futures
import math
import pathlib
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
VECTORS = ROOT / "tb" / "vectors"

UNCHECKED = 0xFFFFFFFF
ROUND_CYCLES = 160
SYMBOLS_PER_HALF = 128
REPORTS_PER_HALF = 16
SAMPLES_PER_HALF = 160
SUBCARRIERS = 16
SYMBOLS_PER_BURST = 8

# Band outputs, data included, are defined from the second cycle after rst_n is first low at the port
RESET_TO_DEFINED = 2

# The band takes samples from the 24th cycle after rst_n rises, and the filter bank writes nothing for the
# first 120 samples it takes
RESET_TO_ACCEPT = 24
FILTER_BANK_FILL = 120

# Idle input cycles at the end of a run that let the last round drain
DRAIN_CYCLES = 600

CHECK_VALID = 74
CHECK_SYMBOL = 75
CHECK_REPORT = 76

# Meta entries of the decision check, the first checked output symbol and the count
BAND_META_DECISION_FIRST = 5
TOP_META_DECISION_FIRST = 7

# Output shifts that the alignment must beat
ALIGNMENT_SHIFTS = (-2, -1, 1, 2)

BANDS = 4

# Top symbol valids are defined from the third cycle after rst_n is first low at the pin, and the data, which
# passes two spine stages from the band, from the seventh; the bands leave reset 3 cycles after the top
TOP_RESET_TO_DEFINED = 3
TOP_DATA_DEFINED = 7
TOP_RESET_TO_BAND = 3
TOP_CHECK_VALID = 148
TOP_CHECK_SYMBOL = 149

# An APB transfer lands in the clk domain no sooner than this many cycles after it may start, and ends within
# TRANSFER_CYCLES of its start, which waits for the transfer before it. The model takes a write at the latest
# end, so a read that depends on a write must be placed after that.
LANDING_CYCLES = 20
SHORTEST_TRANSFER_CYCLES = 40
TRANSFER_CYCLES = 110
SAMPLE_STEP = 10

ACCESS_KINDS = {"write": 1, "read": 2}
ACCESS_OUTCOMES = {"okay": 0, "slverr": 1, "either": 2, "abort": 3}
COMPARE_NONE = 0
COMPARE_MASKED = 1
COMPARE_NEAR = 2
COMPARE_TIMED = 3

# The top bench's clocks, from which a timed write's access phase is placed on a clk edge. clk rises half a period
# into each cycle, and pclk's phase keeps its edges clear of clk's. The meta file carries both, and the bench
# refuses vectors made for other clocks.
BENCH_PERIOD_NS = 0.7407
PCLK_HALF_PS = 5000
META_CLK_PERIOD = 5
META_PCLK_PHASE = 6

# From the cycle in which a CONFIG write takes its slot, cfg_valid stands at the bands one cycle later, and the
# bands' configuration registers hold the fields two cycles after that
CONFIG_TO_BAND_REGISTER = 3

# Register addresses and the address step of indexed registers
REGISTERS = {
    "id": (0x000, 0),
    "status": (0x004, 0),
    "config": (0x008, 0),
    "loop": (0x00C, 0),
    "map": (0x100, 4),
    "increment": (0x400, 8),
    "integrator": (0x404, 8),
    "power_sum": (0x800, 8),
    "power_count": (0x804, 8),
    "address": (0x000, 1),
}

SYMBOL_RATE = 67.5e6
LOOP_LATENCY_LIMIT = 12
INCREMENT_UNITS = 1 << 24


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def write_hex(path, values, digits):
    path.write_text("".join(format(value, "0{}x".format(digits)) + "\n" for value in values))


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def band_inputs(word):
    return {
        "rst_n": field(word, 0, 1),
        "smp_valid": field(word, 1, 1),
        "smp_data": field(word, 2, 32),
        "frq_valid": field(word, 34, 1),
        "frq_mask": field(word, 35, 16),
        "frq_increment": field(word, 51, 24),
        "cfg_valid": field(word, 75, 1),
        "cfg_lms_step": field(word, 76, 4),
        "cfg_cpr_gain_p": field(word, 80, 4),
        "cfg_cpr_gain_i": field(word, 84, 4),
        "scan_en": 0,
        "scan_in": 0,
    }


def band_expect_word(outputs, check_valid, check_symbol, check_report):
    word = outputs["sym_valid"]
    word |= outputs["sym_data"] << 1
    word |= outputs["sym_index"] << 33
    word |= outputs["rpt_valid"] << 37
    word |= outputs["rpt_index"] << 38
    word |= outputs["rpt_frequency"] << 42
    word |= outputs["rpt_power"] << 58
    word |= check_valid << CHECK_VALID
    word |= check_symbol << CHECK_SYMBOL
    word |= check_report << CHECK_REPORT
    return word


def signed8(value):
    return value - 256 if value >= 128 else value


def symbol_quality(symbols):
    """Worst and mean EVM in percent over the subcarriers, from the later half of each subcarrier's symbols."""
    by_subcarrier = {}
    for index, data in symbols:
        by_subcarrier.setdefault(index, []).append(data)
    figures = []
    for stream in by_subcarrier.values():
        error_power = 0.0
        reference_power = 0.0
        for data in stream[len(stream) // 2:]:
            for shift in (24, 16, 8, 0):
                value = signed8((data >> shift) & 0xFF)
                ideal = min((-48, -16, 16, 48), key=lambda level: abs(level - value))
                error_power += (value - ideal) ** 2
                reference_power += ideal ** 2
        if reference_power > 0:
            figures.append(100.0 * (error_power / reference_power) ** 0.5)
    if not figures:
        return 0.0, 0.0
    return max(figures), sum(figures) / len(figures)


def decision_part(value, total, parts):
    """The 16QAM level (-3, -1, 1, 3) that a soft part falls to, with the mean magnitude total / parts as the outer
    threshold."""
    level = 3 if abs(value) * parts >= total else 1
    return -level if value < 0 else level


def quarter_turns(point):
    """The sent point turned by 0, 1, 2 and 3 quarter turns."""
    real, imag = point
    return [(real, imag), (-imag, real), (-real, -imag), (imag, -real)]


def polarization_parts(word, polarization):
    """The signed I and Q bytes of one polarization of a symbol word (X I, X Q, Y I, Y Q from bit 31 down)."""
    high = 24 - 16 * polarization
    return signed8(word >> high & 0xFF), signed8(word >> (high - 8) & 0xFF)


def wrong_decisions(outputs, sent, first, count, shift=0):
    """Wrong decisions of each stream and polarization over the checked window, after the best quarter turn.

    outputs holds the soft symbol words of each stream (a subcarrier of a band) in output order, and sent the sent
    symbol words of every stream's window, one stream after another. Output first + j + shift is held against sent
    symbol j. Returns {(stream, polarization): (wrong, checked)}."""
    result = {}
    for stream, words in enumerate(outputs):
        rows = [j for j in range(count) if 0 <= first + j + shift < len(words)]
        for polarization in range(2):
            soft = [polarization_parts(words[first + j + shift], polarization) for j in rows]
            sent_parts = [polarization_parts(sent[stream * count + j], polarization) for j in rows]
            ideal = [tuple(part // 16 for part in point) for point in sent_parts]
            total = sum(abs(real) + abs(imag) for real, imag in soft)
            decided = [tuple(decision_part(part, total, 2 * len(soft)) for part in point) for point in soft]
            wrong = min(sum(1 for point, want in zip(decided, ideal) if point != quarter_turns(want)[turn])
                        for turn in range(4))
            result[(stream, polarization)] = (wrong, len(rows))
    return result


def decision_note(outputs, sent, first, count, streams):
    """The model's wrong decisions, with the alignment held against outputs shifted by a few symbols."""
    if len(sent) != streams * count:
        raise ValueError("the sent symbols hold {} words, not {} streams of {}".format(len(sent), streams, count))
    if any(len(words) < first + count for words in outputs) or len(outputs) != streams:
        raise ValueError("the model gives fewer symbols than the checked window ends at ({})".format(first + count))
    errors = {}
    for shift in (0,) + ALIGNMENT_SHIFTS:
        counts = wrong_decisions(outputs, sent, first, count, shift)
        errors[shift] = (sum(wrong for wrong, _ in counts.values()), sum(checked for _, checked in counts.values()))
    wrong, checked = errors[0]
    for shift in ALIGNMENT_SHIFTS:
        if errors[shift][0] * checked <= wrong * errors[shift][1]:
            raise ValueError("the sent symbols fit the outputs shifted by {} as well as unshifted".format(shift))
    shifted = ", ".join("{} at {:+d}".format(errors[shift][0], shift) for shift in ALIGNMENT_SHIFTS)
    return "model {} wrong decisions of {} in outputs {} to {} of each subcarrier ({} with the outputs shifted)".format(
        wrong, checked, first, first + count - 1, shifted)


def first_defined_cycle(resets):
    for cycle, level in enumerate(resets):
        if level == 0:
            return cycle + RESET_TO_DEFINED
    raise ValueError("the run never applies rst_n")


def counted_halves(inputs):
    resets = [word["rst_n"] for word in inputs]
    release = max(cycle for cycle, level in enumerate(resets) if level == 0) + 1
    accepted = sum(word["smp_valid"] for word in inputs[release + RESET_TO_ACCEPT:])
    return max(0, accepted - FILTER_BANK_FILL) // SAMPLES_PER_HALF


def drained(inputs):
    tail = inputs[-DRAIN_CYCLES:]
    return all(word["smp_valid"] == 0 for word in tail)


def single_reset(inputs):
    edges = sum(1 for before, after in zip(inputs, inputs[1:]) if before["rst_n"] == 1 and after["rst_n"] == 0)
    return inputs[0]["rst_n"] == 0 and edges == 0


def figure_window(symbol_cycles, traffic_end):
    start = symbol_cycles[0] + 2 * ROUND_CYCLES
    rounds = (traffic_end - start) // ROUND_CYCLES
    if rounds < 4:
        raise ValueError("the workload run is too short for a steady-state window")
    return start, rounds * ROUND_CYCLES


def band_run(run):
    from scrx_model.band import ScrxBand

    name = run["name"]
    inputs = [band_inputs(word) for word in read_hex(VECTORS / "band_{}_input.hex".format(name))]
    check_from = first_defined_cycle([word["rst_n"] for word in inputs])
    # Run the model and mark the cycles whose outputs are defined
    model = ScrxBand()
    words = []
    symbol_cycles = []
    symbol_data = []
    symbols = 0
    reports = 0
    for cycle, word in enumerate(inputs):
        outputs = model.outputs()
        defined = int(cycle >= check_from)
        words.append(band_expect_word(outputs, defined, defined, defined))
        if defined and outputs["sym_valid"]:
            symbols += 1
            symbol_cycles.append(cycle)
            symbol_data.append((outputs["sym_index"], outputs["sym_data"]))
        if defined and outputs["rpt_valid"]:
            reports += 1
        model.step(word)
    write_hex(VECTORS / "band_{}_expect.hex".format(name), words, 20)

    # Count by rule where every completed half has drained
    meta = [len(inputs), UNCHECKED, UNCHECKED, 0, 0]
    notes = []
    if single_reset(inputs) and drained(inputs):
        halves = counted_halves(inputs)
        meta[1] = SYMBOLS_PER_HALF * halves
        meta[2] = REPORTS_PER_HALF * halves
        if (symbols, reports) != (meta[1], meta[2]):
            notes.append("model gives {} symbols and {} reports, the rule {} and {}".format(symbols, reports, meta[1], meta[2]))
    if name == "workload":
        traffic_end = max(cycle for cycle, word in enumerate(inputs) if word["smp_valid"])
        meta[3], meta[4] = figure_window(symbol_cycles, traffic_end)

    # Hold the sent symbols of the checked window against the model's decisions
    if "decision_rounds" in run:
        count = SYMBOLS_PER_BURST * run["decision_rounds"]
        first = SYMBOLS_PER_BURST * counted_halves(inputs) - count
        meta += [0] * (BAND_META_DECISION_FIRST - len(meta)) + [first, count]
        outputs = [[data for index, data in symbol_data if index == subcarrier] for subcarrier in range(SUBCARRIERS)]
        sent = read_hex(VECTORS / "band_{}_sent.hex".format(name))
        notes.append(decision_note(outputs, sent, first, count, SUBCARRIERS))
    write_hex(VECTORS / "band_{}_meta.hex".format(name), meta, 8)
    worst, mean = symbol_quality(symbol_data)
    return "vectors band {}: {} cycles, {} symbols, {} reports, EVM {:.1f}% mean, {:.1f}% worst{}".format(
        name, len(inputs), symbols, reports, mean, worst, "".join("; " + note for note in notes))


def top_inputs(word):
    inputs = {"rst_n": field(word, 0, 1), "scan_en": 0, "scan_in": 0}
    for band in range(BANDS):
        inputs["smp{}_valid".format(band)] = field(word, 1 + 33 * band, 1)
        inputs["smp{}_data".format(band)] = field(word, 2 + 33 * band, 32)
    return inputs


def top_expect_word(outputs, check_valid, check_symbols):
    word = 0
    for band in range(BANDS):
        word |= outputs["sym{}_valid".format(band)] << (37 * band)
        word |= outputs["sym{}_data".format(band)] << (37 * band + 1)
        word |= outputs["sym{}_index".format(band)] << (37 * band + 33)
        word |= check_symbols[band] << (TOP_CHECK_SYMBOL + band)
    return word | check_valid << TOP_CHECK_VALID


def register_address(register, index):
    base, step = REGISTERS[register]
    return base + step * index


def access_word(cycle, kind, address, data, outcome, compare, expected, mask):
    word = cycle
    word |= ACCESS_KINDS[kind] << 20
    word |= address << 24
    word |= (data & 0xFFFFFFFF) << 36
    word |= ACCESS_OUTCOMES[outcome] << 68
    word |= compare << 70
    word |= (expected & 0xFFFFFFFF) << 72
    word |= (mask & 0xFFFFFFFF) << 104
    return word


def bench_clocks(period_ns):
    """The clk period and the pclk phase in ps, as the top bench derives them from +period_ns."""
    high = math.floor(period_ns * 500.0 + 0.5)
    period = 2 * high
    step = math.gcd(period, PCLK_HALF_PS)
    best, best_distance = 0, 0
    for phase in range(step):
        rise = (phase + step - high % step) % step
        distance = min(rise, step - rise, phase, step - phase)
        if distance > best_distance:
            best, best_distance = phase, distance
    return period, best


def synchronizer_cycle(start, period, phase):
    """The cycle whose closing clk edge first follows the access phase of a transfer that starts in cycle start.

    The bench raises psel at the first falling pclk edge after the cycle begins, and the access phase starts at the
    rising pclk edge after that."""
    wake = start * period
    setup = phase + 2 * PCLK_HALF_PS * max(1, (wake - phase) // (2 * PCLK_HALF_PS) + 1)
    access = setup + PCLK_HALF_PS
    return (access - period // 2) // period + 1


def burst_starts(band):
    return [int(schedule.stage_valid[-1] and schedule.stage_first[-1]) for schedule in band.schedules]


def config_note(number, landing, starts, tags):
    """Where a CONFIG write meets each lane's bursts: landing is the first cycle in which the band's
    configuration register holds the new fields."""
    parts = []
    for lane, cycles in enumerate(starts):
        before = [cycle for cycle in cycles if cycle <= landing]
        after = [cycle for cycle in cycles if cycle > landing]
        if not after:
            continue
        text = "lane {} takes it from the burst at {} (tag {})".format(lane, after[0], tags[lane][after[0]])
        if before and landing - before[-1] < 20:
            text += ", after the one at {}".format(before[-1])
        parts.append(text)
    return "config write {} in the bands' register from cycle {}: {}".format(number, landing, "; ".join(parts))


def top_run(run):
    from scrx_model.top import ScrxTop
    import stimulus

    name = run["name"]
    raw = read_hex(VECTORS / "top_{}_input.hex".format(name))
    inputs = [top_inputs(word) for word in raw]
    transfers = sorted(stimulus.apb_transfers(run), key=lambda transfer: transfer[0])
    resets = [word["rst_n"] for word in inputs]
    first_low = first_defined_cycle(resets) - RESET_TO_DEFINED
    check_from = first_low + TOP_RESET_TO_DEFINED
    data_from = first_low + TOP_DATA_DEFINED
    traffic_start = min(cycle for cycle, word in enumerate(inputs) if word["smp0_valid"])
    traffic_end = max(cycle for cycle, word in enumerate(inputs) if word["smp0_valid"])

    # Apply the writes that the model takes and sample the registers that reads check. A timed CONFIG write starts
    # in its own cycle, after the transfer before it has surely ended, and the model takes it where the RTL lands it.
    period, phase = bench_clocks(BENCH_PERIOD_NS)
    writes = {}
    requests = {}
    samples = {}
    earliest_end = 0
    latest_end = 0
    for index, (cycle, kind, register, entry, data, outcome, check) in enumerate(transfers):
        address = register_address(register, entry)
        if check == "timed":
            if kind != "write" or register != "config" or outcome != "okay":
                raise ValueError("{}: transfer {} is timed, which only a CONFIG write can be".format(name, index))
            if latest_end >= cycle:
                raise ValueError("{}: timed write {} may start after its cycle {}".format(name, index, cycle))
        earliest_start = max(cycle, earliest_end)
        earliest_end = earliest_start + SHORTEST_TRANSFER_CYCLES
        latest_end = max(cycle, latest_end) + TRANSFER_CYCLES
        if check == "timed":
            requests.setdefault(synchronizer_cycle(cycle, period, phase), []).append((address, data))
        elif kind == "write" and outcome == "okay":
            before = latest_end <= traffic_start + SAMPLES_PER_HALF // 2
            after = earliest_start >= traffic_end + DRAIN_CYCLES
            if not before and not after:
                raise ValueError("{}: write {} may land while reports are in flight".format(name, index))
            writes.setdefault(latest_end - 1, []).append((address, data))
        if kind == "read" and check == "model":
            if latest_end >= len(inputs):
                raise ValueError("{}: read {} may end after the run".format(name, index))
            for landing in range(earliest_start + LANDING_CYCLES, latest_end + 1, SAMPLE_STEP):
                samples.setdefault(landing, []).append((index, address))

    # Run the model, sampling the registers and taking the writes on the way
    model = ScrxTop()
    words = []
    seen = {}
    symbol_cycles = []
    symbols = [0] * BANDS
    symbol_data = [[] for _ in range(BANDS)]
    lanes = len(model.bands[0].schedules)
    starts = [[] for _ in range(lanes)]
    tags = [{} for _ in range(lanes)]
    counts = [0] * lanes
    landings = []
    for cycle, word in enumerate(inputs):
        outputs = model.outputs()
        if not model.bands[0].band_rst_n:
            counts = [0] * lanes
        for lane, start in enumerate(burst_starts(model.bands[0])):
            if start and model.bands[0].band_rst_n:
                tags[lane][cycle] = counts[lane] % 2
                counts[lane] += 1
                starts[lane].append(cycle)
        defined = int(cycle >= check_from)
        valids = [defined & outputs["sym{}_valid".format(band)] for band in range(BANDS)]
        words.append(top_expect_word(outputs, defined, [int(cycle >= data_from)] * BANDS))
        for band in range(BANDS):
            symbols[band] += valids[band]
            if valids[band] and cycle >= data_from:
                symbol_data[band].append((outputs["sym{}_index".format(band)], outputs["sym{}_data".format(band)]))
        if valids[0]:
            symbol_cycles.append(cycle)
        for index, address in samples.get(cycle, []):
            seen.setdefault(index, []).append(model.read(address))
        for address, data in writes.get(cycle, []):
            if model.write(address, data):
                raise ValueError("{}: the model refuses the write to {:03x} at cycle {}".format(name, address, cycle))
        for address, data in requests.get(cycle, []):
            model.request(address, data)
        waiting = len(model.requests)
        model.step(word)
        if len(model.requests) < waiting:
            landings.append(cycle + CONFIG_TO_BAND_REGISTER)
    write_hex(VECTORS / "top_{}_expect.hex".format(name), words, 39)

    # Describe each transfer with its outcome by rule
    run_signal = dict(tomllib.loads((CASES / "top.toml").read_text())["signal"])
    run_signal.update(run.get("signal", {}))
    notes = []
    accesses = []
    for index, (cycle, kind, register, entry, data, outcome, check) in enumerate(transfers):
        compare, expected, mask = COMPARE_NONE, 0, 0
        if check == "model":
            values = seen[index]
            if len(set(values)) != 1:
                raise ValueError("{}: read {} sees {} while it is in flight".format(name, index, values))
            if values[0][1] != (outcome == "slverr"):
                raise ValueError("{}: read {} gives pslverr {} in the model".format(name, index, values[0][1]))
            compare, expected, mask = COMPARE_MASKED, values[0][0], 0xFFFFFFFF
        elif check.startswith("offset:"):
            remote = entry
            offset_hz = float(run_signal["offsets_khz"].get(str(remote), 0.0)) * 1e3
            expected = round(offset_hz / SYMBOL_RATE * INCREMENT_UNITS)
            compare, mask = COMPARE_NEAR, round(abs(expected) * float(check.split(":")[1].rstrip("%")) / 100)
            notes.append("remote {} ends at {} against {} from its offset".format(remote, model.increment(remote), expected))
        elif check == "timed":
            compare = COMPARE_TIMED
        address = register_address(register, entry)
        written = data if kind == "write" else 0
        accesses.append(access_word(cycle, kind, address, written, outcome, compare, expected, mask))
    if accesses:
        write_hex(VECTORS / "top_{}_apb.hex".format(name), accesses, 34)

    # Note where each timed write meets the bursts
    timed = sum(len(pending) for pending in requests.values())
    if len(landings) != timed:
        raise ValueError("{}: {} of {} timed writes land within the run".format(name, len(landings), timed))
    for number, landing in enumerate(landings):
        notes.append(config_note(number, landing, starts, tags))

    # Note the report-to-table latencies of the model
    meta = [len(inputs), len(accesses), UNCHECKED, 0, 0]
    if timed:
        meta += [0] * (META_PCLK_PHASE - len(meta) + 1)
        meta[META_CLK_PERIOD], meta[META_PCLK_PHASE] = period, phase
    if model.loop_latencies:
        latencies = model.loop_latencies
        notes.append("loop latency {} to {} cycles over {} updates".format(min(latencies), max(latencies), len(latencies)))
        if max(model.loop_latencies) > LOOP_LATENCY_LIMIT:
            notes.append("the model breaks the {}-cycle loop bound".format(LOOP_LATENCY_LIMIT))

    # Count by rule where every completed half has drained
    band_words = [{"rst_n": word["rst_n"], "smp_valid": word["smp0_valid"]} for word in inputs]
    if single_reset(band_words) and drained(band_words):
        release = max(cycle for cycle, level in enumerate(resets) if level == 0) + 1
        accept = release + TOP_RESET_TO_BAND + RESET_TO_ACCEPT - 1
        accepted = sum(word["smp_valid"] for word in band_words[accept:])
        halves = max(0, accepted - FILTER_BANK_FILL) // SAMPLES_PER_HALF
        meta[2] = SYMBOLS_PER_HALF * halves
        if symbols != [meta[2]] * BANDS:
            notes.append("model gives {} symbols, the rule {}".format(symbols, meta[2]))
    if name == "workload":
        traffic_end = max(cycle for cycle, word in enumerate(band_words) if word["smp_valid"])
        meta[3], meta[4] = figure_window(symbol_cycles, traffic_end)

    # Hold the sent symbols against the model's decisions, band by band
    if "decision_rounds" in run:
        count = SYMBOLS_PER_BURST * run["decision_rounds"]
        release = max(cycle for cycle, level in enumerate(resets) if level == 0) + 1
        accept = release + TOP_RESET_TO_BAND + RESET_TO_ACCEPT - 1
        firsts = set()
        for band in range(BANDS):
            accepted = sum(word["smp{}_valid".format(band)] for word in inputs[accept:])
            firsts.add(SYMBOLS_PER_BURST * ((accepted - FILTER_BANK_FILL) // SAMPLES_PER_HALF) - count)
        if len(firsts) != 1:
            raise ValueError("{}: the bands complete different numbers of halves".format(name))
        first = firsts.pop()
        meta += [0] * (TOP_META_DECISION_FIRST - len(meta)) + [first, count]
        outputs = [[data for index, data in symbol_data[band] if index == subcarrier]
                   for band in range(BANDS) for subcarrier in range(SUBCARRIERS)]
        sent = read_hex(VECTORS / "top_{}_sent.hex".format(name))
        notes.append(decision_note(outputs, sent, first, count, BANDS * SUBCARRIERS))
    write_hex(VECTORS / "top_{}_meta.hex".format(name), meta, 8)
    return "vectors top {}: {} cycles, {} symbols, {} transfers{}".format(
        name, len(inputs), symbols, len(accesses), "".join("; " + note for note in notes))


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on the stimulus and write the expected vectors")
    parser.add_argument("benches", nargs="*", default=["band", "top"])
    parser.add_argument("--model", default=str(ROOT / "model"), help="folder that holds the scrx_model package")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    sys.path.insert(0, arguments.model)
    sys.path.insert(0, str(CASES))
    writers = {"band": band_run, "top": top_run}
    jobs = []
    for bench in arguments.benches:
        cases = tomllib.loads((CASES / "{}.toml".format(bench)).read_text())
        jobs.extend((writers[bench], run) for run in cases["run"])
    paths = [arguments.model, str(CASES)]
    with concurrent.futures.ProcessPoolExecutor(arguments.jobs, initializer=sys.path.extend, initargs=(paths,)) as pool:
        futures = [pool.submit(writer, run) for writer, run in jobs]
        for future in futures:
            print(future.result(), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
