..
   ============================================================================
   r24_mutant2.rst
   Mutant survivor 2: accumulator proofs and beat timing
   ============================================================================

=========================================================
R24 Mutant survivor 2: accumulator proofs and beat timing
=========================================================

Survivor 2 removes the negative pair-term clamp of the covariance
accumulator, so a pair term below -2^23 wraps instead of being clamped and
flagged. Run R23 proved on the accumulator, with the squarers cut and under
an argued premise on the lane sums, that such a term always comes with a
diagonal flag of row 0, and argued the rest of the way to the outputs of the
block. This run proves the premise and the accumulator's outputs, and then
finds that the mutant is not equivalent to the RTL. A flagged gate leaves the
engine with the same powers but can leave in a different cycle, because the
scan's shift phase depends on the held values of the gate, which differ in a
flagged record. The top bench stimulus of ``+test=saturate`` shows this on
two packets. No equivalence proof of 2 can therefore exist, and the beat
comparison ``make bench-beats`` kills it.

1 Jobs and results
==================

The property checks ran with sby on one thread, from one call of ``make
unit-proofs-formal`` (``10 passed, 0 failed`` after 430 s) and one of ``make
unit-proofs-range`` (``2 passed, 0 failed`` after 412 s). The simulator runs
came from ``make cov-mult-range`` and ``make bench-beats THREADS=2``. The
results are listed below.

==========  =============================  ==========================================  ==============================  ========
No.         Job                            Claim                                       Result                          Time
==========  =============================  ==========================================  ==============================  ========
2           ``cov-mult-range``, RTL        the four square ranges of section 2 hold    ``33554432 operands, 5          6 s
                                           for every value of ``operand_q``            passed, 0 failed``              with bad
bad2square  ``cov-mult-range``, bad        the same on the copy bad2square             three of the four ranges fail
2           ``cov_acc_range`` mutant       every lane sum below 2^49 while a z is      PASS (PDR)                      406 s
                                           summed, squares held to their ranges
bad2held    ``cov_acc_range`` bad          the same on the copy bad2held               FAIL at step 5 on               5 s
                                                                                       ``lane_1_in_range``
2           ``cov_acc_clamp`` mutant       negative clamp among the added terms        PASS (PDR)                      148 s
                                           implies a diagonal flag of row 0, squares
                                           free, lane sums as proved above
bad2        ``cov_acc_clamp`` bad          the same on the copy bad2                   FAIL at step 11 on              4 s
                                                                                       ``row0_clamp_flagged``
2           ``cov_acc_outputs`` mutant     every store write of mutant and RTL keeps   PASS (PDR)                      192 s
                                           the record relation, and ``sat_event``
                                           differs only after a flagged row 1 write
bad2sticky  ``cov_acc_outputs`` bad        the same on the copy bad2sticky             FAIL at step 12 on              4 s
                                                                                       ``row0_flag_kept`` and
                                                                                       ``row0_write_kept``
2           ``bench-beats``                beats and cycles of the top bench equal     differ, killed                  3 s
                                           to the RTL's
none        ``bench-beats``                the same on the row none                    equal, in the same call
==========  =============================  ==========================================  ==============================  ========

Two proof runs were made by hand and are not in a make target. The range and
clamp claims proved together in one PDR run took 850 s, and the clamp claims
with the squares held to their ranges instead of free took 514 s, so the make
targets split them. ``make bench-beats BEATS_KILLS=107`` ended in ``SURVIVED
107: same beats in the same cycles`` and exit 2, which shows that the beat
comparison fails on a mutant that does not touch the profile port. ``make
bench-beats BEATS_KILLS=bad``, on the row whose ``prof_tvalid`` stays high,
reported ``FAIL bad`` because its run ends in BENCH FAIL, so a failing or
crashed run is never counted as a kill.

The broken copies of this run are listed below. All are rows of
``tests/mutants/unit_edits.tsv``.

===========  =====================================================================
Copy         Change
===========  =====================================================================
bad2square   the squarer zero-extends ``operand_q`` before the multiply
bad2held     the held diagonal sums load one phase late
             (``phase[issue_of(k)+3]``)
bad2sticky   the record flag drops ``old_flag``, so a flagged record can be
             cleared by a later update
===========  =====================================================================

2 Squarer range
===============

The squarer is a function of its operand register alone. The square written
on an edge is the square of ``operand_q`` before that edge, which is how the
RTL's nonblocking assignment reads. ``tests/mutants/cov_mult_range.sv``
loads ``operand_q`` with each of its 2^25 values through ``x``, ``y`` and
``subtract`` (2^24 - 1 only as a difference), reads the register back and
checks the square two edges later. The ranges checked are listed below.

=============================================  ===========================
Operand                                        Square
=============================================  ===========================
every value                                    at most 2^48
every value other than -2^24                   below 2^48 - 2^17
from -2^23 to 2^23                             at most 2^46
-2^23 and 2^23                                 at least 2^46
=============================================  ===========================

``cov_acc_miter.py`` writes a copy of ``rim_cov_mult`` that assumes exactly
these ranges between the cut square and a register that holds ``operand_q``
of the cycle before. The first cycle is left free, because the square
register has no reset.

3 Lane sums and clamp claims
============================

The lane sum premise of R23 is now the claim of ``cov_acc_range``, asserted
in phases 2 to 9, where the lanes sum the terms of a z. PDR proved it with
the squarers cut and the squares held to the ranges of section 2. The claim
holds because a lane sum can pass 2^49 only if both squares of a real pair
term are 2^48, which needs all four components at -2^23, and then both held
diagonal sums are at least 2^47.

``cov_acc_clamp`` is the claim of R23 and now takes the lane sums as an
assumption through ``chformal -assert2assume``, on the same copy and wrapper
as ``cov_acc_range``, which proves them without the clamp claims. Its squares
are free, so it does not rely on section 2 beyond the lane sums.

4 Accumulator outputs
=====================

``cov_acc_outputs_miter.py`` writes one accumulator with two datapaths from
the pair-term scaling to ``sat_event``. The second carries the line of
mutant 2 from the unit edit table and reads the record from its own port.
Everything before the scaling and the store requests is shared, and the
script stops if a signal of the copied datapath is read outside it. The
clamp claims of ``cov_acc_clamp`` are assumed.

The wrapper ``cov_acc_outputs_proof`` holds the two records read to the
relation that the store can hold between the two designs: equal row 0
flags, and equal records wherever that flag is clear. Proved from reset, with
the squares, ``z_data``, ``z_gate`` and both records free: every row 0 write
of the mutant has the same flag as the RTL's and the same data where the
flag is clear, every row 1 write is equal unless its row 0 write was
flagged, and ``sat_event`` differs only in the cycle after such a row 1
write. These are the relation again, so it holds for every record the store
returns, given that a read returns the last write to that record.

5 Profile beats
===============

``bench-beats`` runs the top bench with ``+test=saturate +period_ns=8`` and
``prof_beats`` bound into it, once on the RTL and once on each mutant copy.
The RTL run ends in BENCH PASS with 1,032 beats. The mutant's run also ends
in BENCH PASS and sends the same 1,032 beats, but the packets of gates 0x2E
and 0x2F of dwell ``clamps`` come two cycles late. Both gates are flagged,
and all 12 beats of each are 0xFFFF in every height. The first and last
beat of gate 0x2E are given below (cycle, tdata, tlast, tuser).

::

   RTL      45604 ffffffffffffffff 0 2e   ...   45615 ffffffffffffffff 1 2e
   mutant   45606 ffffffffffffffff 0 2e   ...   45617 ffffffffffffffff 1 2e

The cause is the scan of engine 0. Its measure phase takes the shift from the
largest held value of the gate, whatever ``hold_flagged`` is, and the held
values follow from the record data, which the mutant changes in a flagged
record. A debug run by hand with a monitor on ``u_scan`` showed
``shift_measured`` 8 on the RTL and 7 on the mutant for gate 0x2E at cycle
45542, which is two shift cycles against four. Gate 0x2F measured 9 in both
and waits for 0x2E at the profile port, which sends gates in order. The last
beat of the dwell leaves in the same cycle in both runs (2,622 cycles after
``dwell_end``), and the bench, which checks the packets against the model,
passes on the mutant. The same two runs in Verilator gave the same
difference, and the RTL beat file was equal in both simulators. The point of
R23 that the sweep and the scan run fixed schedules, so that the packet
leaves in the same cycle, is therefore wrong for the scan.

6 Make targets
==============

``make unit-proofs-formal`` runs ``cov_acc_clamp`` with free squares and the
new ``cov_acc_outputs``. It took 430 s against 270 s in R23. ``make
unit-proofs-range`` runs ``cov_acc_range``, which took 412 s, so it stays
outside ``make ci``. It writes into the folder of ``cov_acc_clamp``, so the
two targets must not run at once. ``make ci`` also calls ``cov-mult-range``
(6 s) and ``bench-beats`` (3 s), which are simulator jobs and stand in the
tools' make include. The run times were taken on this machine with one sby
thread for each task, not on the 6 threads of CI.

7 Open
======

* Mutant 2 is not equivalent to the RTL, so no equivalence proof of it can
  exist. It is killed only by the beat comparison
  against the RTL. The top bench itself still passes on it, and sign-off's
  mutant run, which was not repeated, still counts it as a survivor.
* The wrappers take the z spacing (at most one z in 8 cycles) from the
  sample input's rate rule, as in R23. It was not proved here.
* The relation that the store keeps between the two designs is taken from
  the RTL of ``rim_cov_mem`` and was not proved: a read returns the last
  write to its record, and the drain and the reset sweep write zeros.
* The effect on ``saturated`` in the crossing unit was not checked. The
  outputs proof limits the mutant's ``sat_event`` to the cycle after a row 1
  write of a flagged update, and no property was run that excludes a
  ``cfg_take`` between that pulse and the row 0 pulse of the same record.
* The cause of the beat difference in section 5 was read from a debug run
  by hand whose monitor is not committed. No proof or bench bounds how far a
  flagged gate can move.
* No equivalence job was run in this run.
