..
   ============================================================================
   r20_signoff.rst
   Whole sign-off run of the final two-engine layout
   ============================================================================

==================================
R20 Whole sign-off, final layout
==================================

1 Run
=====

After the three attempts of runs R19, the final design is the frozen RTL with
two engines on the layout of runs R16 and R18 (ECO included), in the frozen
outline. The whole sign-off run R20 judged it in both modes and at all three
corners in the accumulation window, with the block's faults, and the drain
window ran its power and IR checks on the same layout. The commands were::

    /usr/bin/time -v signoff run signoff/rim_top.toml -j 10 --out build/signoff/r20 --record
    signoff run signoff/rim_top.drain.toml -j 3 --out build/signoff/drain --only power,ir

The whole run took 1 h 55 min. Its largest process held 15.4 GB, and the
machine's memory in use, sampled eight times, peaked near 31 GB of 47. It
ran in one piece. The GDS was merged again before the run by the merge
script that no longer writes time stamps, from the same DEF.

The run started on commit ``fed11ab``, before the project's own rows landed.
Those change the bench, the model's cases and the text of the store
assertions, but not the synthesized logic, so the checks that read them were
run again on the final commit as R20b (section 4).

2 Verdict and figures
=====================

The verdict is SIGNOFF OPEN: 30 checks passed, and the only open item is the
goal bench_profile_cycles (12,524 cycles against 8,300), which signoff/pending
lists with the attempts of runs R19. Its main figures are listed below.

==================================  =============================  ================
Item                                Figure                         Bar
==================================  =============================  ================
setup, func, slow                   +0.179 ns, sweep slot path     0
hold, func, fast                    +0.016 ns, SRAM data input     0
setup and hold, shift               +5.727 ns, +0.016 ns           0
clock slew                          70.5 ps                        150 ps
port register skew, clk, slow       0.070 ns                       0.5 ns
capacitance, A_DOUT, fast           4.37 fF                        64 fF
router violations, opens, shorts    0, 0, 0                        0
antenna                             0 nets                         0
DRC                                 0 markers, 862 rules           0
LVS                                 clean, 336,977 instances       clean
IR drop, accumulation               0.037% VDD, 0.020% VSS         3%
IR drop, drain                      0.039% VDD, 0.029% VSS         3%
power, accumulation and drain       34.4 mW, 109.8 mW              reported
cells (sign-off count)              135,517                        220,000
utilization (sign-off's)            67.7%                          reported
mutants, all and control            27 of 30, 16 of 20             85%, 70%
coverage, lines and branches        99.83%, 99.87%                 90%
faults of the block                 3 of 3 caught                  all
==================================  =============================  ================

The excerpt of the run's report is in ``r20_signoff_excerpt.txt``.

3 Margins
=========

Hold is tightest at the SRAM data inputs of the covariance store at the fast
corner, +0.016 ns at sign-off. The flow repairs hold with a margin of 0.1 ns
after the tree and at each repair round of the routed ECO, and its ECO stage
stops once its own extraction reads setup at least +0.05 ns and hold at least
+0.02 ns. The flow extracts as sign-off does (the same rules, LEF via
resistance, capacitance times 1.12 at the slow corner and 0.88 at the fast
one). On this layout it read +0.030 ns of hold against sign-off's +0.016 ns
and +0.136 ns of setup against +0.179 ns, so the readings agree within 15 ps
for hold, which the ECO's stop margin of 0.02 ns covers. The difference was
not traced further.

The SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library
whose capacitance unit is 1 pF. The flow's own report reads it as 0 pF and
lists all 866 loaded A_DOUT pins as violating with 0.00 pF of slack.
Sign-off reads the value as 64 fF. The 64 fF reading is the right one,
because the value is written in farads, as its exponent shows, and a limit
of 0.06 aF would be met by no wire at all. The worst load is 4.5 fF.

4 Rerun on the final commit
===========================

The checks that read the bench, the model's cases or the RTL text were run
again on the final commit (``1f791d9``, whose later commits change only
documents) as run R20b::

    signoff run signoff/rim_top.toml -j 8 --out build/signoff/r20b --record \
        --only lock,rebuilt,design,bench,coverage,mutants,gatesim,equiv,rtl,faults,goals,record

Every check passed but goals, and the results are listed below.

===============  ===========================================================
Check            Result
===============  ===========================================================
bench            16 of 16, all twelve runs BENCH PASS, profile 12,524 cycles
coverage         99.83% of lines, 99.87% of branches
mutants          28 of 30 (R20: 27), 16 of 20 in control logic; survivor 15
                 of R18 is caught by the new singular case
gatesim          24 of 24, synthesized and routed netlists
equiv, rtl       pass, as in R20
faults           3 of 3 caught
goals            error: the die area is measured by the layout checks, which
                 this selection left out, and the profile goal is open
===============  ===========================================================

The goal die_area_um2 passed in R20 on the same layout. A last assertion in
the drain (``holdoff_own_engine``, record R19 Mutant survivors) was added
after R20b; runs R20c (``--only design,bench,mutants``) and R20d (``--only
lock,design,bench,coverage,equiv``) passed on it, and synthesis of the final
RTL gives a netlist byte for byte equal to the one of the layout. The record kept its
figures: runs/signoff.csv did not change in either run, because the layout
and the bench's figures are those of R18.

A clean clone of the final commit, built by ``.ci/run`` with an empty HOME
and four threads, took 30.5 minutes and passed. Its flow rebuilt a final DEF
and routed netlist byte for byte equal to the ones that R20 judged (flow
slack +0.136 ns setup and +0.030 ns hold), so make rebuilds the signed
layout from committed files.

5 Not checked
=============

DRC density and metal fill are not checked by sign-off and the block carries
no fill. The release run (``signoff run --release``) was not made in this
run.
