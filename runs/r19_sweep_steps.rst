..
   ============================================================================
   r19_sweep_steps.rst
   Sweep steps towards three engines
   ============================================================================

==========================
Sweep steps, three engines
==========================

Run R18 left the goals item bench_profile_cycles at 12,524 against 8,300,
which needs three engines in the frozen outline. The load, Hermitian build
and sweep of one engine synthesize to about 27,400 cells, of which the three
sweep multipliers take about 11,400. Each step below kept the arithmetic bit
for bit and was judged by a full-size synthesis of the block with three
engines (the block's synthesis script, 3 threads), by the engine unit bench
(seed 1, and seeds 2 to 10 against the pattern before the work) and by the
twelve top bench runs with three engines, which give profile_cycles. The gate
period is the longest one that the engine unit bench prints, where the next
gate is loaded as soon as load_ready rises.

The full-size figures of each step are listed below. Dropped steps are shown
on the state they were tried on, and the next line continues from the last
kept step.

====  ===============================================  =======  ==========  =====  ======  =======  ====
Step  Change                                           Cells    Area (um2)  Slack  Period  Profile  Kept
====  ===============================================  =======  ==========  =====  ======  =======  ====
--    before, main at 9f8b68e                          197,418  3,726,659   +0.22  93      8,436    --
1     multiplier 0 with a 28-bit first operand         196,232  3,717,966   +0.33  93      8,436    yes
2     one normalising shifter, one slot a cycle        195,339  3,713,742   +0.28  93      8,436    yes
3     Im u negated at the multiplier inputs            195,328  3,712,562   +0.20  93      8,436    no
4     seed register removed                            196,712  3,719,060   +0.18  93      8,436    no
5     shift found from the loaded diagonal             197,392  3,731,223   +0.11  92      8,350    no
5b    first slot scaled as its shift is found          197,476  3,728,336   +0.30  92      8,350    yes
6     loading product issued on the first beat         196,474  3,718,913   +0.19  91      8,264    no
6b    loading product from multiplier 0's final adder  197,727  3,729,971   +0.16  91      8,264    yes
7     diagonal sums summed in complement form          196,915  3,730,466   +0.22  91      8,264    no
8     seed register removed (step 4 on step 6b)        196,644  3,719,881   +0.23  91      8,264    yes
9     Im u negated at the multiplier inputs (on 8)     197,469  3,725,654   +0.23  91      8,264    no
====  ===============================================  =======  ==========  =====  ======  =======  ====

Slack is the synthesis estimate of the layout at the slow corner. A change of the text
redraws the whole block, which moves the full-size count by about 1,000 cells
either way, so each step was also judged by the sweep synthesized alone with
three seeds. The means of those runs are given below.

=====================  ======  ==========
State of the sweep     Cells   Area (um2)
=====================  ======  ==========
before                 27,451  336,318
after step 1           27,485  335,454
after step 2           27,070  332,056
after step 5b          27,092  331,830
after step 6b          27,450  335,047
step 6 in place of 6b  27,361  334,684
step 3 on step 6b      27,266  333,746
step 7 on step 6b      27,282  333,215
after step 8           27,195  331,954
=====================  ======  ==========

Step 2 scales one slot a cycle in an order that reaches every slot before the
first pivot reads or writes it. Slots 11, 12 and 24 are scaled with no cycle
to spare, and Im a4 is taken into the pivot column in step 1 instead of step 0
for this reason. Steps 5b and 6b take two cycles off the gate period: the
first slot is scaled in the cycle its shift is found, and the diagonal loading
takes the raw loading product from multiplier 0's final adder. Step 6b costs
about 360 cells an engine in the sweep alone. Step 6 gained the same cycle by
forming the trace from the drain bus, which runs from the covariance store to
every engine. Its path from the store's read register through the five-term
adder arrived at 7.17 ns with wires estimated by fan-out alone, which leaves
nothing for the route to the engines, so it was dropped in favour of 6b. Steps
3, 7 and 9 saved under 200 cells in the sweep alone and did not pay at full
size. Step 4 did not pay on step 2 and paid on step 6b.

Over three seeds of the full-size synthesis the block is 197,690 cells before
and 197,384 after, with the same area (3,729,745 and 3,729,487 um2). The sweep
work therefore leaves the area about where it was and takes the gate period
from 93 to 91 cycles. With three engines the workload's profile drops from
8,436 to 8,264 cycles. With two engines the final RTL gives 12,268 cycles,
against 12,524 in runs R14.

With the final RTL, every unit bench passed on seed 1. On seeds 4, 5, 7 and 9
the engine unit bench failed gate 81 with the same power words as the RTL
before the work (the known clamp miss), and the other seeds passed. All twelve
bench runs passed with two and with three engines, and the model's 32 tests
passed.

Coverage with two engines passed at 99.61% of lines and 99.62% of branches.
Both clamp branches of the normalising shifter are no longer reached by the
bench runs. Before the work they were reached only on idle cycles, in which
the two shifters scaled a slot whose result was not written, so the bench
never drove a clamp in real scaling. Such a clamp needs an off-diagonal term
more than 512 times the largest loaded diagonal, which only a record far from
positive semidefinite gives, such as a flagged one. This is listed as a
weakness of the bench.

Mutants with two engines passed: the bench caught 27 of 30 drawn mutants and
17 of 20 in control logic. Five survivors are kinds listed in run R18 under
new numbers: the pair-term clamp of the accumulator (2), the clamp limit of
sweep multiplier 2 (15), engine 1's reset released early (16), the start
holdoff (102) and the reciprocal mantissa loaded every cycle (105). The sixth,
the status acknowledge of the configuration crossing stuck at 0 (109), was not
compared with that list. Mutant 105 is argued equivalent as in run R18, not
proved: slot 0 is written only by the first scaling step and in step 7 of a
pivot, so the mantissa and k are the same in steps 9, 12 and 0 whether or not
they reload. Not run: the gate-level benches, equivalence, layout and sign-off
beyond the bench, coverage and mutant checks.
