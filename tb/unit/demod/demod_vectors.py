#!/usr/bin/env python3
# ============================================================================
# demod_vectors.py
# Demodulator unit test commands from the reference model
# ============================================================================
"""Writes the command stream of the demodulator unit testbench.

Every command is one 328-bit word of commands.hex:
{op[7:0], a[15:0], b[15:0], c[15:0], d[15:0], data[255:0]}.
The script follows the sample filters cycle by cycle and runs every accepted
sample through the reference model, so each expected z carries the cycle in
which the testbench must see it. Bit 0 of a drive's data is set when the
filters accept its sample. The end command carries the number of samples
that reach the demodulator in the cycle of an accepted dwell_start.
"""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import rim_model as model  # noqa: E402

OP_END = 0x00
OP_RESET = 0x01
OP_CONFIG = 0x02
OP_DRIVE = 0x03
OP_IDLE = 0x04
OP_POKE = 0x05
OP_EXPECT_Z = 0x06
OP_CHECK = 0x07

RESET_LOW_CYCLES = 10
RESET_WAIT_CYCLES = 270
CHECK_CYCLES = 10
Z_LATENCY = 7
SLOT = 8


# ---------------------------------------------------------------------------
# Command stream with the filters of the sample input
# ---------------------------------------------------------------------------

class Stream:
    def __init__(self):
        self.words = []
        self.cycle = 0
        self.demod = model.Demodulator()
        self.gate_count = 256
        self.coh_len = 1
        self.phases = [0] * 5
        self.dwell_open = False
        self.last_accept = None
        self.z_total = 0
        self.overruns = 0
        self.accepted = 0
        self.dropped = {"gate": 0, "carrier": 0, "rate": 0, "window": 0}
        self.clamped = 0
        self.meetings = 0

    def emit(self, op, a=0, b=0, c=0, d=0, data=0):
        word = op
        for field in (a, b, c, d):
            word = (word << 16) | (field & 0xFFFF)
        word = (word << 256) | (data & ((1 << 256) - 1))
        self.words.append(word)

    def reset(self, fill):
        self.emit(OP_RESET, a=int(fill))
        self.cycle += RESET_LOW_CYCLES + RESET_WAIT_CYCLES
        self.demod = model.Demodulator()
        self.dwell_open = False
        self.last_accept = None

    def config(self, gate_count, coh_len, phases):
        self.gate_count = gate_count
        self.coh_len = coh_len
        self.phases = list(phases)
        data = 0
        for carrier, phase in enumerate(phases):
            data |= phase << (16 * carrier)
        self.emit(OP_CONFIG, a=gate_count, b=coh_len, data=data)

    def idle(self, cycles):
        if cycles > 0:
            self.emit(OP_IDLE, a=cycles)
            self.cycle += cycles

    def drive(self, sample=None, start=False, end=False):
        """One port cycle: an optional sample (i, q, gate, carrier) and strobes."""
        start_accepted = start and not self.dwell_open
        if start_accepted:
            self.demod.start_dwell()

        # The sample input delays a sample one cycle more than dwell_start, so
        # a sample accepted in the port cycle before reaches the demodulator
        # together with the accepted dwell_start.
        if start_accepted and self.last_accept == self.cycle - 1:
            self.meetings += 1

        window = self.dwell_open or start_accepted
        flags = (int(sample is not None) << 2) | (int(start) << 1) | int(end)
        i = q = gate = carrier = 0
        if sample is not None:
            i, q, gate, carrier = sample
        self.emit(OP_DRIVE, a=flags, b=i, c=q, d=(gate << 8) | carrier)
        index = len(self.words) - 1

        if sample is not None and self.filter_sample(window, i, q, gate, carrier):
            self.words[index] |= 1

        if start_accepted:
            self.dwell_open = True
        if end and self.dwell_open:
            self.dwell_open = False
        self.cycle += 1

    def filter_sample(self, window, i, q, gate, carrier):
        rate_ok = self.last_accept is None or self.cycle - self.last_accept >= SLOT
        if not window:
            self.dropped["window"] += 1
            return False
        if gate >= self.gate_count:
            self.dropped["gate"] += 1
            return False
        if carrier > 4:
            self.dropped["carrier"] += 1
            return False
        if not rate_ok:
            self.dropped["rate"] += 1
            self.overruns += 1
            return False
        self.accepted += 1
        self.last_accept = self.cycle
        i = model.to_signed(i, 16)
        q = model.to_signed(q, 16)
        if gate in self.demod.live and self.demod.pulse[carrier] != 0:
            rotated = model.rotate(i, q, self.phases[carrier])
            total = [old + term for old, term in zip(self.demod.store[gate][carrier], rotated)]
            self.clamped += sum(not -(1 << 23) <= value < 1 << 23 for value in total)
        z = self.demod.sample(gate, carrier, i, q, self.gate_count, self.coh_len, self.phases)
        if z is not None:
            self.z_total += 1
            when = self.cycle + Z_LATENCY
            self.emit(OP_EXPECT_Z, a=gate, b=when >> 16, c=when & 0xFFFF,
                      data=model.pack_demod_row(z))
        return True

    def sample(self, i, q, gate, carrier, gap=SLOT, start=False, end=False):
        """A sample that follows the previous command after gap - 1 idle cycles."""
        self.idle(gap - 1)
        self.drive((i & 0xFFFF, q & 0xFFFF, gate, carrier), start=start, end=end)

    def poke(self, gate, row):
        """Set a store row behind the demodulator's back, in RTL and model."""
        # A row that no sample of the dwell has read yet is taken as zero
        if gate not in self.demod.live:
            sys.exit(f"poke of gate {gate} before its first sample of the dwell is lost")
        self.demod.store[gate] = [tuple(pair) for pair in row]
        self.emit(OP_POKE, a=gate, data=model.pack_demod_row(row))

    def check(self):
        self.emit(OP_CHECK, a=self.z_total, b=self.overruns, c=self.accepted, d=self.clamped)
        self.cycle += CHECK_CYCLES

    def finish(self):
        self.check()
        self.emit(OP_END, a=self.meetings)


# ---------------------------------------------------------------------------
# Sequences
# ---------------------------------------------------------------------------

def random_value(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([-32768, 32767, -32767, 0, 1, -1])
    return rng.randint(-32768, 32767)


def interval_dwell(stream, rng, intervals, gap_low=SLOT, gap_high=SLOT + 4, close=True):
    """Pulses in order pulse, carrier, gate; every sample legal."""
    stream.drive(start=True)
    for _ in range(intervals * stream.coh_len):
        for carrier in range(5):
            for gate in range(stream.gate_count):
                stream.sample(random_value(rng), random_value(rng), gate, carrier,
                              gap=rng.randint(gap_low, gap_high))
    if close:
        stream.idle(rng.randint(0, 3))
        stream.drive(end=True)
    stream.idle(12)


def shuffled_dwell(stream, rng, intervals):
    """Carriers of one pulse in random order, gates in order."""
    stream.drive(start=True)
    for _ in range(intervals * stream.coh_len):
        carriers = list(range(5))
        rng.shuffle(carriers)
        for carrier in carriers:
            for gate in range(stream.gate_count):
                stream.sample(random_value(rng), random_value(rng), gate, carrier,
                              gap=rng.randint(SLOT, SLOT + 2))
    stream.drive(end=True)
    stream.idle(12)


def dropped_dwell(stream, rng):
    """Illegal samples among legal ones, and samples outside the window."""
    # Before the window opens
    for _ in range(4):
        stream.sample(random_value(rng), random_value(rng), 0, rng.randint(0, 4))
    stream.idle(SLOT)

    # Sample in the cycle of dwell_start is inside the window
    stream.drive((random_value(rng) & 0xFFFF, random_value(rng) & 0xFFFF, 0, 0), start=True)
    for _ in range(3 * stream.coh_len):
        for carrier in range(5):
            for gate in range(stream.gate_count):
                kind = rng.random()
                if kind < 0.15:
                    stream.sample(random_value(rng), random_value(rng),
                                  rng.randint(stream.gate_count, 255), carrier)
                elif kind < 0.3:
                    stream.sample(random_value(rng), random_value(rng), gate, rng.randint(5, 7))
                elif kind < 0.45:
                    # A second sample too early, then the legal one a slot later
                    stream.sample(random_value(rng), random_value(rng), gate, carrier)
                    stream.sample(random_value(rng), random_value(rng), gate, carrier,
                                  gap=rng.randint(1, SLOT - 1))
                    stream.idle(SLOT)
                    stream.sample(random_value(rng), random_value(rng), gate, carrier, gap=1)
                    continue
                stream.sample(random_value(rng), random_value(rng), gate, carrier,
                              gap=rng.randint(SLOT, SLOT + 3))

    # Gate at the count's boundary, and illegal samples inside the rate
    # window, which are dropped without an overrun
    for carrier in range(5):
        stream.sample(random_value(rng), random_value(rng), stream.gate_count, carrier)
        stream.sample(random_value(rng), random_value(rng), stream.gate_count - 1, carrier)
        stream.sample(random_value(rng), random_value(rng), stream.gate_count, carrier,
                      gap=rng.randint(1, SLOT - 1))
        stream.sample(random_value(rng), random_value(rng), 0, 5 + carrier % 3, gap=1)
        stream.idle(SLOT)

    # A burst of samples one cycle apart
    stream.sample(random_value(rng), random_value(rng), 0, 0)
    for _ in range(9):
        stream.sample(random_value(rng), random_value(rng), 0, 1, gap=1)

    # Sample in the cycle of dwell_end is inside the window, one right after
    # it is outside and no overrun
    stream.sample(random_value(rng), random_value(rng), 0, 2, end=True)
    stream.sample(random_value(rng), random_value(rng), 0, 3, gap=rng.randint(1, SLOT - 1))
    for _ in range(4):
        stream.sample(random_value(rng), random_value(rng), 0, rng.randint(0, 4))
    stream.idle(12)


def saturation_dwell(stream, rng):
    """Store rows set near full scale so that the second pulse clamps."""
    full = (1 << 23) - 1
    clamped = stream.clamped
    stream.drive(start=True)
    cases = [(full - 5, -full), (-full - 1 + 7, full - 3), (full, full), (-full - 1, -full - 1)]
    for carrier in range(5):
        for gate in range(stream.gate_count):
            stream.sample(random_value(rng), random_value(rng), gate, carrier)
    stream.idle(SLOT)
    for gate in range(stream.gate_count):
        row = [cases[(gate + carrier) % 4] for carrier in range(5)]
        stream.poke(gate, row)
    for pulse in range(1, stream.coh_len):
        for carrier in range(5):
            for gate in range(stream.gate_count):
                value_i = 32767 if (gate + carrier) % 2 == 0 else -32768
                value_q = -32768 if (gate + carrier) % 2 == 0 else 32767
                stream.sample(value_i, value_q, gate, carrier)
    stream.drive(end=True)
    stream.idle(12)
    if stream.clamped == clamped:
        sys.exit("saturation dwell: no sum clamped")


def partial_then_clean(stream, rng):
    """A dwell that stops mid-interval, then a fresh one over the stale sums."""
    stream.drive(start=True)
    for carrier in range(5):
        for gate in range(stream.gate_count):
            stream.sample(random_value(rng), random_value(rng), gate, carrier)
    for carrier in range(3):
        for gate in range(stream.gate_count):
            stream.sample(random_value(rng), random_value(rng), gate, carrier)
    stream.drive(end=True)
    stream.idle(20)
    interval_dwell(stream, rng, 2)


def carried_sums(stream, rng):
    """Sums that a dwell leaves incomplete, then dwells that do not restart them."""
    # A vector that completes before its other carriers have had pulse 0
    stream.config(2, 1, random_phases(rng))
    stream.drive((20000, -20000 & 0xFFFF, 0, 2), start=True)
    stream.drive(end=True)
    stream.idle(20)
    stream.drive((1000, 1000, 0, 4), start=True)
    stream.drive(end=True)
    stream.idle(12)

    # Pulse 0 of every carrier and gate, and no pulse 1
    stream.config(6, 2, random_phases(rng))
    stream.drive(start=True)
    for carrier in range(5):
        for gate in range(stream.gate_count):
            stream.sample(random_value(rng), random_value(rng), gate, carrier)
    stream.drive(end=True)
    stream.idle(20)

    # Carrier 0, pulse 0 of gates 0 to 2 comes before the window opens and
    # that of gate 4 inside the rate window, so these gates start their new
    # sums at carrier 1.
    for gate in range(3):
        stream.sample(random_value(rng), random_value(rng), gate, 0)
    stream.idle(SLOT - 1)
    stream.drive((random_value(rng) & 0xFFFF, random_value(rng) & 0xFFFF, 3, 0), start=True)
    stream.sample(random_value(rng), random_value(rng), 4, 0, gap=3)
    stream.sample(random_value(rng), random_value(rng), 5, 0)
    for carrier in range(1, 5):
        for gate in range(stream.gate_count):
            stream.sample(random_value(rng), random_value(rng), gate, carrier)
    for carrier in range(5):
        for gate in range(stream.gate_count):
            stream.sample(random_value(rng), random_value(rng), gate, carrier)
    stream.drive(end=True)
    stream.idle(12)


def sample_meets_start(stream, rng):
    """Dwells whose last sample reaches the demodulator with the next dwell_start."""
    stream.config(2, 2, random_phases(rng))
    meetings = stream.meetings

    # Gate 0 completes its sums with dwell_end
    stream.drive(start=True)
    for carrier in range(5):
        for gate in range(stream.gate_count):
            stream.sample(random_value(rng), random_value(rng), gate, carrier)
    for carrier in range(4):
        for gate in range(stream.gate_count):
            stream.sample(random_value(rng), random_value(rng), gate, carrier)
    stream.sample(random_value(rng), random_value(rng), 0, 4, end=True)
    stream.drive(start=True)

    # Gate 0 starts at pulse 1 and leaves its sums in the row with dwell_end
    for carrier in range(5):
        stream.sample(random_value(rng), random_value(rng), 1, carrier)
    for carrier in range(3):
        for gate in range(stream.gate_count):
            stream.sample(random_value(rng), random_value(rng), gate, carrier)
    stream.sample(random_value(rng), random_value(rng), 0, 3, end=True)
    stream.drive(start=True)

    # Gate 0 starts at pulse 1 again, so a row left live would add to its sums
    for carrier in range(5):
        stream.sample(random_value(rng), random_value(rng), 1, carrier)
    for carrier in range(5):
        for gate in range(stream.gate_count):
            stream.sample(random_value(rng), random_value(rng), gate, carrier)
    stream.drive(end=True)
    stream.idle(12)
    if stream.meetings != meetings + 2:
        sys.exit("sample_meets_start: a dwell's last sample does not meet dwell_start")


def random_phases(rng):
    phases = [rng.randint(0, 0xFFFF) for _ in range(5)]
    phases[rng.randint(0, 4)] = rng.choice([0x0000, 0x4000, 0x8000, 0xC000, 0xFFFF])
    return phases


def build(seed):
    rng = random.Random(seed)
    stream = Stream()

    stream.reset(fill=True)

    stream.config(1, 1, random_phases(rng))
    interval_dwell(stream, rng, 6)
    stream.check()

    stream.config(5, 1, random_phases(rng))
    interval_dwell(stream, rng, 4)
    stream.check()

    stream.config(1, 3, random_phases(rng))
    interval_dwell(stream, rng, 4)
    stream.check()

    stream.config(5, 3, random_phases(rng))
    interval_dwell(stream, rng, 3)
    shuffled_dwell(stream, rng, 2)
    stream.check()

    partial_then_clean(stream, rng)
    stream.check()

    dropped_dwell(stream, rng)
    stream.check()

    stream.config(1, 3, random_phases(rng))
    dropped_dwell(stream, rng)
    stream.check()

    stream.config(5, 3, random_phases(rng))
    saturation_dwell(stream, rng)
    stream.check()

    # Core reset in mid-dwell, then a dwell with every phase of the table
    stream.config(5, 3, random_phases(rng))
    interval_dwell(stream, rng, 1, close=False)
    stream.reset(fill=True)
    stream.config(1, 1, [0x0000, 0x3FC0, 0x4000, 0xBFFF, 0xFFC0])
    interval_dwell(stream, rng, 8)

    stream.config(256, 1, random_phases(rng))
    interval_dwell(stream, rng, 1)
    stream.check()

    carried_sums(stream, rng)
    stream.check()

    sample_meets_start(stream, rng)
    stream.finish()
    return stream


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder for commands.hex")
    args = parser.parse_args()

    stream = build(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "commands.hex", "w") as handle:
        for word in stream.words:
            handle.write(f"{word:082x}\n")
    print(f"{len(stream.words)} commands, {stream.cycle} cycles, {stream.accepted} accepted, "
          f"{stream.z_total} z ({stream.clamped} clamped sums), {stream.overruns} overruns, "
          f"dropped {stream.dropped}, {stream.meetings} samples meeting dwell_start")


if __name__ == "__main__":
    main()
