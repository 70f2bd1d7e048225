# ============================================================================
# rim_model.py
# Bit-exact reference model of rim_top
# ============================================================================
"""Bit-exact reference model of rim_top.

Follows the arithmetic of the Elbert-RIM specification, section 8, in
Python integers, so the RTL can be compared with it bit for bit. The
engine's matrices are 5x5 lists holding the upper triangle. The diagonal
a[i][i] is an int, a[i][j] for i < j is an (re, im) tuple, and the entries
below the diagonal are None.
"""

# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------

def sat(width, value):
    """Clamp value to a signed width-bit range."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def sat_flag(width, value):
    """Clamp value as sat() does and tell whether it clamped."""
    clamped = sat(width, value)
    return clamped, clamped != value


def shift(value, amount):
    """Shift left for a positive amount, arithmetic right for a negative one."""
    if amount >= 0:
        return value << amount
    return value >> -amount


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# ---------------------------------------------------------------------------
# Engine formats
# ---------------------------------------------------------------------------
WORD = 20            # engine matrix, Q7.13
FRACTION = 13
LOADING_MIN = 4096   # smaller LOADING values act as this one
TRACE_BITS = 20      # trace bits kept for the loading product
SCAN_BITS = 16       # diagonal-sum mantissas in the scan
COS_BITS = 10        # scan cosine and sine, Q10
RECIP_BITS = 12      # reciprocal mantissa y in [2^11, 2^12)
STEP_ANGLE = 201     # 2*pi / 2^16 rad in units of 2^-21, per phase LSB
STEP_CUT = 10        # table bits dropped ahead of the interpolation product


# ---------------------------------------------------------------------------
# Sine and cosine table
# ---------------------------------------------------------------------------

def _sine_table():
    import math
    return [int(math.floor(16384 * math.sin(2 * math.pi * k / 1024) + 0.5)) for k in range(257)]


SIN = _sine_table()


def sincos(phase):
    """Q14 cosine and sine of a 16-bit phase (fraction of a turn)."""
    index = (phase & 0xFFFF) >> 6
    quadrant = index >> 8
    j = index & 255
    if quadrant == 0:
        return SIN[256 - j], SIN[j]
    if quadrant == 1:
        return -SIN[j], SIN[256 - j]
    if quadrant == 2:
        return -SIN[256 - j], -SIN[j]
    return SIN[j], -SIN[256 - j]


# ---------------------------------------------------------------------------
# Demodulator
# ---------------------------------------------------------------------------

def rotate(i, q, phase):
    """Remove a carrier phase offset from one sample (18-bit results)."""
    c, s = sincos(phase)
    rotated_i = (i * c + q * s + 8192) >> 14
    rotated_q = (q * c - i * s + 8192) >> 14
    return rotated_i, rotated_q


class Demodulator:
    """Coherent sums per gate and carrier, with the per-carrier pulse counters.

    The store keeps its rows across dwells as the SRAM does, but a row that
    no sample of the current dwell has reached reads as zero.
    """

    def __init__(self):
        self.store = [[(0, 0)] * 5 for _ in range(256)]
        self.pulse = [0] * 5
        self.live = set()

    def start_dwell(self):
        self.pulse = [0] * 5
        self.live = set()

    def sample(self, gate, carrier, i, q, gate_count, coh_len, phases):
        """Process one accepted sample; return the five sums z when complete."""
        rotated = rotate(i, q, phases[carrier])
        if gate in self.live:
            row = list(self.store[gate])
        else:
            row = [(0, 0)] * 5
            self.live.add(gate)
        if self.pulse[carrier] == 0:
            row[carrier] = rotated
        else:
            old_i, old_q = row[carrier]
            row[carrier] = (sat(24, old_i + rotated[0]), sat(24, old_q + rotated[1]))

        z = None
        if carrier == 4 and self.pulse[4] == coh_len - 1:
            z = row
            self.store[gate] = [(0, 0)] * 5
        else:
            self.store[gate] = row

        if gate == gate_count - 1:
            if self.pulse[carrier] == coh_len - 1:
                self.pulse[carrier] = 0
            else:
                self.pulse[carrier] += 1
        return z


def pack_demod_row(row):
    """Demodulator row as a 256-bit integer (carrier c I at [48c+23:48c])."""
    word = 0
    for carrier, (value_i, value_q) in enumerate(row):
        word |= to_unsigned(value_i, 24) << (48 * carrier)
        word |= to_unsigned(value_q, 24) << (48 * carrier + 24)
    return word


# ---------------------------------------------------------------------------
# Covariance accumulation
# ---------------------------------------------------------------------------

PAIRS = [(m, n) for m in range(5) for n in range(m + 1, 5)]


def _scale(product):
    return sat_flag(24, (product + 32768) >> 16)


def cov_terms_flags(z):
    """Like cov_terms(), with one clamp flag per term."""
    terms = []
    flags = []
    for value_i, value_q in z:
        term, clamped = _scale(value_i * value_i + value_q * value_q)
        terms.append(term)
        flags.append(clamped)
    for m, n in PAIRS:
        i_m, q_m = z[m]
        i_n, q_n = z[n]
        real, clamped_real = _scale(i_m * i_n + q_m * q_n)
        imag, clamped_imag = _scale(q_m * i_n - i_m * q_n)
        terms += [real, imag]
        flags += [clamped_real, clamped_imag]
    return terms, flags


def cov_terms(z):
    """25 scaled outer-product terms of five complex sums, and the clamp flag."""
    terms, flags = cov_terms_flags(z)
    return terms, any(flags)


def accumulate(record_terms, terms):
    """Saturating add of new terms to a record's terms."""
    total = []
    flag = False
    for old, new in zip(record_terms, terms):
        value, clamped = sat_flag(24, old + new)
        total.append(value)
        flag |= clamped
    return total, flag


def accumulate_rows(record_terms, terms, term_flag):
    """Per-row flags of one update: row 0 holds terms 0..12, row 1 terms 13..24.

    A term that clamps in scaling or in the add flags its own row only.
    """
    flags = [False, False]
    total = []
    for t, (old, new) in enumerate(zip(record_terms, terms)):
        value, clamped = sat_flag(24, old + new)
        total.append(value)
        flags[0 if t < 13 else 1] |= clamped or term_flag[t]
    return total, flags


def pack_record(terms, flag0, flag1):
    """Gate record as two 320-bit rows."""
    row0 = 0
    for t in range(13):
        row0 |= to_unsigned(terms[t], 24) << (24 * t)
    row0 |= int(bool(flag0)) << 312
    row1 = 0
    for t in range(13, 25):
        row1 |= to_unsigned(terms[t], 24) << (24 * (t - 13))
    row1 |= int(bool(flag1)) << 288
    return row0, row1


def unpack_record(row0, row1):
    terms = [to_signed(row0 >> (24 * t), 24) for t in range(13)]
    terms += [to_signed(row1 >> (24 * (t - 13)), 24) for t in range(13, 25)]
    return terms, bool((row0 >> 312) & 1), bool((row1 >> 288) & 1)


# ---------------------------------------------------------------------------
# Reciprocal
# ---------------------------------------------------------------------------

# Seeds approximate 2^23/m at the middle of each of the 128 mantissa
# intervals: round(2^19 / (128 + i + 0.5)) = floor(2^20 / (257 + 2i) + 0.5).
def recip_table(bits):
    return [((1 << (bits + 9)) + (257 + 2 * i)) // (2 * (257 + 2 * i)) for i in range(128)]


RECIP_TABLE = recip_table(RECIP_BITS)


def recip(x):
    """Normalised reciprocal: y ~ 2^23 / m, m = x scaled into [2^11, 2^12).

    y lies in [2^11, 2^12) for every m at 12 bits, which the model's tests
    check for all of them.
    """
    if x < 1:
        raise ValueError("recip needs x >= 1")
    bits = RECIP_BITS
    k = x.bit_length() - 1
    m = shift(x, bits - 1 - k)
    seed = RECIP_TABLE[(m >> (bits - 8)) & 127]
    t = ((1 << (2 * bits)) - m * seed) >> (bits - 1)
    y = (seed * t) >> bits
    return y, k


def recipq(d):
    """Q7.13 reciprocal of a Q7.13 pivot."""
    if d <= 0:
        d = 1
    y, k = recip(d)
    n = 2 * FRACTION - RECIP_BITS - k
    if n >= 0:
        return sat(WORD, y << n)
    return y >> -n


# ---------------------------------------------------------------------------
# Engine: loading and normalisation
# ---------------------------------------------------------------------------

def loading_product(trace, loading):
    """Diagonal loading from the trace cut to 20 bits and the effective LOADING.

    Rounded up, so that delta is never below trace * L / 2^16 and the loaded
    matrix's condition number stays below 1 + 2^16 / L for the smallest
    records too.
    """
    loading = max(loading & 0xFFFF, LOADING_MIN)
    cut = max(0, trace.bit_length() - TRACE_BITS)
    delta = ((trace >> cut) * loading + (1 << (16 - cut)) - 1) >> (16 - cut)
    return max(delta, 1)


def engine_prepare(terms, loading):
    """Loaded, normalised Q7.13 matrix (upper triangle) and its exponent e."""
    trace = sum(terms[0:5])
    delta = loading_product(trace, loading)
    diagonal = [terms[k] + delta for k in range(5)]
    largest = max(max(diagonal), 1)
    top = largest.bit_length() - 1
    e = 22 - top
    amount = FRACTION - 1 - top

    a = [[None] * 5 for _ in range(5)]
    for k in range(5):
        a[k][k] = sat(WORD, shift(diagonal[k], amount))
    for p, (m, n) in enumerate(PAIRS):
        real = sat(WORD, shift(terms[5 + 2 * p], amount))
        imag = sat(WORD, shift(terms[6 + 2 * p], amount))
        a[m][n] = (real, imag)
    return a, e


# ---------------------------------------------------------------------------
# Engine: sweep inversion
# ---------------------------------------------------------------------------

def mul(x, y):
    return sat(WORD, (x * y + (1 << (FRACTION - 1))) >> FRACTION)


def sub(x, y):
    return sat(WORD, x - y)


def _column(a, i, k):
    if i < k:
        return a[i][k]
    real, imag = a[k][i]
    return real, -imag


def sweep_pivot(a, k):
    """One pivot of the sweep; returns a new matrix and leaves a unchanged."""
    d = a[k][k]
    if d <= 0:
        d = 1
    r = recipq(d)

    others = [i for i in range(5) if i != k]
    u = {i: _column(a, i, k) for i in others}
    b = {i: (mul(u[i][0], r), mul(u[i][1], r)) for i in others}

    result = [row[:] for row in a]
    for i in others:
        for j in others:
            if j < i:
                continue
            if i == j:
                product = sat(WORD, mul(b[i][0], u[i][0]) + mul(b[i][1], u[i][1]))
                result[i][i] = sub(a[i][i], product)
            else:
                product_real = sat(WORD, mul(b[i][0], u[j][0]) + mul(b[i][1], u[j][1]))
                product_imag = sat(WORD, mul(b[i][1], u[j][0]) - mul(b[i][0], u[j][1]))
                # Held as its conjugate from pivot i to pivot j, so the
                # imaginary part clamps to -2^19 + 1 .. 2^19.
                if i < k < j:
                    imag = -sub(product_imag, a[i][j][1])
                else:
                    imag = sub(a[i][j][1], product_imag)
                result[i][j] = (sub(a[i][j][0], product_real), imag)

    for i in others:
        if i < k:
            result[i][k] = b[i]
        else:
            result[k][i] = (b[i][0], -b[i][1])
    result[k][k] = -r
    return result


def sweep(a):
    """Five pivots in order; the result is -A^-1 in Q7.13."""
    for k in range(5):
        a = sweep_pivot(a, k)
    return a


# ---------------------------------------------------------------------------
# Engine: diagonal sums and scan
# ---------------------------------------------------------------------------

def diag_sums(w):
    s0 = -sum(w[k][k] for k in range(5))
    sd = []
    for d in range(1, 5):
        real = -sum(w[m][m + d][0] for m in range(5 - d))
        imag = -sum(w[m][m + d][1] for m in range(5 - d))
        sd.append((real, imag))
    return s0, sd


HEIGHTS = 48


def scan_scale(s0, sd):
    """Diagonal sums cut to 16-bit mantissas with a shared shift g."""
    values = [s0] + [part for pair in sd for part in pair]
    longest = max((v if v >= 0 else ~v).bit_length() for v in values)
    g = max(0, longest - (SCAN_BITS - 1))
    s0_cut = s0 >> g
    sd_cut = [(re >> g, im >> g) for re, im in sd]
    return s0_cut, sd_cut, g


def scan_sincos(phase):
    """Q12 cosine and sine of a 16-bit phase, the table interpolated to 16 bits."""
    c, s = sincos(phase)
    step = (phase & 63) * STEP_ANGLE
    cut = 21 - STEP_CUT + 14 - COS_BITS
    cosine = ((c << (21 - STEP_CUT)) - (s >> STEP_CUT) * step + (1 << (cut - 1))) >> cut
    sine = ((s << (21 - STEP_CUT)) + (c >> STEP_CUT) * step + (1 << (cut - 1))) >> cut
    return cosine, sine


def scan_power(s0, sd, e, theta, g=0):
    """Power word at one scan phase, from 16-bit sums with shift g."""
    total = 0
    for d in range(1, 5):
        c, s = scan_sincos((d * theta) & 0xFFFF)
        total += sd[d - 1][0] * c - sd[d - 1][1] * s
    denominator = ((s0 << COS_BITS) + 2 * total) >> COS_BITS
    if denominator < 1:
        denominator = 1

    y, k = recip(denominator)
    exponent = 22 + FRACTION - e - k - g
    if exponent < 0:
        return 0
    if exponent > 31:
        return 0xFFFF
    return (exponent << 11) | ((y >> (RECIP_BITS - 12)) & 0x7FF)


def scan_powers(s0, sd, e, scan_start, scan_step):
    s0_cut, sd_cut, g = scan_scale(s0, sd)
    powers = []
    for h in range(HEIGHTS):
        theta = (scan_start + h * scan_step) & 0xFFFF
        powers.append(scan_power(s0_cut, sd_cut, e, theta, g))
    return powers


def engine_gate(row0, row1, scan_start, scan_step, loading):
    """48 power words of one gate record."""
    terms, flag0, flag1 = unpack_record(row0, row1)
    if flag0 or flag1:
        return [0xFFFF] * HEIGHTS
    a, e = engine_prepare(terms, loading)
    w = sweep(a)
    s0, sd = diag_sums(w)
    return scan_powers(s0, sd, e, scan_start, scan_step)


# ---------------------------------------------------------------------------
# Packets
# ---------------------------------------------------------------------------

BEATS = 12


def packet_beats(powers):
    """Twelve 64-bit beats; height 4b+i sits at [16i+15:16i] of beat b."""
    beats = []
    for b in range(BEATS):
        beat = 0
        for i in range(4):
            beat |= (powers[4 * b + i] & 0xFFFF) << (16 * i)
        beats.append(beat)
    return beats


# ---------------------------------------------------------------------------
# Dwell simulation
# ---------------------------------------------------------------------------

def effective_gate_count(register):
    value = register & 0x1FF
    return 256 if value == 0 or value > 256 else value


def effective_coh_len(register):
    value = register & 0x7F
    return 64 if value == 0 or value > 64 else value


class Block:
    """Transaction-level rim_top for whole dwells.

    Configuration values are register values; they are mapped to their
    effective values as the core does. run_dwell() takes the samples that
    reach the filters of the sample input inside one dwell, at a legal rate,
    in arrival order. The demodulator store persists from dwell to dwell, but
    its rows read as zero until a sample of the dwell reaches them. The
    covariance records are cleared by the drain.
    """

    def __init__(self, gate_count=256, coh_len=1, phases=(0, 0, 0, 0, 0),
                 scan_start=0, scan_step=0x0400, loading=0x1000):
        self.demod = Demodulator()
        self.records = [([0] * 25, False, False) for _ in range(256)]
        self.configure(gate_count, coh_len, phases, scan_start, scan_step, loading)

    def configure(self, gate_count, coh_len, phases, scan_start, scan_step, loading):
        self.gate_count = effective_gate_count(gate_count)
        self.coh_len = effective_coh_len(coh_len)
        self.phases = [p & 0xFFFF for p in phases]
        self.scan_start = scan_start & 0xFFFF
        self.scan_step = scan_step & 0xFFFF
        self.loading = loading & 0xFFFF

    def accepts(self, gate, carrier):
        return gate < self.gate_count and carrier <= 4

    def apply_sample(self, gate, carrier, i, q):
        """One sample through filters, demodulator and accumulator."""
        if not self.accepts(gate, carrier):
            return None
        z = self.demod.sample(gate, carrier, to_signed(i, 16), to_signed(q, 16),
                              self.gate_count, self.coh_len, self.phases)
        if z is None:
            return None
        terms, term_flags = cov_terms_flags(z)
        old_terms, flag0, flag1 = self.records[gate]
        total, row_flags = accumulate_rows(old_terms, terms, term_flags)
        self.records[gate] = (total, flag0 or row_flags[0], flag1 or row_flags[1])
        return z

    def record_rows(self, gate):
        terms, flag0, flag1 = self.records[gate]
        return pack_record(terms, flag0, flag1)

    def run_dwell(self, samples):
        """Run one dwell; return (records, packets).

        records is a list of (row0, row1) for gates 0..gate_count-1 at the end
        of the dwell, packets a list of (gate, beats) in output order.
        """
        self.demod.start_dwell()
        for gate, carrier, i, q in samples:
            self.apply_sample(gate, carrier, i, q)

        records = [self.record_rows(g) for g in range(self.gate_count)]
        packets = []
        for g, (row0, row1) in enumerate(records):
            powers = engine_gate(row0, row1, self.scan_start, self.scan_step, self.loading)
            packets.append((g, packet_beats(powers)))
            self.records[g] = ([0] * 25, False, False)
        return records, packets
