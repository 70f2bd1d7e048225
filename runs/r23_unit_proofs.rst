..
   ============================================================================
   r23_unit_proofs.rst
   Unit proofs of mutant survivors 2 and 104
   ============================================================================

=============================================
R23 Unit proofs of mutant survivors 2 and 104
=============================================

Survivor 104 loads ``pivot_mantissa`` and ``pivot_k`` of the sweep in engine
1 on every edge instead of in step 8 of a pivot round. Survivor 2 removes the
negative pair-term clamp of the covariance accumulator, so a pair term below
-2^23 wraps instead of being clamped and flagged. The whole-block proofs of
R19 gave no answer on either. This run proves each mutant on the unit that
holds it, inside a wrapper that drives the unit as rim_top does.

1 Wrappers and jobs
===================

Both wrappers are in ``tests/mutants`` and are shared by the reference and
the mutant. ``sweep_proof`` feeds the sweep with the drain's two-beat loads,
a first beat only while ``load_ready`` is high and the second on the next
edge. ``cov_acc_proof`` feeds the accumulator with a z at most every 8 cycles
and shows its outputs outside flagged records: a row 0 write that carries the
record flag shows the flag alone, and its row 1 write and the ``sat_event``
pulse after that write are hidden. The mutants and the broken copies are
written from ``tests/mutants/unit_edits.tsv``. Each sweep and accumulator is
the only one in its wrapper, so the mutant is written into the module itself
and needs no instance parameter.

The broken copies are listed below.

===========  =====================================================================
Copy         Change
===========  =====================================================================
bad104       slot 0 is written with ``-reciprocal_q`` in step 10 of every round,
             instead of slot 4 in step 0 of rounds 2 to 6
bad2         the diagonal flag needs ``held[k][47:40]``, so a diagonal from 2^39
             to 2^40 - 1 is not flagged
bad2write    the row 1 write of the accumulator is dropped
===========  =====================================================================

The equivalence jobs ran with ``make unit-proofs-reset``, two threads and a
budget of 1,200 s, from 4 cycles of the unit's reset with the reset free
after it. The property checks ran with ``make unit-proofs-formal`` on one
thread. The results are listed below.

=========  ===========================  ==========================================  ==============================  ========
No.        Job                          Claim                                       Result                          Time
=========  ===========================  ==========================================  ==============================  ========
104        equivalence, wrapper         mutant wrapper equal to the unmutated one   no answer (exit 2), budget      1,101 s
                                        from reset                                  used up, no relation found
104        equivalence, wrapper         the same, registers without reset chosen    no answer (exit 2), budget      1,090 s
                                        after the reset                             used up, no relation found
bad104     equivalence, wrapper         the same on the copy bad104                 refused (exit 1) on             24 s
                                                                                    ``sum_zero[10]``
104        ``sweep_pivot`` mutant       every value read from the mutant's pivot    PASS (k-induction, depth 4)     6 s
                                        registers equals the sweep's (miter of
                                        the RTL)
bad104     ``sweep_pivot`` bad          the read claims alone on the copy bad104    FAIL at step 15 on ``read_k``,  9 s
                                                                                    ``read_reciprocal`` and
                                                                                    ``read_operands``
2          equivalence, view wrapper    mutant view equal to the unmutated view     no answer (exit 2), budget      1,087 s
                                        from reset                                  used up, no relation found
bad2       equivalence, view wrapper    the same on the copy bad2                   no answer (exit 2), budget      1,086 s
                                                                                    used up, not refused
bad2write  equivalence, view wrapper    the same on the copy bad2write              refused (exit 1) on             19 s
                                                                                    ``mem_write``
2          ``cov_acc_clamp``, squarers  negative clamp among the added terms        no answer, stopped in the base  1,067 s
           in place                     implies a diagonal flag of row 0            case at step 11
2          ``cov_acc_clamp`` mutant     the same with the squarers cut and the      PASS (PDR)                      200 s
                                        premise of section 3
2          ``cov_acc_clamp``, by        the same                                    PASS (k-induction, depth 13)    762 s
           k-induction
bad2       ``cov_acc_clamp`` bad        the same on the copy bad2                   FAIL at step 11 on              4 s
                                                                                    ``row0_clamp_flagged``
=========  ===========================  ==========================================  ==============================  ========

The equivalence job of bad2 did not refuse the copy, so that job shows only
that the checker cannot reach the difference in its budget. It stays listed
as a miss, and bad2write is the copy that the job refuses. The job of 104
with registers chosen after the reset, which the checker proposed, the run
of ``cov_acc_clamp`` with the squarers in place and the run by k-induction
were made by hand and are not in a make target. The table's property checks of
the make target come from one call of ``make unit-proofs-formal``, which
ended in ``8 passed, 0 failed`` after 270 s.

Each mutant's netlist was also proved against its own mutated RTL with
``make unit-proofs-reset UNIT_SELF=1 THREADS=2``. The results are listed
below.

=========  ==========================================  ==============  ======
No.        Job                                         Result          Time
=========  ==========================================  ==============  ======
104        netlist of the mutant wrapper against its   equal (exit 0)  6 s
           RTL, from reset
2          netlist of the mutant view wrapper against  equal (exit 0)  4 s
           its RTL, from reset
=========  ==========================================  ==============  ======

2 Mutant 104
============

The checker found no relation between the registers and used up its budget,
also with the registers that no reset sets chosen after the reset. It left 28
registers of the reference without a partner, which are the 23
bits of ``pivot_mantissa`` and the 5 bits of ``pivot_k``. The property check
stands in for this step.

Its miter (``scripts/sweep_miter.py``) is the sweep as written with a second
pair of pivot registers that loads on every edge, as mutant 104 does. Every
piece of logic that reads the pivot registers is copied and fed from the
second pair: the seed table, the reciprocal and the multiplier operands. The
script stops if ``pivot_mantissa``, ``pivot_k``, ``seed_value``,
``reciprocal_wide`` or ``reciprocal`` is read anywhere else, and it was seen
to stop on two copies made by hand, one that reads ``pivot_k`` into slot 4
and one whose seed table reads other mantissa bits. Everything else is
shared. The run starts in the engine reset, with the reset, the loads and
all data free after it, and the multipliers and seed tables are in place.

Proved: the mutant's mantissa equals the sweep's in every step 9 of a
reciprocal round, and its ``pivot_k`` in every step 0 of a pivot round. The
seed and the reciprocal that the copies form equal the sweep's wherever they
are loaded, and all three multipliers get the same operands in every cycle.
The mantissa claim holds by timing alone, because both loads take the same
edge before step 9. The ``pivot_k`` claim is the one that needs slot 0 to be
unchanged from step 8 to step 14, which is proved with it as the invariant
``pivot_held``, together with invariants of the sequencer.

Argued from the RTL:

* The drain starts a gate only while the engine's ``load_ready`` is high, and
  ``load_ready`` falls only with a first beat, so taking the first beat with
  ``load_ready`` high covers every load the drain makes.
* The engine clock runs on both beats and whenever the sweep is not idle
  (``busy`` holds ``active``), and an idle sweep without a beat holds its
  state, so a free clock covers the gated one.
* ``seed`` and ``reciprocal_q`` are shared in the miter. Both carry no reset
  and are written before they are read in every gate, as the sweep's own
  comment on its registers says.

3 Mutant 2
==========

The checker found no relation on the view wrapper and used up its budget.
It did not refuse bad2 either, whose difference needs a diagonal from 2^39
to 2^40 - 1, so it cannot reach values formed by the squarers within this
budget. The property check stands in for this step, on a narrower claim.

The miter (``scripts/cov_acc_miter.py``) adds a one-bit delay line beside
each lane that carries the condition of the removed clamp, so that the add
reads it at the same lane and stage as the term. The slot rule of the
accumulator is kept, written as an immediate assertion because the formal
reader takes no concurrent one. With the squarers in place the solver did
not finish step 11 of the base case in 1,067 s, so the squarers are cut and
every square is free in every cycle.

Proved, with the squarers cut and under the premise that no lane sum exceeds
2^49 - 1 before it is cut to 50 bits: in every update, a term added to row 0
whose negative clamp condition holds comes with a diagonal flag of row 0 in
the same add, and a term added to row 1 whose condition holds comes with a
diagonal flag of row 0 in the add one cycle before. The row 0 flag written is
then set in the mutant as well, because the diagonal flags do not depend on
the clamp.

Argued from the RTL:

* The premise. A square lies in 0 to 2^48, so a pair's lane sum can exceed
  2^49 - 1 only if both of its squares exceed 2^48 - 2^17. That needs both
  pre-add operands at -2^24, so both components at -2^23, and the diagonal of
  that carrier is then at least 2^46, which flags row 0 too. The range of the
  squares was not proved: a check of the square bound alone on one squarer
  gave no answer in 600 s.
* Row 0 data differs only in flagged updates, and row 1 data and flag differ
  only in updates whose row 0 write is flagged. The sweep takes ``flagged``
  as ``flag_first || flag_second``, and the scan sends 0xFFFF for every
  height of a flagged gate. The sweep and the scan run fixed schedules, so
  the packet leaves in the same cycle.
* The flag is sticky until the drain clears the record, so later updates of
  a flagged record stay hidden. The unit proof takes ``mem_rdata`` free, so
  it covers every record the store can return.
* The mutant can drop the ``sat_event`` pulse of a row 1 write. ``saturated``
  in the crossing unit is sticky and is cleared only by ``cfg_take``, and an
  earlier pulse of the same dwell has set it. That ``cfg_take`` cannot fall
  between the two pulses was not checked.

4 Make targets
==============

``make unit-proofs-formal`` now takes its runs from ``UNIT_MITERS``, one
``SCRIPT:SBY:SOURCE:BAD`` entry for each miter, and prints the total count.
A mutant task passes on sby's PASS alone. A bad task passes when its engine
returns FAIL, because sby ends in ERROR on writing the trace of
``engine_reset`` after its engine has failed. The two new runs take about
3.6 minutes (sweep 15 s, accumulator 204 s), and the whole target 4.5
minutes, so it stays in ``make ci``. ``make unit-proofs-reset`` lists the
new equivalence jobs among its defaults and still fails, because no mutant
there ends in exit 0 and bad2 is not refused.

5 Open
======

* Neither survivor has an equivalence proof that ends in exit 0. 104 is
  proved by the property check together with the wrapper argument of section
  2. 2 is proved on the narrower claim of section 3, and the premise on the
  lane sums, the range of the squares and the effect on ``saturated`` stay
  argued.
* Sign-off's mutant run was not repeated, so both still count as survivors
  there.
