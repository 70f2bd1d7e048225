#!/usr/bin/env python3
# ============================================================================
# scan_vectors.py
# Scan side unit test vectors from the reference model
# ============================================================================
"""Writes the vectors of the scan side testbench.

configs.hex holds {scan_step[15:0], scan_start[15:0]} per configuration.
phases.hex holds the Q10 cosine and sine of d * theta_h for d = 1 .. 4, 48
lines per configuration, {sin4, cos4, ..., sin1, cos1} in 16-bit fields.
cases.hex holds one scan per line, in the order the testbench runs them:
{config[7:0], engine[7:0], delay[15:0], flagged[7:0], exponent[7:0],
nine 24-bit sums (S0, Re S1, Im S1, .. Im S4 from the bottom up), 48 power
words with height h at bits 16h+15 to 16h}. A delay with bit 15 set is a
height: the scan starts when the shared unit presents it.
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import rim_model as model  # noqa: E402

ENGINES = 3
SUM_BITS = 23
SUM_LOW = -(1 << (SUM_BITS - 1))
SUM_HIGH = (1 << (SUM_BITS - 1)) - 1


# ---------------------------------------------------------------------------
# Diagonal sums
# ---------------------------------------------------------------------------
def random_sums(rng, bits):
    """Nine values of about the given bit length, one of them at its full length."""
    high = (1 << bits) - 1
    values = [rng.randint(-high - 1, high) for _ in range(9)]
    values[rng.randrange(9)] = rng.choice([high, -high - 1])
    return values[0], [(values[1 + 2 * d], values[2 + 2 * d]) for d in range(4)]


def gate_sums(rng):
    """Sums of a real gate: a random record through loading and the sweep."""
    terms = [0] * 25
    amplitude = int(2 ** rng.uniform(7, 17))
    for _ in range(rng.randint(6, 16)):
        z = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(5)]
        terms = model.accumulate(terms, model.cov_terms(z)[0])[0]
    loading = rng.choice([0x0000, 0x1000, 0xFFFF])
    a, e = model.engine_prepare(terms, loading)
    s0, sd = model.diag_sums(model.sweep(a))
    return s0, sd, e


def check_range(s0, sd):
    for value in [s0] + [part for pair in sd for part in pair]:
        if not SUM_LOW <= value <= SUM_HIGH:
            raise ValueError(f"sum {value} outside {SUM_BITS} bits")


def denominators(s0, sd, scan_start, scan_step):
    s0_cut, sd_cut, _ = model.scan_scale(s0, sd)
    result = []
    for h in range(model.HEIGHTS):
        theta = (scan_start + h * scan_step) & 0xFFFF
        total = 0
        for d in range(1, 5):
            c, s = model.scan_sincos((d * theta) & 0xFFFF)
            total += sd_cut[d - 1][0] * c - sd_cut[d - 1][1] * s
        result.append(((s0_cut << model.COS_BITS) + 2 * total) >> model.COS_BITS)
    return result


# ---------------------------------------------------------------------------
# Scans of one configuration
# ---------------------------------------------------------------------------
def scans(rng, scan_start, scan_step):
    """(label, s0, sd, e, flagged) of the random and edge scans.

    The first has no cut, so it reaches its first issue soonest and must
    wait for the phases of a new configuration.
    """
    result = []
    for bits in (3, 9, 14, 15):
        s0, sd = random_sums(rng, bits)
        result.append((f"g0 {bits}", s0, sd, rng.randint(-32, 31), False))
    for _ in range(6):
        s0, sd, e = gate_sums(rng)
        result.append(("gate", s0, sd, e, False))
    for bits in (16, 19, 22):
        s0, sd = random_sums(rng, bits)
        result.append((f"cut {bits}", s0, sd, rng.randint(-32, 31), False))
    s0, sd = SUM_LOW, [(SUM_HIGH, SUM_LOW), (SUM_LOW, SUM_HIGH), (SUM_HIGH, SUM_HIGH), (SUM_LOW, SUM_LOW)]
    result.append(("full scale", s0, sd, 0, False))
    s0, sd, _ = gate_sums(rng)
    result.append(("e high", s0, sd, 31, False))
    result.append(("e low", s0, sd, -32, False))
    result.append(("flagged", s0, sd, rng.randint(-32, 31), True))
    s0, sd = random_sums(rng, 14)
    result.append(("D at 1", -abs(s0) - 1, sd, 10, False))
    result.append(("zero", 0, [(0, 0)] * 4, 0, False))
    # An exponent that takes E through 0 and 31 within the scan
    s0, sd = random_sums(rng, 15)
    s0 = abs(s0) // 2
    ks = [max(d, 1).bit_length() - 1 for d in denominators(s0, sd, scan_start, scan_step)]
    _, _, g = model.scan_scale(s0, sd)
    middle = (min(ks) + max(ks)) // 2
    result.append(("E below 0", s0, sd, max(-32, min(31, 35 - g - middle + 1)), False))
    result.append(("E above 31", s0, sd, max(-32, min(31, 35 - g - middle - 31)), False))
    return result


def build(seed):
    rng = random.Random(seed)
    configs = [(0x0000, 0x0400), (0x0000, 0x0000), (0xFFFF, 0x0001), (0x1234, 0x0555),
               (0x8000, 0xFFFF), (rng.getrandbits(16), rng.getrandbits(16) | 1),
               (rng.getrandbits(16), rng.getrandbits(16)), (0x0020, 0x0041)]
    cases = []
    for index, (scan_start, scan_step) in enumerate(configs):
        for label, s0, sd, e, flagged in scans(rng, scan_start, scan_step):
            check_range(s0, sd)
            if flagged:
                powers = [0xFFFF] * model.HEIGHTS
            else:
                powers = model.scan_powers(s0, sd, e, scan_start, scan_step)
            cases.append((index, label, s0, sd, e, flagged, powers, None))

    # A last configuration starts one scan at every height of the round
    configs.append((rng.getrandbits(16), rng.getrandbits(16) | 1))
    scan_start, scan_step = configs[-1]
    for target in range(model.HEIGHTS):
        s0, sd = random_sums(rng, 15)
        e = rng.randint(-4, 22)
        powers = model.scan_powers(s0, sd, e, scan_start, scan_step)
        cases.append((len(configs) - 1, "round", s0, sd, e, False, powers, target))
    return configs, cases


# ---------------------------------------------------------------------------
# Coverage of the edge values
# ---------------------------------------------------------------------------
def coverage(configs, cases):
    """Names of the edge values that no scan reaches."""
    fractions = [set() for _ in range(4)]
    for scan_start, scan_step in configs:
        for h in range(model.HEIGHTS):
            theta = (scan_start + h * scan_step) & 0xFFFF
            for d in range(1, 5):
                fractions[d - 1].add(((d * theta) & 0xFFFF) & 63)
    seen = set()
    for index, _, s0, sd, e, flagged, powers, _ in cases:
        scan_start, scan_step = configs[index]
        _, _, g = model.scan_scale(s0, sd)
        seen.add("g 0" if g == 0 else f"g {g}")
        if flagged:
            seen.add("flagged")
            continue
        if min(denominators(s0, sd, scan_start, scan_step)) < 1:
            seen.add("D clamped to 1")
        if 0 in powers:
            seen.add("E below 0")
        if 0xFFFF in powers:
            seen.add("E above 31")
        if any(0 < p < 0xFFFF for p in powers):
            seen.add("E in range")
    wanted = {"g 0", "g 7", "flagged", "D clamped to 1", "E below 0", "E above 31", "E in range"}
    missing = sorted(wanted - seen)
    # d * theta has only fractions that are multiples of d's power of two
    for d in range(1, 5):
        reachable = 64 // (d & -d)
        if len(fractions[d - 1]) != reachable:
            missing.append(f"fractions of {d} theta ({len(fractions[d - 1])} of {reachable})")
    return missing


def main():
    folder = pathlib.Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    folder.mkdir(parents=True, exist_ok=True)
    configs, cases = build(seed)
    missing = coverage(configs, cases)
    if missing:
        print("vectors miss: " + ", ".join(missing))
        sys.exit(1)

    rng = random.Random(seed + 1000)
    config_lines = [f"{step:04x}{start:04x}" for start, step in configs]
    phase_lines = []
    for scan_start, scan_step in configs:
        for h in range(model.HEIGHTS):
            theta = (scan_start + h * scan_step) & 0xFFFF
            line = 0
            for d in range(1, 5):
                c, s = model.scan_sincos((d * theta) & 0xFFFF)
                line |= ((c & 0xFFFF) | ((s & 0xFFFF) << 16)) << (32 * (d - 1))
            phase_lines.append(f"{line:032x}")

    case_lines = []
    for number, (index, _, s0, sd, e, flagged, powers, target) in enumerate(cases):
        # The first scan after a change of configuration starts with the
        # change on engine 0, so it must wait for the new phases. A scan with
        # a target starts when the unit presents that height.
        first = number == 0 or cases[number - 1][0] != index
        if first:
            engine, delay = 0, 0
        elif target is not None:
            engine, delay = target % ENGINES, 0x8000 | target
        else:
            engine, delay = rng.randrange(ENGINES), rng.randint(0, 60)
        word = 0
        for h, power in enumerate(powers):
            word |= power << (16 * h)
        values = [s0] + [part for pair in sd for part in pair]
        for position, value in enumerate(values):
            word |= (value & 0xFFFFFF) << (768 + 24 * position)
        word |= (e & 0xFF) << 984
        word |= int(flagged) << 992
        word |= delay << 1000
        word |= engine << 1016
        word |= index << 1024
        case_lines.append(f"{word:0258x}")

    (folder / "configs.hex").write_text("\n".join(config_lines) + "\n")
    (folder / "phases.hex").write_text("\n".join(phase_lines) + "\n")
    (folder / "cases.hex").write_text("\n".join(case_lines) + "\n")
    (folder / "counts.hex").write_text(f"{len(configs):04x}\n{len(cases):04x}\n")
    print(f"{len(configs)} configurations, {len(cases)} scans")


if __name__ == "__main__":
    main()
