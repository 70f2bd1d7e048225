#!/usr/bin/env python3
# ============================================================================
# engine_vectors.py
# Gate engine unit test vectors from the reference model
# ============================================================================

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import rim_model as model  # noqa: E402

FULL_SCALE = (1 << 23) - 1


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------
def snapshot_record(rng, snapshots, amplitude):
    terms = [0] * 25
    flags = [False, False]
    for _ in range(snapshots):
        z = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(5)]
        new_terms, new_flags = model.cov_terms_flags(z)
        terms, row_flags = model.accumulate_rows(terms, new_terms, new_flags)
        flags = [flags[0] or row_flags[0], flags[1] or row_flags[1]]
    return terms, flags


def random_record(rng):
    while True:
        amplitude = int(2 ** rng.uniform(7, 17))
        terms, flags = snapshot_record(rng, rng.randint(6, 16), amplitude)
        if not any(flags):
            return model.pack_record(terms, False, False)


def direct_record(diagonal, off_scale, rng):
    terms = list(diagonal)
    for _ in model.PAIRS:
        terms += [rng.randint(-off_scale, off_scale), rng.randint(-off_scale, off_scale)]
    return model.pack_record(terms, False, False)


def edge_records(rng):
    records = [model.pack_record([0] * 25, False, False)]
    row0, row1 = random_record(rng)
    records.append((row0 | (1 << 312), row1))
    row0, row1 = random_record(rng)
    records.append((row0, row1 | (1 << 288)))
    records.append(direct_record([1, 2, 3, 1, 2], 0, rng))
    records.append(direct_record([5, 3, 7, 2, 9], 1, rng))
    records.append(direct_record([FULL_SCALE] * 5, 1 << 20, rng))
    records.append(direct_record([FULL_SCALE, FULL_SCALE // 3, FULL_SCALE, 1 << 20, FULL_SCALE], 1 << 18, rng))
    records.append(direct_record([FULL_SCALE] * 5, FULL_SCALE // 4, rng))
    return records


# Records whose diagonal sums need a cut of g = 4 .. 13 places before the
# scan, found by a search over trial_record; g < 4 needs sums below 2^20,
# which no positive definite matrix gives after normalisation.
CUT_TRIALS = [78, 35, 33, 37, 639, 167, 258, 5, 10, 0]


def trial_record(trial):
    rng = random.Random(trial)
    diag_bits = rng.randint(1, 23)
    off_bits = rng.randint(0, 23)
    diagonal = []
    for _ in range(5):
        if rng.random() < 0.3:
            diagonal.append(rng.randint(-(1 << 23), (1 << diag_bits) - 1))
        else:
            diagonal.append(rng.randint(0, (1 << diag_bits) - 1))
    loading = rng.choice([0, 0x10, 0x1000, 0xFFFF])
    return direct_record(diagonal, (1 << off_bits) - 1, rng), loading


# Records in which no sweep product clamps but one lands less than 2^8 from
# either 20-bit limit, and a limit moved by 2^8 changes the diagonal sums,
# found by a search over trial_record. A wrong clamp limit in a sweep
# multiplier shows only in such records, or in ones that clamp.
WINDOW_TRIALS = [9861, 12302]

# In 4551, as in cut trial 0, an imaginary part of b clamps to -2^19 and its
# conjugate, 2^19, is held until a later pivot (Elbert-RIM Specification,
# section 8.7).
CONJUGATE_TRIALS = [4551]


def trial_dwells(rng, trials):
    groups = {}
    for trial in trials:
        record, loading = trial_record(trial)
        groups.setdefault(loading, []).append(record)
    return [(rng.getrandbits(16), rng.getrandbits(16), loading, 0, records)
            for loading, records in sorted(groups.items())]


# Records with no pair terms whose pivots are the normalised diagonal, set
# at both ends of the seed table and on both sides of the reciprocal's clamp
# (pivots below 2^7). Each loaded diagonal is placed in the middle of the
# range that normalises to its pivot, and the loading is found by iteration.
PIVOTS = [
    (22, [(1 << 13) - 1, 1 << 12, (1 << 12) - 1, 1 << 7, (1 << 7) - 1]),
    (13, [(1 << 13) - 1, 1 << 11, (1 << 9) - 1, 1 << 8, 1]),
    (17, [1 << 12, (1 << 13) - 1, 3 << 6, (1 << 6) + 1, (1 << 7) - 1]),
]


def pivot_record(top, pivots, loading):
    scale = top - (model.FRACTION - 1)
    delta = 0
    for _ in range(20):
        diagonal = [(pivot << scale) + ((1 << scale) >> 1) - delta for pivot in pivots]
        delta = model.loading_product(sum(diagonal), loading)

    # The rounded-up loading can swing by one; take the fixed point near it
    for trial in range(delta - 4, delta + 5):
        diagonal = [(pivot << scale) + ((1 << scale) >> 1) - trial for pivot in pivots]
        if model.loading_product(sum(diagonal), loading) == trial:
            break
    terms = diagonal + [0] * (2 * len(model.PAIRS))
    a, _ = model.engine_prepare(terms, loading)
    assert [a[k][k] for k in range(5)] == pivots
    return model.pack_record(terms, False, False)


def clamp_records(loading):
    return [pivot_record(top, pivots, loading) for top, pivots in PIVOTS]


# ---------------------------------------------------------------------------
# Sweep corners
# ---------------------------------------------------------------------------
# Traces on both sides of each cut to 20 bits, up to the largest one
TRACES = [1, 5, (1 << 20) - 1, 1 << 20, (1 << 21) - 1, 1 << 21, (1 << 22) + 3,
          (1 << 23) - 1, 1 << 24, (1 << 25) - 1, 1 << 25, 5 * FULL_SCALE]

# LOADING below, at and above its floor of 4096
LOADINGS = [0x0001, 0x07FF, 0x0800, 0x0FFF, 0x1000, 0x1001, 0x8000]

# Worst cases of the accuracy requirement: one carrier alone, whose inverse
# is the largest for its normalisation, with the largest diagonal on both
# sides of 2^20 and at the ends of the term range; a record with an
# eigenvalue near half the loading; one at the condition limit
ONE_CARRIER_TRACES = [1, 60, 249, 4095, 4096, 986000, 986700, 987076, 1048000, (1 << 23) - 1]
EDGE_TERMS = [1016017, 0, 25925] + [0] * 10 + [25925] + [0] * 11
CONDITION_TERMS = [251064, 24996, 13505, 48093, 16902, 26517, 74649, -34708, 46753, -97631, -50423, 20240,
                   -61918, 10235, 15258, -25304, 23703, -16272, -12558, 4107, 25152, -14329, 4791, 4565, 28143]


def directed_records():
    records = [model.pack_record([trace] + [0] * 24, False, False) for trace in ONE_CARRIER_TRACES]
    records.append(model.pack_record(EDGE_TERMS, False, False))
    records.append(model.pack_record(CONDITION_TERMS, False, False))
    return records


def trace_record(trace, rng):
    cuts = sorted(rng.randint(0, trace) for _ in range(4))
    diagonal = [high - low for low, high in zip([0] + cuts, cuts + [trace])]
    while max(diagonal) > FULL_SCALE:
        top = diagonal.index(max(diagonal))
        low = diagonal.index(min(diagonal))
        move = min(diagonal[top] - FULL_SCALE, FULL_SCALE - diagonal[low])
        diagonal[top] -= move
        diagonal[low] += move
    return direct_record(diagonal, min(diagonal) // 8, rng)


def low_rank_record(rng):
    terms, _ = snapshot_record(rng, rng.randint(1, 3), int(2 ** rng.uniform(7, 17)))
    return model.pack_record(terms, False, False)


def extreme_records():
    low = -(1 << 23)
    pairs = len(model.PAIRS) * 2
    alternate = [FULL_SCALE if index % 3 else low for index in range(pairs)]
    return [model.pack_record(terms, False, False) for terms in [
        [FULL_SCALE] * 25,
        [low] * 25,
        [FULL_SCALE] * 5 + [low] * pairs,
        [low] * 5 + [FULL_SCALE] * pairs,
        [0] * 5 + [FULL_SCALE] * pairs,
        [1] * 5 + alternate,
        [0, 0, 0, 0, FULL_SCALE] + [0] * pairs,
        [1] + [0] * 24,
    ]]


# Pair terms 2^7 to 2^23 times the diagonal, so normalisation and the sweep
# clamp
def distant_record(rng):
    diag_bits = rng.randint(0, 15)
    off_bits = rng.randint(diag_bits + 7, 23)
    diagonal = [rng.randint(-(1 << diag_bits), 1 << diag_bits) for _ in range(5)]
    return direct_record(diagonal, (1 << off_bits) - 1, rng)


def sweep_dwells(rng):
    dwells = []
    for loading in LOADINGS:
        records = [trace_record(trace, rng) for trace in TRACES]
        records += [low_rank_record(rng) for _ in range(2)]
        dwells.append((rng.getrandbits(16), rng.getrandbits(16), loading, 0, records))
    for loading in [0x0000, 0xFFFF]:
        dwells.append((rng.getrandbits(16), rng.getrandbits(16), loading, 0, extreme_records()))
    dwells.append((rng.getrandbits(16), rng.getrandbits(16), 0x0800, 0,
                   [distant_record(rng) for _ in range(10)]))
    for loading in [0x0000, 0x0FFF, 0x1000]:
        dwells.append((rng.getrandbits(16), rng.getrandbits(16), loading, 0, directed_records()))
    return dwells


# ---------------------------------------------------------------------------
# Dwells: configuration, records and a back-pressure flag
# ---------------------------------------------------------------------------
def build(seed):
    rng = random.Random(seed)
    dwells = [
        (0x0000, 0x0400, 0x1000, 0, [random_record(rng) for _ in range(30)]),
        (0x0000, 0x0400, 0x1000, 0, edge_records(rng)),
        (rng.getrandbits(16), rng.getrandbits(16), 0x0000, 0, [random_record(rng) for _ in range(8)]),
        (rng.getrandbits(16), rng.getrandbits(16), 0xFFFF, 0, [random_record(rng) for _ in range(8)]
         + [model.pack_record([0] * 25, False, False)]),
        (rng.getrandbits(16), 0x0000, rng.getrandbits(16), 0, [random_record(rng) for _ in range(5)]),
        (rng.getrandbits(16), rng.getrandbits(16), 0x1000, 1, [random_record(rng) for _ in range(8)]),
        (rng.getrandbits(16), rng.getrandbits(16), 0x0000, 0, clamp_records(0x0000)),
    ]
    dwells += trial_dwells(rng, CUT_TRIALS)
    dwells += trial_dwells(rng, WINDOW_TRIALS + CONJUGATE_TRIALS)
    dwells += sweep_dwells(rng)
    return dwells


# ---------------------------------------------------------------------------
# Scan reciprocal: every denominator below 2^16, every mantissa at each
# larger bit length with random low bits, and non-positive values
# ---------------------------------------------------------------------------
DENOMINATOR_BITS = 21


def recip_inputs(rng):
    values = [-(1 << (DENOMINATOR_BITS - 1)), -(1 << 15), -2]
    values += list(range(-1, 1 << 16))
    bits = model.RECIP_BITS
    for top in range(16, DENOMINATOR_BITS - 1):
        low_bits = top - (bits - 1)
        for mantissa in range(1 << (bits - 1), 1 << bits):
            values.append((mantissa << low_bits) | rng.getrandbits(low_bits))
    values.append((1 << (DENOMINATOR_BITS - 1)) - 1)
    return values


def recip_lines(rng):
    lines = []
    for x in recip_inputs(rng):
        y, k = model.recip(max(x, 1))
        lines.append(f"{x & ((1 << DENOMINATOR_BITS) - 1):06x}{y:04x}{k:02x}")
    return lines


# Diagonal sums, exponent and flag that the sweep hands to the scan, one
# 32-bit field each: s0, Re s1..s4, Im s1..s4, e, flag
def sweep_line(row0, row1, loading):
    terms, flag0, flag1 = model.unpack_record(row0, row1)
    a, e = model.engine_prepare(terms, loading)
    s0, sd = model.diag_sums(model.sweep(a))
    fields = [s0] + [real for real, _ in sd] + [imag for _, imag in sd] + [e, int(flag0 or flag1)]
    line = 0
    for number, value in enumerate(fields):
        line |= model.to_unsigned(value, 32) << (32 * number)
    return f"{line:088x}"


def main():
    folder = pathlib.Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    folder.mkdir(parents=True, exist_ok=True)
    dwell_lines = []
    gate_lines = []
    record_lines = []
    expected_lines = []
    sweep_lines = []
    gate = 0
    for index, (scan_start, scan_step, loading, stall, records) in enumerate(build(seed)):
        dwell_lines.append(f"{stall:04x}{loading:04x}{scan_step:04x}{scan_start:04x}")
        for row0, row1 in records:
            powers = model.engine_gate(row0, row1, scan_start, scan_step, loading)
            beats = model.packet_beats(powers)
            packet = 0
            for number, beat in enumerate(beats):
                packet |= beat << (64 * number)
            gate_lines.append(f"{index:02x}{gate & 0xFF:02x}")
            record_lines.append(f"{(row1 << 320) | row0:0160x}")
            expected_lines.append(f"{packet:0192x}")
            sweep_lines.append(sweep_line(row0, row1, loading))
            gate += 1
    (folder / "dwells.hex").write_text("\n".join(dwell_lines) + "\n")
    (folder / "gates.hex").write_text("\n".join(gate_lines) + "\n")
    (folder / "records.hex").write_text("\n".join(record_lines) + "\n")
    (folder / "expected.hex").write_text("\n".join(expected_lines) + "\n")
    (folder / "sweep.hex").write_text("\n".join(sweep_lines) + "\n")
    (folder / "counts.hex").write_text(f"{len(dwell_lines):04x}\n{gate:04x}\n")
    reciprocals = recip_lines(random.Random(seed))
    (folder / "recip.hex").write_text("\n".join(reciprocals) + "\n")
    (folder / "recip_count.hex").write_text(f"{len(reciprocals):08x}\n")


if __name__ == "__main__":
    main()
