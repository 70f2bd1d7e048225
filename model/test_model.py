# ============================================================================
# test_model.py
# Self-checks of the reference model
# ============================================================================

import cmath
import functools
import math
import random

import pytest

import rim_model as model


# ---------------------------------------------------------------------------
# Floating-point helpers
# ---------------------------------------------------------------------------

def invert(matrix):
    """Gauss-Jordan inverse of a small complex matrix with partial pivoting."""
    size = len(matrix)
    work = [list(row) + [1.0 if i == j else 0.0 for j in range(size)] for i, row in enumerate(matrix)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(work[r][col]))
        work[col], work[pivot] = work[pivot], work[col]
        scale = work[col][col]
        work[col] = [x / scale for x in work[col]]
        for r in range(size):
            if r != col:
                factor = work[r][col]
                work[r] = [x - factor * y for x, y in zip(work[r], work[col])]
    return [row[size:] for row in work]


def random_hermitian(rng, snapshots=8, peak=4.0e5):
    columns = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(snapshots)] for _ in range(5)]
    matrix = [[sum(x * y.conjugate() for x, y in zip(columns[m], columns[n])) for n in range(5)] for m in range(5)]
    largest = max(abs(x) for row in matrix for x in row)
    return [[x * peak / largest for x in row] for row in matrix]


def terms_of(matrix):
    terms = [int(round(matrix[k][k].real)) for k in range(5)]
    for m, n in model.PAIRS:
        terms += [int(round(matrix[m][n].real)), int(round(matrix[m][n].imag))]
    return terms


def matrix_of_terms(terms):
    matrix = [[0j] * 5 for _ in range(5)]
    for k in range(5):
        matrix[k][k] = complex(terms[k], 0)
    for p, (m, n) in enumerate(model.PAIRS):
        matrix[m][n] = complex(terms[5 + 2 * p], terms[6 + 2 * p])
        matrix[n][m] = matrix[m][n].conjugate()
    return matrix


def full_matrix(a):
    """Upper-triangle Q7.13 structure as a full complex matrix of reals."""
    matrix = [[0j] * 5 for _ in range(5)]
    for i in range(5):
        matrix[i][i] = complex(a[i][i] / 2**model.FRACTION, 0)
        for j in range(i + 1, 5):
            matrix[i][j] = complex(a[i][j][0], a[i][j][1]) / 2**model.FRACTION
            matrix[j][i] = matrix[i][j].conjugate()
    return matrix


def power_value(word):
    if word == 0:
        return 0.0
    return (1 + (word & 0x7FF) / 2048) * 2.0 ** (word >> 11)


# ---------------------------------------------------------------------------
# Sine and cosine
# ---------------------------------------------------------------------------

def test_sine_table_ends():
    assert model.SIN[0] == 0
    assert model.SIN[128] == 11585
    assert model.SIN[256] == 16384
    assert len(model.SIN) == 257


def test_sincos_against_math():
    step = 2 * math.pi / 1024
    for phase in range(65536):
        c, s = model.sincos(phase)
        angle = step * (phase >> 6)
        assert abs(c - 16384 * math.cos(angle)) <= 0.5 + 1e-9, phase
        assert abs(s - 16384 * math.sin(angle)) <= 0.5 + 1e-9, phase
        exact = 2 * math.pi * phase / 65536
        assert abs(c - 16384 * math.cos(exact)) <= 16384 * step + 1.0
        assert abs(s - 16384 * math.sin(exact)) <= 16384 * step + 1.0


# ---------------------------------------------------------------------------
# Demodulator
# ---------------------------------------------------------------------------

def test_rotate_against_complex_product():
    rng = random.Random(11)
    for _ in range(5000):
        i = rng.randint(-32768, 32767)
        q = rng.randint(-32768, 32767)
        phase = rng.randint(0, 65535)
        c, s = model.sincos(phase)
        expected = complex(i, q) * complex(c, -s) / 16384
        rotated_i, rotated_q = model.rotate(i, q, phase)
        assert abs(rotated_i - expected.real) <= 0.5
        assert abs(rotated_q - expected.imag) <= 0.5
        assert -(1 << 17) <= rotated_i < (1 << 17)
        assert -(1 << 17) <= rotated_q < (1 << 17)


def test_rotate_removes_phase():
    phase = 0x2345
    angle = 2 * math.pi * phase / 65536
    sample = 20000 * cmath.exp(1j * angle)
    rotated = model.rotate(int(round(sample.real)), int(round(sample.imag)), phase)
    assert abs(rotated[0] - 20000) < 150
    assert abs(rotated[1]) < 150


def test_demod_coherent_interval():
    demod = model.Demodulator()
    demod.start_dwell()
    phases = [0, 0x4000, 0x8000, 0xC000, 0x1000]
    emitted = []
    for pulse in range(10):
        carrier = pulse % 5
        for gate in range(3):
            z = demod.sample(gate, carrier, 100 * (gate + 1), -7 * carrier, 3, 2, phases)
            if z is not None:
                emitted.append((pulse, gate, z))
    assert [(p, g) for p, g, _ in emitted] == [(9, 0), (9, 1), (9, 2)]
    for _, gate, z in emitted:
        for carrier in range(5):
            rotated = model.rotate(100 * (gate + 1), -7 * carrier, phases[carrier])
            assert z[carrier] == (2 * rotated[0], 2 * rotated[1])
    assert all(row == [(0, 0)] * 5 for row in demod.store[:3])


def test_demod_partial_sums_do_not_carry():
    demod = model.Demodulator()
    phases = [0] * 5
    demod.start_dwell()
    for pulse in range(7):
        demod.sample(0, pulse % 5, 1000, 1000, 1, 2, phases)
    assert demod.store[0][0] == (2000, 2000)
    demod.start_dwell()
    emitted = []
    for pulse in range(10):
        z = demod.sample(0, pulse % 5, 3, -3, 1, 2, phases)
        if z is not None:
            emitted.append(z)
    assert emitted == [[(6, -6)] * 5]


# ---------------------------------------------------------------------------
# Covariance
# ---------------------------------------------------------------------------

def test_cov_terms_against_complex_product():
    rng = random.Random(5)
    for _ in range(500):
        z = [(rng.randint(-500000, 500000), rng.randint(-500000, 500000)) for _ in range(5)]
        terms, flag = model.cov_terms(z)
        assert not flag
        values = [complex(i, q) for i, q in z]
        for k in range(5):
            assert abs(terms[k] - abs(values[k]) ** 2 / 65536) <= 0.5
        for p, (m, n) in enumerate(model.PAIRS):
            product = values[m] * values[n].conjugate() / 65536
            assert abs(terms[5 + 2 * p] - product.real) <= 0.5
            assert abs(terms[6 + 2 * p] - product.imag) <= 0.5


def test_cov_terms_clamp_threshold():
    # I*I = 2^39 - 32768 rounds to 2^23, one above the largest term.
    below = [(741455, 0)] + [(0, 0)] * 4
    terms, flag = model.cov_terms(below)
    assert terms[0] == (741455 * 741455 + 32768) >> 16
    assert not flag
    above = [(741456, 0)] + [(0, 0)] * 4
    terms, flag = model.cov_terms(above)
    assert terms[0] == (1 << 23) - 1
    assert flag


def test_accumulate_saturates():
    record = [8000000] + [0] * 23 + [-8000000]
    terms = [400000] + [1] * 23 + [-400000]
    total, flag = model.accumulate(record, terms)
    assert total[0] == (1 << 23) - 1
    assert total[24] == -(1 << 23)
    assert total[1:24] == [1] * 23
    assert flag
    total, flag = model.accumulate([0] * 25, terms)
    assert total == terms
    assert not flag


def test_record_pack_round_trip():
    rng = random.Random(3)
    for _ in range(200):
        terms = [rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(25)]
        flag0 = rng.random() < 0.5
        flag1 = rng.random() < 0.5
        row0, row1 = model.pack_record(terms, flag0, flag1)
        assert row0 >> 313 == 0
        assert row1 >> 289 == 0
        assert model.unpack_record(row0, row1) == (terms, flag0, flag1)
    row0, row1 = model.pack_record([0] * 12 + [-1] + [0] * 11 + [1], True, False)
    assert row0 == (1 << 312) | (0xFFFFFF << 288)
    assert row1 == 1 << 264


# ---------------------------------------------------------------------------
# Reciprocal
# ---------------------------------------------------------------------------

RECIP_BOUND = 2.0 ** -10.4


@functools.lru_cache(maxsize=1)
def recip_survey():
    """Worst relative error and the mantissas whose y leaves 2^(P-1) .. 2^P - 1."""
    bits = model.RECIP_BITS
    worst = 0.0
    outside = []
    for m in range(1 << (bits - 1), 1 << bits):
        y, k = model.recip(m)
        assert k == bits - 1
        error = abs(y * m - (1 << (2 * bits - 1))) / (1 << (2 * bits - 1))
        worst = max(worst, error)
        if y < 1 << (bits - 1) or y >= 1 << bits:
            outside.append((m, y))
    return worst, outside


def test_recip_table():
    bits = model.RECIP_BITS
    assert model.RECIP_TABLE[0] == 4080
    assert model.RECIP_TABLE[127] == 2052
    assert len(model.RECIP_TABLE) == 128
    for i, value in enumerate(model.RECIP_TABLE):
        assert value < 1 << bits
        assert abs(value - 2 ** (bits + 7) / (128 + i + 0.5)) <= 0.5


def test_recip_relative_error():
    worst, _ = recip_survey()
    assert worst < RECIP_BOUND


def test_recip_scales_with_exponent():
    rng = random.Random(9)
    for _ in range(2000):
        x = rng.randint(1, (1 << 40))
        y, k = model.recip(x)
        assert k == x.bit_length() - 1
        assert abs(y * x / 2.0 ** (model.RECIP_BITS + k) - 1) < RECIP_BOUND


# Every mantissa gives y in range, so the core needs no clamp.
def test_recip_output_range():
    _, outside = recip_survey()
    assert outside == []


def test_power_word_near_mantissa_top():
    m = (1 << 15) - 1
    powers = model.scan_powers(m, [(0, 0)] * 4, 0, 0, 0)
    expected = 2.0 ** 36 / m
    assert abs(power_value(powers[0]) / expected - 1) < 0.01


def test_recipq():
    largest = (1 << (model.WORD - 1)) - 1
    for d in [1, 2, 3, 127, 129, 1 << 12, (1 << 13) - 1, 1 << 13, 300000, largest]:
        r = model.recipq(d)
        expected = 2.0 ** (2 * model.FRACTION) / d
        if expected >= largest:
            assert r == largest
        else:
            assert abs(r - expected) <= expected * RECIP_BOUND + 1
    assert model.recipq(0) == model.recipq(1)
    assert model.recipq(-5) == model.recipq(1)


# ---------------------------------------------------------------------------
# Sweep
# ---------------------------------------------------------------------------

SWEEP_BOUND = 2.0e-3


def test_sweep_pivot_diagonal():
    a = [[None] * 5 for _ in range(5)]
    for i in range(5):
        a[i][i] = (1 << 12) * (i + 1)
        for j in range(i + 1, 5):
            a[i][j] = (0, 0)
    swept = model.sweep_pivot(a, 2)
    assert swept[2][2] == -model.recipq(3 << 12)
    assert all(swept[i][i] == a[i][i] for i in range(5) if i != 2)
    assert a[2][2] == 3 << 12


def test_sweep_against_float_inverse():
    rng = random.Random(21)
    worst = 0.0
    for _ in range(300):
        terms = terms_of(random_hermitian(rng))
        a, _ = model.engine_prepare(terms, 0x1000)
        reference = invert(full_matrix(a))
        result = full_matrix(model.sweep(a))
        largest = max(abs(x) for row in reference for x in row)
        error = max(abs(result[i][j] + reference[i][j]) for i in range(5) for j in range(5))
        worst = max(worst, error / largest)
    assert worst < SWEEP_BOUND


def test_engine_prepare_normalises():
    rng = random.Random(4)
    for _ in range(200):
        terms = terms_of(random_hermitian(rng, peak=10 ** rng.uniform(0, 6.9)))
        a, e = model.engine_prepare(terms, 0x1000)
        assert -3 <= e <= 22
        assert (1 << 12) <= max(a[k][k] for k in range(5)) < (1 << 13)


# ---------------------------------------------------------------------------
# Whole engine against a floating-point Capon power
# ---------------------------------------------------------------------------

# Measures the power words against a floating-point Capon power of the same
# loaded matrix, whose steering vector takes the sine table's phases in steps
# of 1/1024 turn. The scan interpolates to the full phase, so the figure holds
# that phase step as well as the engine's rounding.
CAPON_BOUND = 0.01


def capon_power(terms, loading, theta):
    """1 / (a^H (R + delta I)^-1 a) with the steering phases of the sine table."""
    matrix = matrix_of_terms(terms)
    delta = model.loading_product(sum(terms[0:5]), loading)
    for k in range(5):
        matrix[k][k] += delta
    inverse = invert(matrix)
    steering = [1.0 + 0j]
    for d in range(1, 5):
        c, s = model.sincos((d * theta) & 0xFFFF)
        steering.append(complex(c, s) / 16384)
    denominator = 0j
    for m in range(5):
        for n in range(5):
            lag = n - m
            phase = steering[abs(lag)] if lag >= 0 else steering[-lag].conjugate()
            denominator += inverse[m][n] * phase
    return 1 / denominator.real


def test_engine_gate_against_capon():
    rng = random.Random(77)
    worst = 0.0
    checked = 0
    for trial in range(60):
        peak = 10 ** rng.uniform(1, 6.8)
        matrix = random_hermitian(rng, snapshots=6, peak=peak)
        terms = terms_of(matrix)
        loading = rng.choice([0x0400, 0x0800, 0x1000, 0x4000])
        start = rng.randint(0, 65535)
        step = rng.randint(0, 4095)
        row0, row1 = model.pack_record(terms, False, False)
        powers = model.engine_gate(row0, row1, start, step, loading)
        for h in range(48):
            expected = capon_power(terms, loading, (start + h * step) & 0xFFFF)
            if expected < 4:
                continue
            worst = max(worst, abs(power_value(powers[h]) / expected - 1))
            checked += 1
    assert checked > 2000
    assert worst < CAPON_BOUND


def test_engine_gate_point_source_peak():
    z_phase = 0x0C00
    theta_list = [(h * 0x0100) & 0xFFFF for h in range(48)]
    terms = [0] * 25
    for snapshot in range(5):
        common = cmath.exp(1j * 2 * math.pi * snapshot / 5)
        z = []
        for k in range(5):
            value = 300000 * common * cmath.exp(2j * math.pi * k * z_phase / 65536)
            z.append((int(round(value.real)), int(round(value.imag))))
        new_terms, flag = model.cov_terms(z)
        assert not flag
        terms, flag = model.accumulate(terms, new_terms)
        assert not flag
    row0, row1 = model.pack_record(terms, False, False)
    powers = model.engine_gate(row0, row1, 0, 0x0100, 0x0800)
    assert theta_list[powers.index(max(powers))] == z_phase


def test_saturated_record_gives_overflow():
    block = model.Block(gate_count=2, coh_len=17)
    samples = []
    for pulse in range(85):
        samples.append((0, pulse % 5, 32767, 32767))
        samples.append((1, pulse % 5, 100, -100))
    records, packets = block.run_dwell(samples)
    _, flag0, _ = model.unpack_record(*records[0])
    assert flag0
    assert packets[0][1] == [0xFFFFFFFFFFFFFFFF] * 12
    assert packets[1][1] != [0xFFFFFFFFFFFFFFFF] * 12
    for flags in [(True, False), (False, True)]:
        row0, row1 = model.pack_record([0] * 25, *flags)
        assert model.engine_gate(row0, row1, 0, 0x400, 0x1000) == [0xFFFF] * 48


def test_empty_record_gives_zero():
    assert model.engine_gate(0, 0, 0, 0x400, 0x1000) == [0] * 48


# ---------------------------------------------------------------------------
# Dwell simulation
# ---------------------------------------------------------------------------

def test_block_filters_and_order():
    block = model.Block(gate_count=3, coh_len=1)
    samples = []
    for pulse in range(5):
        for gate in range(5):
            samples.append((gate, pulse % 5, 5000, 2000))
        samples.append((1, 5 + pulse % 3, 30000, 30000))
    records, packets = block.run_dwell(samples)
    assert len(records) == 3
    assert [gate for gate, _ in packets] == [0, 1, 2]
    assert all(len(beats) == 12 for _, beats in packets)
    assert records[0] == records[1] == records[2]
    terms, flag0, flag1 = model.unpack_record(*records[0])
    assert terms[0] == (5000 * 5000 + 2000 * 2000 + 32768) >> 16
    assert not flag0 and not flag1
    assert block.records[0] == ([0] * 25, False, False)


def test_block_effective_values():
    assert model.effective_gate_count(0) == 256
    assert model.effective_gate_count(257) == 256
    assert model.effective_gate_count(0x201) == 1
    assert model.effective_coh_len(0) == 64
    assert model.effective_coh_len(65) == 64
    assert model.effective_coh_len(0x85) == 5


def test_packet_beats_layout():
    beats = model.packet_beats(list(range(48)))
    assert beats[0] == 0x0003000200010000
    assert beats[11] == (47 << 48) | (46 << 32) | (45 << 16) | 44
