..
   ============================================================================
   r33_survivors.rst
   Mutant survivors of the 1.1 RTL
   ============================================================================

===================================
R33 Mutant survivors of the 1.1 RTL
===================================

Sign-off's mutant run on the 1.1 RTL (``signoff run signoff/rim_top.toml
--only coverage,mutants -j 4``, 521 s for the mutant check) passes its bars
and leaves eight survivors. Two of them, 15 and 107, are the reset and pivot
survivors of release 1.0 and are not part of this run. The other six are
settled here. Four are not equivalent to the RTL and are killed by a unit
bench on a copy of the RTL with the mutant written in, and two are proved
equivalent at their unit by a property check on a miter. Every kill and every
proof has a row that its check must pass or refuse.

1 Survivors and their tests
===========================

The mutant table ``tests/mutants/edits.tsv`` now carries sign-off's numbers
for the 1.1 RTL. A mutant of one engine takes a parameter ``MUTANT`` that
rim_top sets in that engine alone. Its default is 1 in a module that a unit
bench instantiates, so the bench sees the mutant in every instance of it.
Every row of the eight survivors was run through the twelve top bench runs
in the four-state simulator, and all eight pass all twelve, as in sign-off.

The survivors and what settles each are listed below.

=====  ============================================  ===============================  =========================================
No.    Mutant                                        Test                             Result
=====  ============================================  ===============================  =========================================
3      ``rim_cov_acc.sv:321``, negative pair-term    ``make unit-kills``,             killed: ``15 passed, 9 failed``, 24
       clamp removed (1.0's 2)                       covariance bench                 records differ, each with the row 0 flag
3      the same                                      ``make bench-beats``,            killed: the same beats in the same
                                                     saturate run                     cycles, but gate 0x2E ready in cycle
                                                                                      44,726 against 44,727
13     ``rim_sweep_mult.sv:73``, bit 0 of            ``make unit-kills``, engine      killed: ``236 passed, 9 failed``, 8
       ``raw_high`` of multiplier 0 at 0, engine 0   bench, seed 1                    sweeps differ, first gate 47
25     ``rim_sweep.sv:242``, delta 0 in place of 1   ``make unit-kills``, engine      killed: ``239 passed, 6 failed``, 7
       for a product of 0, engine 0                  bench, seed 1                    sweeps differ, first gate 30
90     ``rim_scan.sv:67``, first issue without       ``make unit-kills``, scan side   killed: ``phase_held_in_scan`` of
       valid phases, engine 0                        bench                            engine 0 fails at 548 ns
100    ``rim_packet_buffer.sv:47``, ``pkt_gate``     ``buffer_gate`` in ``make        proved: PASS (PDR), 2 s
       loaded on every word but the last, engine 2   unit-proofs-formal``
110    ``rim_cfg_cross.sv:245``, status captured     ``cfg_cross_status`` in ``make   proved: PASS (PDR), 8 s
       on every ring edge of a request (1.0's 107)   unit-proofs-formal``
=====  ============================================  ===============================  =========================================

**Mutant 13.** The loading product is the cut trace (below 2^20) times
LOADING raised to 4096, so its bit 33 is set only for LOADING above 8192. No
case of the top bench sets LOADING above 0x1000. In the engine bench the
dwells with LOADING 0xFFFF (gates 47, 49, 53 and 196) and 0x8000 (gates
170, 172, 175 and 177) reach it.

**Mutant 25.** A product of 0 needs a trace of 0 or less, because LOADING
acts as at least 4096. The mutant then loads no delta, so a zero diagonal
stays 0 after normalisation and the pivot clamps to 1. The engine bench
feeds such records directly: the records of zeros (gates 30 and 54) and
five trial and distant records whose diagonals sum to 0 or less (gates 81
to 204). An accumulator record has a trace of 0 only when every diagonal is
0, which the top bench does not send.

**Mutant 90.** The scan bench starts the first scan of each configuration
on engine 0 in the cycle in which the configuration changes, so the shared
unit's phases are invalid for two cycles when that scan reaches its first
issue. The mutant issues anyway, with a stale phase, and the scan's own
assertion ``phase_held_in_scan`` stops the run. Built without assertions by
hand, the same bench ends in ``212 passed, 5 failed``: four scans of engine
0 send wrong powers (first ``scan 0 engine 0 height 12: got 77ff, want
97ff``) and no first issue waits. In rim_top this case does not arise as
far as the RTL shows. The drain lets a configuration land only in
RESET_WAIT, or in IDLE without a dwell_start, and every scan of a dwell ends
before its profile does. This is argued from the RTL and not proved, so 90
may be equivalent in the block.

**Mutant 100.** The gate register then holds the gate of the 47th power word
in place of the 48th, and takes gates while the packet fills. The profile
output reads ``pkt_gate`` only with ``pkt_ready``, which is ``full``.
``scripts/buffer_miter.py`` writes a copy of the buffer with a second gate
register that follows the mutant, and the assertion that ``full`` implies
equal gates. The harness ``tests/mutants/buffer_proof.sv`` runs the whole
engine from its reset with every input free and scan mode off. The sweep is
removed, so that its outputs (``result_valid``, ``gate``) are free in every
step, and the scan's measured shift is cut. PDR proves the assertion in 2 s.
It holds because ``scan_gate`` loads only at a scan start, which needs the
scan idle and the buffer empty, so the gate is the same for all 48 words.

**Mutant 110.** ``rim_cfg_cross`` is the same as in release 1.0, and the
property check of run R23 passes on it unchanged.

**Mutant 3.** The accumulator record of a gate with a negative pair term
below -2^23 differs from the RTL's, and the proofs of run R24 show that such
a record always carries the row 0 flag, so its packet is 0xFFFF in every
height. The covariance bench compares whole records with its model, flagged
ones too, and all 24 records that differ carry the flag. The beat
comparison of R24 no longer kills 3 on this RTL, since the port sends the
same 1,032 beats in the same cycles. The scan of gate 0x2E in engine 1
measures a shift of 5 on the RTL and 4 on the mutant, so its packet is ready
one cycle earlier, but it waits for gate 0x2D at the port, which sends gates
in order. ``prof_beats.sv`` therefore also records every change of the
engines' packet ready bits, and ``bench-beats`` compares both records. The
shift values were read from a monitor bound into a run by hand, which is not
committed.

2 Broken copies and rewrites
============================

Each check was run on a row that it must refuse or pass. The rows are listed
below.

==========  ==============================================  ==========================  ==================================
Row         Change                                          Check                       Result
==========  ==============================================  ==========================  ==================================
nonecov     the clamp term of 3 written with ``~&``         covariance bench            ``24 passed, 0 failed``
noneengine  delta's zero test on bits 25:0 of the product   engine bench, seed 1        ``244 passed, 0 failed``
nonescan    ``|issue_count`` in place of ``!= 6'd0``        scan side bench             ``216 passed, 0 failed``
none        ``packet_gap`` set from the last beat term      ``bench-beats`` and         equal records in the saturate run,
            inside its branch                               ``bench-kills-negative``    BENCH PASS in test=small
bad100      the engine's ``scan_gate`` loads on             ``buffer_gate`` bad         FAIL at step 111, 47 s
            ``result_valid``
bad110      ``status_load`` without ``!status_ack_core``    ``cfg_cross_status`` bad    FAIL, 3 s
==========  ==============================================  ==========================  ==================================

Task cover of ``buffer_gate`` reaches a full packet whose gate differs from
the reset value (step 111, 39 s), so the engine harness is not vacuous. The
accumulator checks of R24 keep their broken copies under new names (bad3,
bad3held, bad3sticky, bad3square), and each was refused again.

3 Checks of release 1.0
=======================

Rows 101 and 109 of release 1.0 are no mutants of this RTL. Both changes
stay as the project's own checks under the names drainselect and gap.
drainselect drops the engine select of the drain's load enable and fails
``load_own_engine`` of engine 1 first (41,621,200 ps) and then the workload
run. gap breaks the profile port's idle-cycle rule, fails test=small (``gate
1 follows gate 0 too early``) and is refused by ``make prof-gap`` at step 6.

The broken copies of the accumulator, crossing and squarer checks moved from
``tests/mutants/unit_edits.tsv`` to ``tests/mutants/edits.tsv``, so these
checks no longer depend on the unit table. ``make unit-proofs-formal`` still
reads the unit table for the reset and sweep entries.

4 Whole-block equivalence
=========================

``make mutant-proofs MUTANT_PROOFS="100 110" THREADS=3`` ran the equivalence
job of each mutant against the unmutated RTL on the whole block, from any
power-up, with a budget of 1,200 s. It took 22 minutes and ended in ``1
passed, 2 failed``. The results are listed below.

=====  =====================================================================  ========
No.    Result                                                                 Proof
=====  =====================================================================  ========
100    no answer (exit 2), no relation between the registers found            860 s
110    not equivalent (exit 1), first difference on ``ring_out_data[4]``      224 s
bad    refused (exit 1), first difference on ``prof_tvalid``                  176 s
=====  =====================================================================  ========

Run R19 found the same kind of difference for 1.0's 107, on
``ring_out_data[1]``. The job runs the two clocks without the handshake's ordering and from states that no
reset reaches, so it does not contradict the property check, which starts
from both resets and keeps the two clocks free. Neither result settles a
survivor, and the target stays outside ci. 15, 90 and 107 were not run.

5 Run times
===========

The targets were run on this machine with at most four threads, beside other
jobs. Each passed. The times are listed below.

==========================  ================================================  ========
Target                      Result                                            Time
==========================  ================================================  ========
``unit-kills``              ``7 passed, 0 failed``                            93 s
``bench-beats``             ``3 passed, 0 failed``                            2 s
``bench-kills``             ``4 passed, 0 failed``                            3 s
``bench-kills-negative``    ``SURVIVED none test=small``                      1 s
``prof-gap``                PASS on the RTL, gap refused                      1 s
``cov-mult-range``          ``5 passed, 0 failed``, bad3square refused        6 s
``gate-cell-compare``       model equal to the kit's cell, bad copy differs   < 1 s
``unit-proofs-formal``,     ``9 passed, 0 failed``: cfg_cross_status 8 + 3,   471 s
entries of this run         cov_acc_clamp 142 + 4, cov_acc_outputs 217 + 7,
                            buffer_gate 2 + 47 + 39 s
``unit-proofs-range``       ``2 passed, 0 failed``: 545 + 7 s                 553 s
==========================  ================================================  ========

In ``make ci`` these add about 10 minutes, of which the unit proofs take 8.
``unit-proofs-range`` stays outside ci.

6 Open
======

* ``make unit-proofs-formal`` as a whole stops at its reset entry, because
  ``tests/mutants/unit_edits.tsv`` holds unresolved merge lines, which the
  mutant copy refuses. The entries of this run were run with ``UNIT_MITERS``
  set to them alone. ``unit-proofs-16`` and ``unit-proofs-top`` read the same
  table.
* The kills of 13, 25, 90 and 3 are unit kills. No top bench run fails on
  them. Whether 90 can differ in the block at all rests on the argument of
  section 1.
* The beat comparison at the profile port, which killed 3 in release 1.0,
  no longer tells it from the RTL. It stays in ``bench-beats``, which now
  kills 3 only through the packet ready record, an internal signal. No run
  was found in which the block's ports show the difference.
* The proof of 100 is on one engine with a free clock. The engine's gated
  clock in rim_top gives a subsequence of those edges with the inputs of
  those edges, which the free inputs cover. This is argued, as is the claim
  that the profile output reads ``pkt_gate`` only with ``pkt_ready``, which
  was read from ``rim_prof_out``. Scan mode is not covered.
* The unit benches run the mutated module in every instance they hold,
  where sign-off mutates one engine.
