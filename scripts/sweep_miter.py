#!/usr/bin/env python3
# ============================================================================
# sweep_miter.py
# Sweep with the pivot registers of mutant 107 beside it
# ============================================================================
"""Write a copy of rim_sweep with a second pair of pivot registers that
follows mutant 107 (pivot_mantissa and pivot_k loaded on every edge), a copy
of every piece of logic that reads them, fed from the second pair, and
assertions that each value leaving those copies equals the one the sweep
takes. Everything else is shared, so a failing assertion is a difference
between the mutant and the sweep as written. The script stops if the pivot
registers, or a signal formed from them, are read anywhere but in the copied
pieces, or if a piece does not read as expected.

With --top the copy is for rim_top, where the drain and the engine clock gate
are in place: the reset start is left to the wrapper, the beat invariants
become the load rule of the drain, and covers of the reads are added. The
mutant then also has its own reciprocal_q, which starts from its own
power-up value, and the read of reciprocal_q in the slot update is checked
under the condition the source gives it."""

import argparse
import re
import sys

LOAD = """\
  always_ff @(posedge clk) begin
    if (next_on && step == 4'd8) begin
      pivot_mantissa <= pivot_mantissa_next;
      pivot_k        <= pivot_top;
    end
  end
"""

SEED = """\
  rim_recip_table u_seed (
    .index (pivot_mantissa[10:4]),
    .value (seed_value)
  );
"""

RECIPROCAL_LOAD = """\
    if (pivot_on && step == 4'd0) begin
      reciprocal_q <= reciprocal;
"""

# First lines of the combinational blocks that are copied whole
BLOCKS = [
    "  always_comb begin\n    correction      =",
    "  always_comb begin\n    for (int unit = 0; unit < 3; unit++) begin\n",
]

# Signals formed from the pivot registers, which must not be read elsewhere
CONTAINED = ["pivot_mantissa", "pivot_k", "seed_value", "reciprocal_wide", "reciprocal"]

# Names of the copies
RENAMED = CONTAINED + ["pivot_y", "correction", "mult_a", "mult_b", "mult_raw", "u_seed"]

CHECKS = """\
  // ---------------------------------------------------------------------------
  // Pivot registers of mutant 107
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (1'b1) begin
      mutant_pivot_mantissa <= pivot_mantissa_next;
      mutant_pivot_k        <= pivot_top;
    end
  end

  // The run starts in the engine reset.
  logic run_started = 1'b0;

  always_ff @(posedge clk) begin
    run_started <= 1'b1;
  end

  always_comb begin
    if (!run_started) begin
      start_in_reset: assume (!rst_n);
    end
  end

  // Values leaving the copies
  always_comb begin
    read_mantissa: assert (!(next_on && step == 4'd9) || mutant_pivot_mantissa == pivot_mantissa);
    read_k: assert (!(pivot_on && step == 4'd0) || mutant_pivot_k == pivot_k);
    read_seed: assert (!(next_on && (step == 4'd9 || step == 4'd12)) || mutant_seed_value == seed_value);
    read_reciprocal: assert (!(pivot_on && step == 4'd0) || mutant_reciprocal == reciprocal);
    read_operands: assert (mutant_mult_raw == mult_raw
                           && mutant_mult_a[0] == mult_a[0] && mutant_mult_b[0] == mult_b[0]
                           && mutant_mult_a[1] == mult_a[1] && mutant_mult_b[1] == mult_b[1]
                           && mutant_mult_a[2] == mult_a[2] && mutant_mult_b[2] == mult_b[2]);
  end

  // Both pairs hold the pivot of slot 0 from step 9 to the end of the round.
  always_comb begin
    pivot_held: assert (!(next_on && step >= 4'd9)
                        || (pivot_k == pivot_top && pivot_mantissa == pivot_mantissa_next
                            && mutant_pivot_k == pivot_k
                            && mutant_pivot_mantissa == pivot_mantissa));
  end

  // Sequencer invariants. Both beats come from the wrapper, the second on
  // the edge after the first.
  always_comb begin
    ready_idle: assert (load_ready == (state == STATE_IDLE));
    first_beat_idle: assert (!(drain_load && !drain_row) || state == STATE_IDLE);
    second_beat_load: assert (!(drain_load && drain_row) || state == STATE_LOAD);
    run_busy: assert (!(prep_active || sweep_active) || state == STATE_RUN);
    step_range: assert (!sweep_active || (step <= LAST_STEP && round <= 3'd6));
    first_round: assert (!(sweep_active && round == 3'd0) || step >= 4'd8);
    last_round: assert (!(sweep_active && round == 3'd6) || step <= 4'd2);
    prep_range: assert (!prep_active || prep_step <= SHIFT_START + 5'(SHIFT_CYCLES - 1));
    prep_alone: assert (!prep_active || sweep_active || prep_step <= SHIFT_START);
    prep_overlap: assert (!(prep_active && sweep_active)
                          || 7'(prep_step) + 7'd3 == 7'(round) * 7'd15 + 7'(step));
    diagonal_tag: assert (tag_b != TAG_D1 || (pivot_on && step == 4'd7));
  end

"""


# Changes to the checks for the copy in rim_top
START = """\
  // The run starts in the engine reset.
  logic run_started = 1'b0;

  always_ff @(posedge clk) begin
    run_started <= 1'b1;
  end

  always_comb begin
    if (!run_started) begin
      start_in_reset: assume (!rst_n);
    end
  end

"""

BEATS = """\
  // Sequencer invariants. Both beats come from the wrapper, the second on
  // the edge after the first.
  always_comb begin
    ready_idle: assert (load_ready == (state == STATE_IDLE));
    first_beat_idle: assert (!(drain_load && !drain_row) || state == STATE_IDLE);
    second_beat_load: assert (!(drain_load && drain_row) || state == STATE_LOAD);
"""

RULE = """\
  // Load rule of the drain, checked on its own and assumed for the reads
  always_comb begin
    rule_first_beat: assert (!(drain_load && !drain_row) || state == STATE_IDLE);
    rule_second_beat: assert (!(drain_load && drain_row) || state == STATE_LOAD);
    rule_beat_follows: assert (state != STATE_LOAD || (drain_load && drain_row));
  end

  // Sequencer invariants
  always_comb begin
    ready_idle: assert (load_ready == (state == STATE_IDLE));
"""

COVERS = """\
  always_comb begin
    reach_mantissa: cover (next_on && step == 4'd9);
    reach_k: cover (pivot_on && step == 4'd0);
  end

"""

# Register without reset that the copy in rim_top does not share. It loads
# under the condition of RECIPROCAL_LOAD.
HELD = ["reciprocal_q"]

HELD_LOAD = """\
  always_ff @(posedge clk) begin
    if (pivot_on && step == 4'd0) begin
      mutant_reciprocal_q <= mutant_reciprocal;
    end
  end
"""

SLOT_USE = re.compile(r"^    if \(([^\n]*)\) begin\n      slot_next\[\d+\] = -reciprocal_q;\n", re.M)

HELD_CHECKS = """\
  // The mutant's reciprocal_q equals the sweep's wherever read.
  always_comb begin
    read_slot: assert (!({condition}) || mutant_reciprocal_q == reciprocal_q);
    reciprocal_held: assert (!((pivot_on && step >= 4'd1) || (sweep_active && round >= 3'd2 && step == 4'd0))
                             || mutant_reciprocal_q == reciprocal_q);
  end

"""



def strip_comments(text):
    return re.sub(r"//[^\n]*", "", text)


def count(name, text):
    return len(re.findall(rf"\b{name}\b", strip_comments(text)))


def rename(text, names=RENAMED):
    for name in names:
        text = re.sub(rf"\b{name}\b", "mutant_" + name, text)
    return text.replace("mutant_u_seed", "u_mutant_seed")


def block_at(text, head):
    start = text.find(head)
    end = text.find("\n  end\n", start)
    if start < 0 or text.count(head) != 1 or end < 0:
        return None
    return text[start:end + len("\n  end\n")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--top", action="store_true")
    args = parser.parse_args()

    checks = CHECKS
    if args.top:
        if checks.count(START) != 1 or checks.count(BEATS) != 1:
            print("sweep_miter: the checks lack the reset start or the beat invariants")
            return 1
        checks = checks.replace(START, "").replace(BEATS, RULE) + COVERS

    text = open(args.source).read()
    for piece in (LOAD, SEED, RECIPROCAL_LOAD):
        if text.count(piece) != 1:
            print(f"sweep_miter: {args.source} lacks, or repeats, '{piece.splitlines()[0].strip()}'")
            return 1
    blocks = []
    for head in BLOCKS:
        block = block_at(text, head)
        if block is None:
            print(f"sweep_miter: {args.source} has no single block '{head.strip()}'")
            return 1
        blocks.append(block)

    held = HELD if args.top else []
    names = RENAMED + held
    declarations = []
    for name in RENAMED[:-1] + held:
        found = re.findall(rf"^  logic[^;\n]*\b{name}\b[^;\n]*;\n", text, re.M)
        if len(found) != 1:
            print(f"sweep_miter: {args.source} has no single declaration of {name}")
            return 1
        declarations.append(found[0])

    # Every read of a contained signal lies in a piece that is copied or checked
    covered = "".join(declarations) + LOAD + SEED + RECIPROCAL_LOAD + "".join(blocks)
    for name in CONTAINED:
        if count(name, text) != count(name, covered):
            print(f"sweep_miter: {name} is read outside the copied logic of {args.source}")
            return 1

    if args.top:
        uses = SLOT_USE.findall(text)
        if len(uses) != 1:
            print(f"sweep_miter: {args.source} has no single slot update from reciprocal_q")
            return 1
        used = covered + SLOT_USE.search(text).group(0)
        for name in HELD:
            if count(name, text) != count(name, used):
                print(f"sweep_miter: {name} is read outside the expected logic of {args.source}")
                return 1
        checks += HELD_CHECKS.format(condition=uses[0])

    twin = ("  // Copies of the logic that reads the pivot registers\n"
            + rename("".join(declarations), names) + "\n"
            + rename(SEED, names) + "\n" + "\n".join(rename(block, names) for block in blocks) + "\n"
            + (HELD_LOAD + "\n" if args.top else ""))

    end = text.rfind("endmodule")
    if end < 0:
        print(f"sweep_miter: {args.source} has no endmodule")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text[:end] + twin + checks + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
