..
   ============================================================================
   r30_sweep_area.rst
   Sweep area for three engines in the frozen outline
   ============================================================================

=====================================
R30 Sweep area for three engines
=====================================

1 Run
=====

Release 1.1 places three engines in the frozen outline, and the Elbert-RIM
Specification, section 10.1, allows each of them at most 0.42 mm2 of cells
with its scan flops. The sweep (``rtl/rim_sweep.sv`` and
``rtl/rim_sweep_mult.sv``) was to lose at least 15,000 um2 towards that, with
every register counted at 64 um2, the area of a scan flop in the layout, in
place of the 49 um2 of its synthesized flop. The results had to stay bit-exact
to the model, the gate period at 93 cycles at most, and the synthesis estimate
of the block at 8 ns with at least +0.10 ns to spare.

Each step was judged on four threads by the area by unit (``make breakdown``),
the full-size synthesis (``make synth``), which gives the estimate of the
block's slack at the slow corner, and the unit benches (``make unit``). The
engine unit bench checks the sweep's hand-over to the scan on every gate of
seeds 1 to 10 and prints the gate period. The figures of engine 0 are given,
as in the area by unit that set the goal. The three engines of one netlist
differ by up to 1,700 um2, so the mean of the three is listed as well.

2 Steps
=======

The steps are listed below in order. Counted is the sweep's area with its
registers at 64 um2. Dropped steps are shown on the state they were tried on,
and the next line continues from the last kept step.

====  ==============================================  ======  ==========  =========  ==========  =====  ======  ====
Step  Change                                          Cells   Area (um2)  Registers  Counted     Slack  Period  Kept
                                                                                     (um2)       (ns)
====  ==============================================  ======  ==========  =========  ==========  =====  ======  ====
--    before, release-1.1 at ``7d7e98c``              17,581  221,896     1,464      243,856     +0.22  93      --
1     raw result in the rounded result register       17,659  221,766     1,444      243,426     +0.19  93      yes
2     second Newton product reads the seed table      17,598  220,568     1,432      242,048     +0.18  93      yes
3     diagonal sum of the scan from the trace adder   17,398  218,730     1,432      240,210     +0.23  93      yes
4     u2 to u4 read from row 0, updates reordered     16,840  209,136     1,308      228,756     +0.27  93      yes
5     one normalising shifter, one slot a cycle       16,671  207,445     1,308      227,065     +0.25  93      yes
6     delta rounded up by an OR of the cut bits       16,615  207,597     1,308      227,217     +0.21  93      no
7     delta added in the shifter, top from the        17,317  215,283     1,314      234,993     +0.09  93      no
      largest term
8     exponent from the registered shift              16,603  207,060     1,302      226,590     +0.22  93      yes
9     lane tags from the step, one register stage     16,641  206,198     1,283      225,443     +0.23  93      yes
10    delta registered, diagonals loaded a step       17,082  210,656     1,309      230,291     +0.23  93      no
      later
====  ==============================================  ======  ==========  =========  ==========  =====  ======  ====

The mean sweep of the three engines is given below for the kept steps.

=============  ==========  =========  ==========
State          Area (um2)  Registers  Counted
                                      (um2)
=============  ==========  =========  ==========
before         222,917     1,464      244,877
after step 3   220,300     1,432      241,780
after step 5   208,194     1,308      227,814
after step 9   206,887     1,283      226,132
=============  ==========  =========  ==========

In the area by unit of the final RTL, the sweep of engine 0 reads::

    rim_top.g_engine[0].u_engine.u_sweep                 16641   206198   1283
    rim_top.g_engine[0].u_engine.u_sweep (own cells)      9306   121178    915
    rim_top.g_engine[0].u_engine.u_sweep.u_mult_0        2726    31574    140

against 221,896 um2 and 1,464 registers before, so the counted area fell by
18,413 um2 (18,745 um2 on the mean of the three engines). Engine 0 as a whole
went from 396,441 um2 and 2,757 registers to 381,761 um2 and 2,576 registers,
17,395 um2 less when counted the same way.

3 Kept steps
============

Step 4 gives most of the saving. The pivot column was copied into 164 u
registers at the start of each pivot, because the updates (1,2), (1,3) and
(1,4) rewrite row 0 with the next pivot's column during the pivot. Only u1 is
now copied, in step 14 of the round before, when (0,1) already holds it. u2 to
u4 are read from their slots, and the updates were reordered so that (1,3) and
(1,4) land after the last read of u2 and u3 in every round, whichever way the
boundary turns the pairs. This puts (1,4) last on both lanes, and (1,2) cannot
be moved late as well, because (2,3) and (3,4) must then follow it into the
same slots, which leaves no room for them. The next pivot forms b4 before b3,
since (1,4) lands in its step 2, and (3,3) is issued as b3 comes out of the
multipliers, as (2,2) is with b2. The reciprocal loop and the 15-step pivot
are unchanged.

Step 5 scales one slot a cycle over 25 cycles in the order of the first
pivot's reads. Slot 0, which the pivots read in cycle 1, and slot 18, read in
cycle 25, have no cycle to spare. Step 3 takes the sum of the diagonal for the
scan from the five-term trace adder, which sees the slots alone outside the
second beat. Step 1 lets raw mode skip the clamp, so the raw product's middle
bits come from the rounded result register. Steps 2 and 8 drop registers whose
value another register already holds: the mantissa holds from step 8 to the
next pivot, so the seed table gives the same seed in step 12, and the exponent
is the registered shift less four. Step 9 decodes the lane tags from the step
one cycle before each combine, in place of carrying them through a three-stage
pipeline from the issue.

4 Dropped steps
===============

Step 6 formed the rounded-up loading product as the shifted product plus one
where a bit below the cut is set. Its adder and shifter came out about 300 um2
smaller in a synthesis of the sweep alone, but the area by unit moved by less
than the spread between engines. Step 7 added delta to each diagonal on its
way into the shifter, in place of five loading adders, and found the exponent
from the largest record term plus delta. The block's latest path then ran from
the term registers to the exponent, and the shifter had an adder in front of
it, so synthesis built both for speed and the sweep grew by 7,800 um2. The
same step with a balanced tree of comparators grew by 5,500 um2, with 0.03 ns
to spare in the synthesis of the area by unit. Step 10 registered delta and
loaded the diagonals a step later, which let the loading adders be built
small, but the sweep grew by 4,500 um2.

5 Verification
==============

Every kept step passed ``make unit`` with 244 passed on each of seeds 1 to 10,
the other unit benches passing as before, and a longest gate period of 93
cycles. The engine unit bench was also run on seeds 11 to 30 after steps 4, 5
and 9, and passed on all of them. Three damaged copies were seen to fail the
bench on seed 1, with 1, 86 and 89 of the 244 sweep checks passing: (3,4)
issued in step 12 instead of 13, slots 18 and 21 swapped in the scaling order,
and the tail's (1,4) taking the boundary of its own round. Dropped steps 6 and
7 passed seeds 1 to 10, and step 10 seeds 1 to 3.

The twelve top bench runs passed on the final RTL, with the same figures as
before the work::

    PASS  bench        16 of 16 items passed, 31 s
    figures: bench_profile_cycles=8432

The mutant rows that point into the sweep (rows 104 of both tables and rows
bad104) were moved to the lines they edit. Before the work they pointed two
lines early and did not find their lines. Rows of other files in the same
tables still do not read as their lines: rows 16 and 104 of the bench mutants
in ``rtl/rim_top.sv`` and ``rtl/rim_engine.sv``, and the unit rows bad16busy,
bad16latch, bad16edge, bad16wake, bad16fanout, bad16source, bad16drainreset
and bad16swap. The script that writes the sweep miter of mutant 104
(``scripts/sweep_miter.py``) already stopped on the RTL before the work,
because the index of the seed table had changed, and it no longer finds the
seed register either. Both are listed as misses, and the checks that use them
were not run. Not run either: the unit proofs, coverage, mutants, gate-level
benches, equivalence, layout and sign-off beyond the bench.
