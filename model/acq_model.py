#!/usr/bin/env python3
# Soapberry-ACQ reference model

import math
import random
import sys
from pathlib import Path

CODE_LENGTH = 1023
POINTS = 1024
QUARTER = POINTS // 4
PASSES = 5
BINS = 16
SLICES = 4
SLOTS = 4
LIST_DEPTH = 8
ENERGY_MAX = 65535
DWELL_MAX = 64
FIFO_DEPTH = 8
FIFO_STAGES = 2

# Quarter wave of the Doppler table, C[0] to C[16]
COSINE_QUARTER = (32, 32, 31, 31, 30, 28, 27, 25, 23, 20, 18, 15, 12, 9, 6, 3, 0)

REGISTER_DWELL = 0x08
REGISTER_CODE = 0x0C
REGISTER_THRESHOLD = 0x10
REGISTER_SCALE = 0x14
REGISTER_STEP0 = 0x40

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"


# Doppler table

def cosine_table(quarter=COSINE_QUARTER):
    cosine = [0] * 64
    for m in range(17):
        cosine[m] = quarter[m]
        cosine[32 - m] = -quarter[m]
    for m in range(33, 64):
        cosine[m] = cosine[64 - m]
    return cosine


def cosine_formula():
    return [round(32 * math.cos(2 * math.pi * m / 64)) for m in range(64)]


def sine_table(cosine):
    return [cosine[(m - 16) % 64] for m in range(64)]


def table_mismatches(cosine, reference):
    return [(m, cosine[m], reference[m]) for m in range(64) if cosine[m] != reference[m]]


def rotate(i, q, n, step, cosine):
    m = ((n * step) & 0xFFFF) >> 10
    c = cosine[m]
    s = cosine[(m - 16) % 64]
    return (i * c + q * s + 4) >> 3, (q * c - i * s + 4) >> 3


# Code generator and code check

def lfsr_step(state, taps):
    feedback = bin(state & taps).count("1") & 1
    return ((state << 1) & 0x3FF) | feedback


def lfsr_states(taps, seed, count=CODE_LENGTH):
    states = []
    state = seed
    for _ in range(count):
        states.append(state)
        state = lfsr_step(state, taps)
    return states


def code_valid(taps, seed):
    if seed == 0:
        return False
    state = seed
    for step in range(1, CODE_LENGTH + 1):
        state = lfsr_step(state, taps)
        if state == seed:
            return step == CODE_LENGTH
    return False


def code_chips(taps, seed):
    return [1 - 2 * (state >> 9) for state in lfsr_states(taps, seed)]


# Transform index to code phase

def index_sequence(taps):
    sequence = [0x200]
    for _ in range(CODE_LENGTH - 1):
        t = sequence[-1]
        sequence.append((t >> 1) ^ (taps if t & 1 else 0))
    return sequence


def phase_of_index(taps):
    phase = [None] * POINTS
    for p, k in enumerate(index_sequence(taps)):
        phase[k] = p
    return phase


# Primitive polynomials by polynomial arithmetic over GF(2)

def polynomial_multiply_mod(a, b, modulus, degree):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a >> degree & 1:
            a ^= modulus
    return product


def polynomial_power_of_x(exponent, modulus, degree):
    result = 1
    base = 2
    while exponent:
        if exponent & 1:
            result = polynomial_multiply_mod(result, base, modulus, degree)
        base = polynomial_multiply_mod(base, base, modulus, degree)
        exponent >>= 1
    return result


def polynomial_primitive(modulus, degree=10):
    order = (1 << degree) - 1
    if not modulus & 1:
        return False
    if polynomial_power_of_x(order, modulus, degree) != 1:
        return False
    for prime in (3, 11, 31):
        if polynomial_power_of_x(order // prime, modulus, degree) == 1:
            return False
    return True


def taps_of_polynomial(modulus):
    # Feedback s[n+1][0] = XOR of taps[j] s[n][j], so taps[j] is the coefficient of x^(9-j)
    taps = 0
    for j in range(10):
        if modulus >> (9 - j) & 1:
            taps |= 1 << j
    return taps


def primitive_taps():
    found = []
    for low in range(1 << 10):
        modulus = (1 << 10) | low
        if polynomial_primitive(modulus):
            found.append(taps_of_polynomial(modulus))
    return sorted(found)


# Chip buffer

def write_chip_buffer(chips, taps, seed):
    buffer = [None] * POINTS
    for n, address in enumerate(lfsr_states(taps, seed)):
        buffer[address] = (n, chips[n][0], chips[n][1])
    return buffer


def chip_buffer_location(address):
    return address >> 9 & 1, address & 0xFF, address >> 8 & 1


def rotated_points(buffer, step, cosine):
    real = [0] * POINTS
    imaginary = [0] * POINTS

    # Force position 0 to zero on the read path
    for address in range(1, POINTS):
        entry = buffer[address]
        if entry is not None:
            n, i, q = entry
            real[address], imaginary[address] = rotate(i, q, n, step, cosine)
    return real, imaginary


# Constant-geometry radix-4 transform

def butterfly(a, b, c, d):
    return a + b + c + d, a - b + c - d, a + b - c - d, a - b - c + d


def radix4_pass(values, kernel=butterfly):
    result = [0] * POINTS
    for i in range(QUARTER):
        outputs = kernel(values[i], values[i + QUARTER], values[i + 2 * QUARTER], values[i + 3 * QUARTER])
        result[4 * i:4 * i + 4] = outputs
    return result


def transform(real, imaginary, kernel=butterfly, peaks=None):
    for _ in range(PASSES):
        real = radix4_pass(real, kernel)
        imaginary = radix4_pass(imaginary, kernel)
        if peaks is not None:
            peaks.append(max(max(map(abs, real)), max(map(abs, imaginary))))
    return real, imaginary


def direct_walsh(real, imaginary):
    signs = [[1 - 2 * (bin(k & a).count("1") & 1) for a in range(POINTS)] for k in range(POINTS)]
    out_real = [sum(map(int.__mul__, row, real)) for row in signs]
    out_imaginary = [sum(map(int.__mul__, row, imaginary)) for row in signs]
    return out_real, out_imaginary


def direct_correlation(chips, taps, seed, step, cosine):
    rotated = [rotate(i, q, n, step, cosine) for n, (i, q) in enumerate(chips)]
    chip_real = [r for r, _ in rotated]
    chip_imaginary = [q for _, q in rotated]
    code = code_chips(taps, seed)
    doubled = code + code
    result = []
    for p in range(CODE_LENGTH):
        window = doubled[p:p + CODE_LENGTH]
        result.append((sum(map(int.__mul__, chip_real, window)), sum(map(int.__mul__, chip_imaginary, window))))
    return result


def correlation_mismatches(chips, taps, seed, step, cosine, reference_cosine, mapping_taps=None):
    buffer = write_chip_buffer(chips, taps, seed)
    real, imaginary = transform(*rotated_points(buffer, step, cosine))
    expected = direct_correlation(chips, taps, seed, step, reference_cosine)
    sequence = index_sequence(taps if mapping_taps is None else mapping_taps)
    return [p for p in range(CODE_LENGTH) if (real[sequence[p]], imaginary[sequence[p]]) != expected[p]]


# Energy and accumulation

def energy(real, imaginary, scale):
    return min((real * real + imaginary * imaginary) >> scale, ENERGY_MAX)


def accumulate(previous, new, first):
    return new if first else min(previous + new, ENERGY_MAX)


def period_energies(chips, taps, seed, steps, scale, cosine):
    buffer = write_chip_buffer(chips, taps, seed)
    energies = []
    for step in steps:
        real, imaginary = transform(*rotated_points(buffer, step, cosine))
        energies.append([energy(real[k], imaginary[k], scale) for k in range(POINTS)])
    return energies


# Candidate lists and merge

def slice_list(accumulated):
    entries = []

    # Take four energies a beat, in slot order and beat order
    for slot in range(SLOTS):
        for beat in range(QUARTER):
            for index in range(4 * beat, 4 * beat + 4):
                if index == 0:
                    continue
                value = accumulated[slot][index]

                # Insert below every equal energy, so an equal one never displaces
                position = 0
                while position < len(entries) and entries[position][0] >= value:
                    position += 1
                if position < LIST_DEPTH:
                    entries.insert(position, (value, slot, index))
                    del entries[LIST_DEPTH:]
    return entries


def merge_lists(lists):
    heads = [0] * len(lists)
    merged = []

    # Take the best head each cycle, bin then index breaking ties
    while len(merged) < LIST_DEPTH:
        best = None
        for slice_number, entries in enumerate(lists):
            if heads[slice_number] < len(entries):
                value, slot, index = entries[heads[slice_number]]
                key = (-value, SLOTS * slice_number + slot, index)
                if best is None or key < best[0]:
                    best = (key, slice_number)
        if best is None:
            break
        key, slice_number = best
        heads[slice_number] += 1
        merged.append((-key[0], key[1], key[2]))
    return merged


def sorted_candidates(accumulated):
    candidates = [(accumulated[b][k], b, k) for b in range(BINS) for k in range(1, POINTS)]
    candidates.sort(key=lambda entry: (-entry[0], entry[1], entry[2]))
    return candidates[:LIST_DEPTH]


# Records

def pack_record(energy_value, phase, bin_number, rank, last, empty, dwell):
    return (energy_value
            | phase << 16
            | bin_number << 32
            | rank << 36
            | int(last) << 40
            | int(empty) << 41
            | (dwell & 0xFFFF) << 48)


def unpack_record(record):
    return {
        "energy": record & 0xFFFF,
        "phase": record >> 16 & 0x3FF,
        "bin": record >> 32 & 0xF,
        "rank": record >> 36 & 0x7,
        "last": record >> 40 & 1,
        "empty": record >> 41 & 1,
        "dwell": record >> 48 & 0xFFFF,
    }


def threshold_records(merged, threshold, taps, dwell):
    phase = phase_of_index(taps)
    passing = [entry for entry in merged if entry[0] >= threshold]
    if not passing:
        return [pack_record(0, 0, 0, 0, True, True, dwell)]
    return [pack_record(value, phase[index], bin_number, rank, rank == len(passing) - 1, False, dwell)
            for rank, (value, bin_number, index) in enumerate(passing)]


# Dwells and streams

def dwell_result(periods, config, dwell, cosine=None):
    cosine = cosine or cosine_table()
    taps = config["taps"]
    seed = config["seed"]
    if not code_valid(taps, seed):
        return {"code_error": True, "records": [], "merged": []}

    # Accumulate every bin over the dwell
    accumulated = None
    for number, chips in enumerate(periods):
        energies = period_energies(chips, taps, seed, config["steps"], config["scale"], cosine)
        if accumulated is None:
            accumulated = energies
        else:
            accumulated = [[accumulate(a, e, False) for a, e in zip(row_a, row_e)]
                           for row_a, row_e in zip(accumulated, energies)]

    # Keep and merge the slice lists
    lists = [slice_list(accumulated[SLOTS * k:SLOTS * k + SLOTS]) for k in range(SLICES)]
    merged = merge_lists(lists)
    records = threshold_records(merged, config["threshold"], taps, dwell)
    return {"code_error": False, "records": records, "merged": merged, "accumulated": accumulated}


def run_stream(chips, config):
    periods_per_dwell = config["length"] + 1
    dwell_chips = periods_per_dwell * CODE_LENGTH
    records = []
    errors = []
    for dwell in range(len(chips) // dwell_chips):
        start = dwell * dwell_chips
        periods = [chips[start + p * CODE_LENGTH:start + (p + 1) * CODE_LENGTH] for p in range(periods_per_dwell)]
        result = dwell_result(periods, config, dwell)
        records.extend(result["records"])
        errors.append(result["code_error"])
    return records, errors


def register_writes(config):
    writes = [
        (REGISTER_DWELL, config["length"]),
        (REGISTER_CODE, config["taps"] | config["seed"] << 16),
        (REGISTER_THRESHOLD, config["threshold"]),
        (REGISTER_SCALE, config["scale"]),
    ]
    steps = config["steps"]
    for j in range(BINS // 2):
        writes.append((REGISTER_STEP0 + 4 * j, steps[2 * j] | steps[2 * j + 1] << 16))
    return writes


# Chip FIFO

def chip_fifo(edges, depth=FIFO_DEPTH, stages=FIFO_STAGES):
    # edges: rising edges in time order, ("front", chip_valid) for fe_clk and ("core",) for clk, none shared
    stored = 0
    taken = 0
    taken_seen = [0] * stages
    stored_seen = [0] * stages
    sampled = False
    fates = []
    for edge in edges:
        if edge[0] == "front":
            # store or drop the chip sampled at the edge before
            if sampled:
                full = stored - taken_seen[-1] >= depth
                fates.append(not full)
                stored += 0 if full else 1
            taken_seen = [taken] + taken_seen[:-1]
            sampled = edge[1]
        else:
            if taken != stored_seen[-1]:
                taken += 1
            stored_seen = [stored] + stored_seen[:-1]
    return fates


def clock_edges(front_period_ps, front_start_ps, core_period_ps, chip_cycles, duration_ps):
    # chip_cycles: the fe_clk cycles, counted from 0, whose edge samples a chip
    edges = []
    cycle = 0
    while front_start_ps + cycle * front_period_ps < duration_ps:
        edges.append((front_start_ps + cycle * front_period_ps, 0, ("front", cycle in chip_cycles)))
        cycle += 1
    cycle = 0
    while core_period_ps // 2 + cycle * core_period_ps < duration_ps:
        edges.append((core_period_ps // 2 + cycle * core_period_ps, 1, ("core",)))
        cycle += 1
    edges.sort()
    times = [edge[0] for edge in edges]
    if len(set(times)) != len(times):
        raise ValueError("a fe_clk edge and a clk edge coincide")
    return [edge[2] for edge in edges]


def burst_cycles(count, generator):
    # a chip every eighth cycle, or bursts of up to eight one every two cycles with the time made up after
    cycles = set()
    cycle = 0
    while len(cycles) < count:
        if generator.random() < 0.2:
            burst = generator.randint(1, 8)
            for _ in range(burst):
                cycles.add(cycle)
                cycle += 2
            cycle += 6 * burst
        else:
            cycles.add(cycle)
            cycle += 8
    return cycles


# Signal synthesis

def synthesize_chips(taps, seed, phase, step, amplitude, noise, periods, generator):
    code = code_chips(taps, seed)
    chips = []
    for _ in range(periods):
        for n in range(CODE_LENGTH):
            angle = 2 * math.pi * ((n * step) & 0xFFFF) / 65536
            value = amplitude * code[(n + phase) % CODE_LENGTH]
            i = value * math.cos(angle) + generator.gauss(0, noise)
            q = value * math.sin(angle) + generator.gauss(0, noise)
            chips.append((max(-8, min(7, round(i))), max(-8, min(7, round(q)))))
    return chips


def random_chips(generator, count=CODE_LENGTH):
    return [(generator.randint(-8, 7), generator.randint(-8, 7)) for _ in range(count)]


# Self-test

class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print(f"PASS {name}")
        else:
            self.failed += 1
            print(f"FAIL {name} {detail}".rstrip())
        sys.stdout.flush()


def selftest():
    test = SelfTest()
    generator = random.Random(20260101)
    cosine = cosine_table()

    # Check the table against its formula
    test.check("table matches round(32 cos)", not table_mismatches(cosine, cosine_formula()),
               str(table_mismatches(cosine, cosine_formula())))
    flipped = list(cosine)
    flipped[5] = 29
    test.check("flipped table entry is detected", table_mismatches(flipped, cosine_formula()) == [(5, 29, 28)])

    # Check the rotated range exhaustively
    values = [v for m in range(64) for i in range(-8, 8) for q in range(-8, 8)
              for v in rotate(i, q, 1, m << 10, cosine)]
    test.check("rotated chips within -46 and +46", min(values) == -46 and max(values) == 46,
               f"min {min(values)} max {max(values)}")

    # Search primitive polynomials and check the code check on them
    found = primitive_taps()
    print(f"  {len(found)} maximal-length tap sets, first {', '.join(f'0x{t:03X}' for t in found[:6])}")
    test.check("60 primitive tap sets including 0x204", len(found) == 60 and 0x204 in found)
    accepted = [t for t in found if code_valid(t, 0x3FF) and code_valid(t, 0x001) and code_valid(t, 0x2A5)]
    test.check("code check accepts every primitive tap set", len(accepted) == len(found))
    everything_accepted = [t for t in range(1 << 10) if code_valid(t, 0x155)]
    test.check("code check accepts nothing else", sorted(everything_accepted) == found,
               f"{len(everything_accepted)} accepted")

    # Check the code check rejections
    short = [t for t in range(0x200, 0x400) if t not in found]
    periods = {}
    for t in short:
        state = lfsr_step(0x3FF, t)
        length = 1
        while state != 0x3FF and length < 2048:
            state = lfsr_step(state, t)
            length += 1
        periods.setdefault(length, t)
    print("  short-period examples " + ", ".join(f"0x{t:03X} ({length})" for length, t in sorted(periods.items())[:6]))
    test.check("code check rejects seed 0", not code_valid(0x204, 0))
    test.check("code check rejects taps 0", not code_valid(0, 0x3FF))
    test.check("code check rejects taps 0x200 (a rotation)", not code_valid(0x200, 0x3FF))
    test.check("code check rejects every short-period tap set",
               not any(code_valid(t, 0x3FF) for t in short) and len(short) == 512 - 60)
    test.check("code check rejects taps without bit 9", not any(code_valid(t, 0x3FF) for t in range(0x200)))

    # Check the chip buffer layout
    beats = []
    for word in range(QUARTER):
        beat = sorted(a for a in range(POINTS) if chip_buffer_location(a)[1] == word)
        beats.append(beat == [word, word + 256, word + 512, word + 768])
    test.check("one chip buffer read is one butterfly of pass 1", all(beats))

    # Check the work buffer bank mapping
    conflicts = 0
    for i in range(0, QUARTER, 2):
        reads = [[i // 2, i // 2 + 128], [i // 2 + 256, i // 2 + 384]]
        for cycle in reads:
            if len({(k & 1) ^ (k >> 7 & 1) for k in cycle}) != 2:
                conflicts += 1
        for butterfly_number in (i, i + 1):
            writes = [2 * butterfly_number, 2 * butterfly_number + 1]
            if len({(k & 1) ^ (k >> 7 & 1) for k in writes}) != 2:
                conflicts += 1
    words = {((k & 1) ^ (k >> 7 & 1), k >> 1) for k in range(512)}
    test.check("work buffer mapping has one access per SRAM per cycle", conflicts == 0 and len(words) == 512,
               f"{conflicts} conflicts")
    alternating = all((i & 1) != ((i + 1) & 1) for i in range(255))
    addresses = {(i & 1, slot << 7 | i >> 1) for slot in range(SLOTS) for i in range(QUARTER)}
    test.check("accumulator words alternate between the two SRAMs", alternating and len(addresses) == 1024)

    # Check the transform against the direct Walsh sum
    real = [generator.randint(-46, 46) for _ in range(POINTS)]
    imaginary = [generator.randint(-46, 46) for _ in range(POINTS)]
    real[0] = imaginary[0] = 0
    expected = direct_walsh(real, imaginary)
    test.check("five radix-4 passes equal the direct Walsh sum", transform(real, imaginary) == expected)

    def swapped(a, b, c, d):
        return a + b + c + d, a + b - c - d, a - b + c - d, a - b - c + d
    test.check("swapped butterfly outputs are detected", transform(real, imaginary, swapped) != expected)

    # Check widths on the largest input
    peaks = []
    full = [-46] * POINTS
    full[0] = 0
    out_real, out_imaginary = transform(full, list(full), peaks=peaks)
    power = out_real[0] ** 2 + out_imaginary[0] ** 2
    test.check("passes 1 to 4 fit 16 bits and pass 5 fits 17 bits",
               peaks[3] < 1 << 15 and peaks[4] < 1 << 16 and peaks[4] == 1023 * 46, str(peaks))
    test.check("I squared plus Q squared needs 33 bits", (1 << 32) <= power < (1 << 33), str(power))

    # Check the mapping against direct correlation for several tap sets
    chosen = [0x204, found[0], found[17], found[33], found[-1]]
    for taps in chosen:
        seed = generator.randint(1, 1023)
        step = generator.randint(0, 65535)
        chips = random_chips(generator)
        bad = correlation_mismatches(chips, taps, seed, step, cosine, cosine)
        test.check(f"transform equals direct correlation, taps 0x{taps:03X} seed 0x{seed:03X} step {step}",
                   not bad, f"{len(bad)} phases differ")

    # Check that a wrong table or a wrong mapping is caught
    chips = random_chips(generator)
    bad_table = correlation_mismatches(chips, 0x204, 0x3FF, 2311, flipped, cosine)
    test.check("flipped table entry fails the direct correlation", len(bad_table) > 0)
    bad_mapping = correlation_mismatches(chips, 0x204, 0x3FF, 2311, cosine, cosine, mapping_taps=found[1])
    test.check("mapping with other taps fails the direct correlation", len(bad_mapping) > 1000)

    # Check energy scaling and saturation
    test.check("energy shifts and saturates",
               energy(3, 4, 0) == 25 and energy(3, 4, 2) == 6 and energy(47058, 0, 0) == ENERGY_MAX
               and energy(47058, 47058, 16) == ENERGY_MAX
               and energy(47058, 47058, 17) == 33789 and energy(-1, -1, 1) == 1)
    test.check("accumulation saturates",
               accumulate(65000, 600, False) == ENERGY_MAX and accumulate(9, 7, True) == 7
               and accumulate(100, 7, False) == 107)

    # Check the slice lists and merge against a full sort, with many ties
    for trial in range(3):
        accumulated = [[generator.randint(0, 6) if trial else generator.randint(0, 65535) for _ in range(POINTS)]
                       for _ in range(BINS)]
        accumulated[0][0] = 65535
        lists = [slice_list(accumulated[SLOTS * k:SLOTS * k + SLOTS]) for k in range(SLICES)]
        slice_sorted = all(
            lists[k] == [(v, b - SLOTS * k, i) for v, b, i in
                         sorted(((accumulated[b][i], b, i) for b in range(SLOTS * k, SLOTS * k + SLOTS)
                                 for i in range(1, POINTS)), key=lambda e: (-e[0], e[1], e[2]))[:LIST_DEPTH]]
            for k in range(SLICES))
        test.check(f"slice lists equal a full sort, trial {trial}", slice_sorted)
        test.check(f"merge equals the global order, trial {trial}",
                   merge_lists(lists) == sorted_candidates(accumulated))

    # Check the record layout
    record = pack_record(0xBEEF, 0x3FE, 0xA, 5, True, False, 0x1234)
    test.check("record fields sit at their bits", record == 0x1234_015A_03FE_BEEF, f"{record:016X}")
    test.check("record unpacks", unpack_record(record) == {
        "energy": 0xBEEF, "phase": 0x3FE, "bin": 0xA, "rank": 5, "last": 1, "empty": 0, "dwell": 0x1234})

    # Find a synthesized signal end to end
    steps = [(b - 8) * 700 & 0xFFFF for b in range(BINS)]
    config = {"taps": 0x204, "seed": 0x3FF, "length": 1, "threshold": 1000, "scale": 12, "steps": steps}
    chips = synthesize_chips(0x204, 0x3FF, 700, steps[6], 2.5, 1.5, 2, generator)
    records, errors = run_stream(chips, config)
    first = unpack_record(records[0]) if records else {}
    test.check("signal found at phase 700 in bin 6",
               first.get("phase") == 700 and first.get("bin") == 6 and first.get("rank") == 0, str(first))
    test.check("records end with one last flag",
               records and [unpack_record(r)["last"] for r in records] == [0] * (len(records) - 1) + [1])

    # Check threshold outcomes
    high = dict(config, threshold=ENERGY_MAX)
    records, errors = run_stream(chips, high)
    test.check("nothing over threshold sends one empty record",
               records == [pack_record(0, 0, 0, 0, True, True, 0)], str([hex(r) for r in records]))
    error_config = dict(config, taps=0x200)
    records, errors = run_stream(chips, error_config)
    test.check("code error dwell sends no records", records == [] and errors == [True])

    # Check the chip FIFO at the specified rate and with a front end faster than the core
    chips = burst_cycles(3000, generator)
    fates = chip_fifo(clock_edges(12219, 5000, 7692, chips, 12219 * (max(chips) + 8)))
    test.check("chip FIFO stores every chip at the specified rate", len(fates) == len(chips) and all(fates),
               f"{fates.count(False)} of {len(fates)} dropped")
    every_cycle = set(range(4000))
    edges = clock_edges(3000, 4800, 7692, every_cycle, 3000 * 4000)
    fates = chip_fifo(edges)
    core_edges = sum(1 for edge in edges if edge[0] == "core")
    test.check("chip FIFO drops chips from a front end faster than the core",
               fates.count(False) > 0 and fates.count(True) <= core_edges + FIFO_DEPTH,
               f"{fates.count(True)} stored over {core_edges} clk edges")
    test.check("chip FIFO of nine chips is detected", chip_fifo(edges, depth=9) != fates)
    test.check("chip FIFO crossing one stage short is detected", chip_fifo(edges, stages=1) != fates)

    # Check the case files against the model
    import gen_cases
    expected_files = gen_cases.build_cases()
    for name, text in sorted(expected_files.items()):
        path = CASES_FOLDER / name
        test.check(f"case file {name} is current", path.exists() and path.read_text() == text,
                   "missing" if not path.exists() else "differs from the model")

    print(f"{test.passed} passed, {test.failed} failed")
    return test.failed == 0


def main(arguments):
    if arguments == ["--selftest"]:
        return 0 if selftest() else 1
    print("usage: acq_model.py --selftest", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
