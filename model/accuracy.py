#!/usr/bin/env python3
# ============================================================================
# accuracy.py
# Power word error against double-precision Capon
# ============================================================================

import argparse
import importlib.util
import math
import os
import random
import sys
from multiprocessing import Pool

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
model = None


def load_model(folder, formats=()):
    spec = importlib.util.spec_from_file_location("rim_model", os.path.join(folder, "rim_model.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)

    # format constants of a trial, such as SCAN_BITS=15
    for name, value in formats:
        if not hasattr(module, name):
            raise SystemExit("the model has no format constant " + name)
        setattr(module, name, value)
    if formats and hasattr(module, "recip_table"):
        module.RECIP_TABLE = module.recip_table(module.RECIP_BITS)
    return module


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------
# A record is made as the accumulator makes it: K snapshots of five complex
# sums, each an echo of up to three layers plus noise, scaled and rounded to
# integers, then turned into terms and added with saturation.

KINDS = ("one layer", "two layers", "layers and noise")


def make_record(rng, kind):
    snapshots = rng.randint(1, 64)
    if kind == "one layer":
        layers, noise = 1, 0.0
    elif kind == "two layers":
        layers, noise = 2, 0.0
    else:
        layers, noise = rng.randint(0, 3), 10 ** rng.uniform(-3, 0)
    amplitude = 2 ** rng.uniform(0, 22) / math.sqrt(snapshots)
    angles = [rng.uniform(0, 2 * math.pi) for _ in range(layers)]
    sizes = [10 ** rng.uniform(-1.5, 0) for _ in range(layers)]
    terms = [0] * 25
    for _ in range(snapshots):
        starts = [rng.uniform(0, 2 * math.pi) for _ in range(layers)]
        z = []
        for k in range(5):
            value = sum(sizes[n] * complex(math.cos(k * angles[n] + starts[n]), math.sin(k * angles[n] + starts[n]))
                        for n in range(layers))
            value += complex(rng.gauss(0, 1), rng.gauss(0, 1)) * noise
            value *= amplitude
            z.append((max(-(1 << 23), min((1 << 23) - 1, round(value.real))),
                      max(-(1 << 23), min((1 << 23) - 1, round(value.imag)))))
        new_terms, clamped = model.cov_terms(z)
        terms, clamped_sum = model.accumulate(terms, new_terms)
        if clamped or clamped_sum:
            return None
    return terms


# ---------------------------------------------------------------------------
# Reference and error
# ---------------------------------------------------------------------------

def loading_of(terms, loading):
    trace = sum(terms[0:5])
    if hasattr(model, "loading_product"):
        return model.loading_product(trace, loading)
    return max((trace * loading) >> 16, 1)


def loaded_matrix(terms, delta):
    matrix = numpy.zeros((5, 5), complex)
    for k in range(5):
        matrix[k, k] = terms[k] + delta
    for p, (m, n) in enumerate(model.PAIRS):
        matrix[m, n] = complex(terms[5 + 2 * p], terms[6 + 2 * p])
        matrix[n, m] = matrix[m, n].conjugate()
    return matrix


def reference_powers(matrix, scan_start, scan_step):
    inverse = numpy.linalg.inv(matrix)
    powers = []
    for h in range(model.HEIGHTS):
        theta = ((scan_start + h * scan_step) & 0xFFFF) * 2 * math.pi / 65536
        steering = numpy.exp(1j * theta * numpy.arange(5))
        powers.append(1.0 / numpy.real(steering.conj() @ inverse @ steering))
    return powers


def word_value(word):
    return (1 + (word & 0x7FF) / 2048) * 2.0 ** (word >> 11)


def word_error(word, power):
    """Error in dB, or None for a limit word whose power lies beyond that limit."""
    if word == 0:
        return None if power < 1.0 else 10 * math.log10(1.0 / power)
    if word == 0xFFFF:
        return None if power >= 2.0 ** 32 else 10 * math.log10(2.0 ** 32 / power)
    value = word_value(word)
    if power < 1.0:
        power = 1.0
    if power >= 2.0 ** 32:
        power = 2.0 ** 32
    return 10 * math.log10(value / power)


def record_errors(terms, loading, scan_start, scan_step):
    """dB errors of the 48 words, or None outside the requirement's domain."""
    delta = loading_of(terms, loading)
    matrix = loaded_matrix(terms, delta)
    if numpy.linalg.eigvalsh(matrix).min() < 0.5 * delta:
        return None
    row0, row1 = model.pack_record(terms, False, False)
    words = model.engine_gate(row0, row1, scan_start, scan_step, loading)
    errors = [word_error(w, p) for w, p in zip(words, reference_powers(matrix, scan_start, scan_step))]
    return [error for error in errors if error is not None]


# ---------------------------------------------------------------------------
# Random records, one job per loading and seed
# ---------------------------------------------------------------------------

def random_job(arguments):
    folder, formats, loading, seed, count = arguments
    global model
    model = load_model(folder, formats)
    rng = random.Random(seed)
    errors = []
    outside = 0
    while count > 0:
        terms = make_record(rng, rng.choice(KINDS))
        if terms is None:
            continue
        count -= 1
        scan_start = rng.randint(0, 65535)
        scan_step = rng.choice([0x0400, 0x0555, rng.randint(0, 65535)])
        found = record_errors(terms, loading, scan_start, scan_step)
        if found is None:
            outside += 1
            continue
        errors += found
    return errors, outside


# ---------------------------------------------------------------------------
# Bench case records
# ---------------------------------------------------------------------------

def case_errors(folder, formats):
    global model
    model = load_model(folder, formats)
    sys.path.insert(0, folder)
    import gen_cases
    rows = []
    for name, builder in gen_cases.CASES:
        config, dwells = builder()
        configs = config if isinstance(config, list) else [config] * len(dwells)
        errors = []
        outside = 0
        flagged = 0
        for c, samples in zip(configs, dwells):
            block = model.Block(**c)
            records, _ = block.run_dwell(samples)
            for row0, row1 in records:
                terms, flag0, flag1 = model.unpack_record(row0, row1)
                if flag0 or flag1:
                    flagged += 1
                    continue
                found = record_errors(terms, c["loading"], c["scan_start"], c["scan_step"])
                if found is None:
                    outside += 1
                    continue
                errors += found
        rows.append((name, errors, outside, flagged))
    return rows


# ---------------------------------------------------------------------------
# Directed records
# ---------------------------------------------------------------------------
# Worst cases that random records seldom draw: one carrier alone, whose
# loaded matrix has four eigenvalues at the loading and the largest inverse
# for its normalisation, at every trace up to 4096 and 64 traces an octave
# above; a record with an eigenvalue near half the loading; and a record
# whose condition number is what the smallest loading allows.

EDGE_RECORD = [0] * 25
EDGE_RECORD[0], EDGE_RECORD[2], EDGE_RECORD[13] = 1016017, 25925, 25925
CONDITION_RECORD = [251064, 24996, 13505, 48093, 16902, 26517, 74649, -34708, 46753, -97631, -50423, 20240,
                    -61918, 10235, 15258, -25304, 23703, -16272, -12558, 4107, 25152, -14329, 4791, 4565, 28143]


def directed_records():
    traces = list(range(1, 4097))
    traces += sorted({int(4096 * 2 ** (n / 64)) for n in range(1, 64 * 11)} - set(traces))
    records = [("one carrier", [t] + [0] * 24, 0, 0x0400) for t in traces if t < 1 << 23]
    records.append(("eigenvalue near delta/2", EDGE_RECORD, 0, 0x0400))
    for start in range(0, 65536, 997):
        records.append(("condition limit", CONDITION_RECORD, start, 0x0020))
    return records


def directed_job(arguments):
    folder, formats, loading, part, parts = arguments
    global model
    model = load_model(folder, formats)
    found = {}
    for index, (name, terms, scan_start, scan_step) in enumerate(directed_records()):
        if index % parts != part:
            continue
        errors = record_errors(terms, loading, scan_start, scan_step)
        entry = found.setdefault(name, [[], 0])
        if errors is None:
            entry[1] += 1
        else:
            entry[0] += errors
    return found


def summary(errors):
    values = numpy.abs(numpy.array(errors)) if errors else numpy.zeros(1)
    return (len(errors), float(values.max()), float(numpy.percentile(values, 99.9)),
            float(numpy.percentile(values, 99)), float(numpy.median(values)))


def main():
    parser = argparse.ArgumentParser(description="Measure the power words against double-precision Capon.")
    parser.add_argument("--model", default=HERE, help="folder of the rim_model.py to measure")
    parser.add_argument("--records", type=int, default=2000, help="random records for each LOADING")
    parser.add_argument("--loadings", default="0,1024,2047,2048,4096,16384,65535")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bound", type=float, default=0.1, help="bound in dB; exit 1 above it")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="trial value of a format constant of the model")
    arguments = parser.parse_args()

    folder = os.path.abspath(arguments.model)
    formats = tuple((item.split("=")[0], int(item.split("=")[1], 0)) for item in arguments.set)
    loadings = [int(x, 0) for x in arguments.loadings.split(",")]
    parts = 4
    jobs = [(folder, formats, loading, arguments.seed * 1000003 + 7919 * loading + part, arguments.records // parts)
            for loading in loadings for part in range(parts)]
    with Pool(arguments.jobs) as pool:
        results = pool.map(random_job, jobs)

    worst = 0.0
    print("%-22s %8s %8s %9s %9s %9s %9s" % ("records", "heights", "outside", "max dB", "99.9% dB", "99% dB", "median"))
    for index, loading in enumerate(loadings):
        errors = sum((results[parts * index + n][0] for n in range(parts)), [])
        outside = sum(results[parts * index + n][1] for n in range(parts))
        count, largest, p999, p99, median = summary(errors)
        worst = max(worst, largest)
        print("LOADING %-14d %8d %8d %9.4f %9.4f %9.4f %9.4f" % (loading, count, outside, largest, p999, p99, median))

    directed = [(folder, formats, loading, part, arguments.jobs) for loading in loadings for part in range(arguments.jobs)]
    with Pool(arguments.jobs) as pool:
        found = pool.map(directed_job, directed)
    for index, loading in enumerate(loadings):
        merged = {}
        for part in range(arguments.jobs):
            for name, (errors, outside) in found[index * arguments.jobs + part].items():
                entry = merged.setdefault(name, [[], 0])
                entry[0] += errors
                entry[1] += outside
        for name, (errors, outside) in merged.items():
            count, largest, p999, p99, median = summary(errors)
            worst = max(worst, largest)
            print("%-23s %7d %8d %8d %9.4f %9.4f %9.4f %9.4f" % (name, loading, count, outside, largest, p999, p99, median))

    for name, errors, outside, flagged in case_errors(folder, formats):
        count, largest, p999, p99, median = summary(errors)
        worst = max(worst, largest)
        print("case %-17s %8d %8d %9.4f %9.4f %9.4f %9.4f   flagged %d" % (name, count, outside, largest, p999, p99, median, flagged))

    print("worst %.4f dB against a bound of %.4f dB" % (worst, arguments.bound))
    sys.exit(0 if worst <= arguments.bound else 1)


if __name__ == "__main__":
    main()
