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


# Records in which a sweep product lands less than 2^16 below the 28-bit
# clamp and changes the power words, found by a search over trial_record. A
# wrong clamp limit in a sweep multiplier shows only in such records. In 4551,
# as in cut trial 0, an imaginary part of b clamps to -2^27 and its conjugate,
# 2^27, is held until a later pivot (Elbert-RIM Specification, section 8.7).
WINDOW_TRIALS = [4551, 6868]


def trial_dwells(rng, trials):
    groups = {}
    for trial in trials:
        record, loading = trial_record(trial)
        groups.setdefault(loading, []).append(record)
    return [(rng.getrandbits(16), rng.getrandbits(16), loading, 0, records)
            for loading, records in sorted(groups.items())]


# Pivots whose mantissa lies in the top 32 (2^23 - 32 and up), where the
# reciprocal is raised to 2^22: with no loading, delta = 1 and a diagonal
# of 2^23 - 2 becomes the pivot 2^18 - 1 after normalisation.
def clamp_records(rng):
    top = FULL_SCALE - 1
    return [
        direct_record([top, 1 << 22, 1 << 21, 3 << 20, 1 << 20], 1 << 12, rng),
        direct_record([top, top, top, top, top], 0, rng),
        direct_record([1 << 20, top, 5, top, 1 << 22], 1 << 10, rng),
    ]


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
        (rng.getrandbits(16), rng.getrandbits(16), 0x0000, 0, clamp_records(rng)),
    ]
    dwells += trial_dwells(rng, CUT_TRIALS)
    dwells += trial_dwells(rng, WINDOW_TRIALS)
    return dwells


# ---------------------------------------------------------------------------
# Scan reciprocal: every denominator below 2^16, every mantissa at each
# larger bit length with random low bits, and non-positive values
# ---------------------------------------------------------------------------
DENOMINATOR_BITS = 21


def recip_inputs(rng):
    values = [-(1 << (DENOMINATOR_BITS - 1)), -(1 << 15), -2]
    values += list(range(-1, 1 << 16))
    for top in range(16, DENOMINATOR_BITS - 1):
        low_bits = top - 14
        for mantissa in range(1 << 14, 1 << 15):
            values.append((mantissa << low_bits) | rng.getrandbits(low_bits))
    values.append((1 << (DENOMINATOR_BITS - 1)) - 1)
    return values


def recip_lines(rng):
    lines = []
    for x in recip_inputs(rng):
        y, k = model.recip(max(x, 1))
        lines.append(f"{x & ((1 << DENOMINATOR_BITS) - 1):06x}{y:04x}{k:02x}")
    return lines


def main():
    folder = pathlib.Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    folder.mkdir(parents=True, exist_ok=True)
    dwell_lines = []
    gate_lines = []
    record_lines = []
    expected_lines = []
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
            gate += 1
    (folder / "dwells.hex").write_text("\n".join(dwell_lines) + "\n")
    (folder / "gates.hex").write_text("\n".join(gate_lines) + "\n")
    (folder / "records.hex").write_text("\n".join(record_lines) + "\n")
    (folder / "expected.hex").write_text("\n".join(expected_lines) + "\n")
    (folder / "counts.hex").write_text(f"{len(dwell_lines):04x}\n{gate:04x}\n")
    reciprocals = recip_lines(random.Random(seed))
    (folder / "recip.hex").write_text("\n".join(reciprocals) + "\n")
    (folder / "recip_count.hex").write_text(f"{len(reciprocals):08x}\n")


if __name__ == "__main__":
    main()
