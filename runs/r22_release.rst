..
   ============================================================================
   r22_release.rst
   Release run of rim_top 1.0
   ============================================================================

==============================
R22 Release run of rim_top 1.0
==============================

1 Run
=====

Release 1.0 is commit ``f0ed51b``, tagged ``v1.0``: the frozen RTL with two
engines on the layout of runs R16 and R18. The build machine had been
replaced, so the build folder started empty. ``make ci`` with eight threads
rebuilt everything from the committed files in 12 min 56 s, synthesis to GDS
and the hand-off views, and passed. The final DEF is the one that R20 judged
(MD5 ``af250c6f49fc58585545c414ae6aaee4``), and the GDS written by ``make
views`` has the size and SHA-256 of the hand-off table (211,870,284 bytes,
``186799f6...``). The release run and the power and IR checks of the drain
window then ran on that build::

    /usr/bin/time -v signoff run signoff/rim_top.toml --release -j 10 --out build/signoff/r22
    signoff run signoff/rim_top.drain.toml -j 6 --out build/signoff/r22d --only power,ir

The release run took 30 min 33 s in one piece. Its largest process held
15.5 GB, and the machine's memory in use, sampled each minute, peaked near
34 GB of 47. The drain-window run took 15 min 4 s. The first release run,
R21 on commit ``10d7a24``, was lost with its machine before its verdict.

2 Verdict
=========

The verdict is SIGNOFF FAIL: 31 checks passed, frozen and levels had nothing
to judge, and goals failed on bench_profile_cycles (12,524 cycles against
8,300). A release run allows nothing open, so the pending row of that goal
does not turn it into OPEN. The lines of the run are::

    FAIL  goals        1 of 2 items passed, 0 s
            fail bench_profile_cycles: 12524 (at most 8300) [open: 12,524 cycles against 8,300 with two engines, ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL rim_top (not signed off): 31 passed; failed: goals; not applicable: frozen, levels

Every other check passed. The figures equal those of R20 on the same
layout, and the record check found all 20 within 2% of runs/signoff.csv,
which was not written again. They are compared below.

==================================  ==========================  ==========================
Item                                R20 (whole run, fed11ab)    R22 (release, f0ed51b)
==================================  ==========================  ==========================
verdict                             OPEN, 30 passed             FAIL, 31 passed
setup, func, slow                   +0.179 ns                   +0.179 ns
hold, func, fast                    +0.016 ns                   +0.016 ns
setup and hold, shift               +5.727 ns, +0.016 ns        +5.727 ns, +0.016 ns
port register skew, clk, slow       0.070 ns                    0.070 ns
router violations, opens, shorts    0, 0, 0                     0, 0, 0
DRC                                 0 markers, 862 rules        0 markers, 590 rules
LVS                                 clean                       clean
IR drop, accumulation               0.037% VDD, 0.020% VSS      0.037% VDD, 0.020% VSS
IR drop, drain                      0.039% VDD, 0.029% VSS      0.039% VDD, 0.029% VSS
power, accumulation and drain       34.4 mW, 109.8 mW           34.4 mW, 109.8 mW
cells (sign-off count)              135,517                     135,517
mutants, all and control            27 of 30, 16 of 20          28 of 30, 17 of 20
gate-level bench                    24 of 24                    24 of 24
faults of the block                 3 of 3                      3 of 3
record                              written, not compared       20 of 20 within 2%
wall time                           1 h 55 min                  30 min 33 s
==================================  ==========================  ==========================

The mutant figures moved because the profile checker holds the idle-cycle
rule since R21p, which catches 109. The survivors are 2 and 16 among all
modules and 101, 104 and 107 in control logic, as in R21p.

3 Left out or unchecked
=======================

* In a release of over 10,000 cells sign-off runs 590 rules and leaves out
  the kit's extra rules. R20 ran them on the same GDS with no marker. DRC
  density was not checked by either run, and the block carries no fill.
* Sign-off's comparison of the routed netlist with the RTL proved 9,503 of
  11,141 registers' next states and left 1,638 of 37,462 compare points (among
  them the ``hold`` registers of engine 0's scan unit) to 64 random runs of 20,000
  cycles, with no difference. The project's own equivalence job proved the
  routed netlist equal to the RTL with ``scan_en`` at 0 in the same build
  (``make equivalence``, exit 0).
* SRAM macros are black boxes in DRC and LVS, as the kit delivers them.
* The run reads activity from a bench run without cell delays, so glitch
  power is left out.
