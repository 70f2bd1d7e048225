..
   ============================================================================
   r19_mutant_survivors.rst
   Tests and proofs for the mutant survivors of R18
   ============================================================================

=============================
R19 Mutant survivors of R18
=============================

The sign-off mutant run of R18 left seven survivors. Two of them had no
top-level test (15 and 109), and five were argued equivalent without a proof
(2, 16, 101, 104 and 107). This run adds top-level tests for the first two
and tries an equivalence proof of each of the other five.

1 Top-level tests
=================

Mutant 15 lowers the clamp limit of the third sweep multiplier of engine 0
by 2^16. That multiplier forms the imaginary parts and the first diagonal of
each pivot, and none of the near-limit gates of the singular case put a
product there. A search over seeds 0 to 59,999 of ``near_limit_echo()``,
against a copy of the model that follows the RTL's multiplier schedule, found
one seed (30809) whose sweep lands within 2^16 below the limit on that
multiplier and changes 7 of the 48 power words. The singular case now ends
with two gates of that seed, so that each engine takes one. The frozen RTL
with mutant 15 on then fails test=saturate::

    BENCH FAIL: singular: gate 22 beat 0 is 1932199e1a0a1a75, expected
    1931199e1a0a1a75 (test saturate, 409956.0 ns)

With no mutant on, the run passes. Both runs used the bench of this branch
built against the mutated netlist of the R18 mutant run. The sign-off bench
check passes on this branch (16 of 16 items, bench_profile_cycles 12,524).

Mutant 109 removes the idle cycle that follows every packet on the profile
port. The profile checker now holds the interface rule that a packet moves as
12 consecutive beats while ``prof_tready`` is high. The check was seen to
fail on a copy of the RTL that stalls the packet after every beat whose bit 0
is set (``BENCH FAIL: idle cycle at beat 2 of gate 0 with prof_tready high``),
and all twelve runs pass on the RTL. Mutant 109 still passes all twelve runs
with it. The mutant only moves the next packet one cycle earlier, and the
packet buffer's ``pkt_ready`` falls at the edge of the last beat, so the
hazard that the idle cycle guards against cannot arise here. The interface
specification allows beats in consecutive cycles and does not fix the gap
between packets, so no test of the specification can catch 109. It stays a
survivor until the specification fixes that gap.

2 Equivalence proofs
====================

Each mutant is written into a copy of the RTL by ``scripts/mutant_copy.py``
from ``tests/mutants/edits.tsv``, synthesized with the project's synthesis
script and proved against the reference of the unmutated RTL by
``make mutant-proofs``. A mutant of one instance of a shared module (16 and
104, engine 1 only) is selected by a parameter that only that instance sets.
A broken copy (``prof_tvalid`` reset high) must be refused. Every job holds
``scan_en`` and ``scan_mode`` at 0 (functional mode) and ran on one or two
threads. The jobs tried are listed below.

======================  =================================================================
Job                     Claim
======================  =================================================================
reset                   both designs alike after 50 ``clk`` cycles of both resets, the
                        specification's minimum (reset job file in tools/)
power-up                every power-up of the mutant acts as one of the unmutated RTL,
                        as in the proof of the flow's netlist
                        (power-up job file in tools/, the default)
power-up, reset         the power-up job with the 50-cycle reset added to the job file
power-up, reset, unset  the same, with registers that the reset leaves unset chosen after
                        it, as the checker proposed
======================  =================================================================

Only exit 0 is a proof. The results are listed below.

=====  ====================================  ======================  ==============================================
No.    Mutant                                Job                     Result
=====  ====================================  ======================  ==============================================
bad    ``prof_tvalid`` reset high            reset                   no answer after 300 s, stopped
bad    ``prof_tvalid`` reset high            power-up                not equivalent (exit 1) on ``prof_tvalid``,
                                                                     in about 6 minutes
2      negative pair-term clamp never fires  power-up, reset         no verdict (exit 2) at the 900 s budget
2      negative pair-term clamp never fires  power-up, reset, unset  no verdict (exit 2) at the 780 s budget
16     engine 1 reset released one cycle     reset                   no verdict (exit 2) at 1,144 s
       early
16     engine 1 reset released one cycle     power-up                no verdict (exit 2) at the 900 s budget;
       early                                                         the checker asks for the reset to be named
16     engine 1 reset released one cycle     power-up, reset         no verdict (exit 2) at the 900 s budget
       early
16     engine 1 reset released one cycle     power-up, reset, unset  no verdict (exit 2) at the 780 s budget
       early
101    every engine's start holdoff          power-up                not equivalent (exit 1), first difference on
       reloaded                                                      the covariance store's address
104    reciprocal mantissa loaded every      power-up                no verdict (exit 2) at the budget
       cycle
107    status word reloaded while its        power-up                not equivalent (exit 1), first difference on
       request is high                                               ``ring_out_data[1]``
=====  ====================================  ======================  ==============================================

The inconclusive runs but the last one on 16 ended with the same diagnosis:
no relation between the registers was found, and 56 registers of the
reference found no partner in the mutant's netlist. The last run on 16 only
reported that its budget ran out. Synthesis of a mutant took about one minute.

The jobs on 101, 104 and 107 ran later on main, on two threads, as
``make mutant-proofs MUTANT_PROOFS="101 104 107"``, and the broken copy was
refused again. Mutant 101 makes engine 1 wait out its start holdoff after
every start of engine 0, so its gate leaves the store up to four cycles
later. The proof shows that this reaches the store's pins, so 101 is not
equivalent. It moves only the time of a load, which the bench's checks do
not see. The drain now asserts that a start holds off only the engine that
takes the gate (``holdoff_own_engine``), the specification's rule that a
gate goes to its engine as soon as that engine is ready. With mutant 101
written into a copy of the RTL, the workload run in the four-state simulator
fails on that assertion (``g_holdoff_rule[1].holdoff_own_engine`` at
41,617 ns), and without it all twelve runs pass. Sign-off's mutant run
simulates a mutated netlist, which carries no assertions, so it still counts
101 as a survivor (run R20c, ``--only design,bench,mutants``: 28 of 30 and 16
of 20, the same survivors as R20b).
Mutant 107 lets the ring side take the status word again while the request is
high. The checker found a difference on the ring output, but it runs the two
clocks without the handshake's ordering, so whether
that difference can arise under the handshake is not settled. No survivor was
proved, so 2, 16 and 104 remain equivalent by argument only (runs R16), 101
is caught by an assertion that sign-off's mutant run cannot see, and 107 is
an open survivor. A proof on the whole block does not finish within
15 minutes on one or two threads. A proof of each mutant on its own module
with the block's constraints on its inputs, or a larger budget and more
threads, is still to be tried.

3 Not run
=========

The sign-off mutant run (``--only mutants``) was not repeated on this
branch, because it took 2,545 s in R18 with more threads than this run had.
The kill of mutant 15 was shown by the R18 mutant bench, rebuilt with this
branch's testbench, and not by a new sign-off run.
