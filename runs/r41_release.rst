..
   ============================================================================
   r41_release.rst
   Release run of rim_top 1.2
   ============================================================================

==============================
R41 Release run of rim_top 1.2
==============================

1 Run
=====

Release 1.2 is commit ``387d562``, tagged ``v1.2``: the layout of run R37,
which the whole run R40 signed off on commit ``12fc7f3``. The commits between
them change documents, the generated tables and the prerequisites of ``make
hand-off-tables`` only. The release run judged the same build, whose final
DEF has MD5 ``30846e6863e699cab6bc84e1e067146d``; a clean-clone CI run of
commit ``7ac5c52`` rebuilt the same DEF from the committed files. The run
was::

    /usr/bin/time -v signoff run signoff/rim_top.toml --release -j 8 --out build/signoff/r41

It took 1 h 9 min 29 s, and its largest process held 15.6 GB. Nothing else ran on the
machine beside it but short reads of earlier sign-off output.

2 Verdict
=========

The verdict is SIGNOFF PASS: 32 checks passed, and frozen and levels had
nothing to judge. The record check found all 18 figures of runs/signoff.csv,
which run R40 wrote, within 2%, and no figure missing on either side (20 of
20 items). The lines of the run are::

    PASS  slack        39 of 39 items passed, 876 s
    PASS  power        4 of 4 items passed, 1831 s
    PASS  lvs          10 of 10 items passed, 2842 s
    PASS  ir           2 of 2 items passed, 2873 s
    PASS  drc          3 of 3 items passed, 2984 s
    PASS  rtl          7 of 7 items passed, 3889 s
    PASS  faults       3 of 3 items passed, 257 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rim_top: 32 passed; not applicable: frozen, levels

The figures equal those of R40, as listed below.

==================================  ==========================  ==========================
Item                                R40 (whole run, 12fc7f3)    R41 (release, 387d562)
==================================  ==========================  ==========================
verdict                             PASS, 31 passed             PASS, 32 passed
setup, func, slow                   +0.134 ns                   +0.134 ns
hold, func, fast                    +0.121 ns                   +0.121 ns
hold, SRAM inputs, fast             +0.155 ns                   +0.155 ns
profile cycles                      8,094                       8,094
power, accumulation                 16.7 mW (clock 3.3)         16.7 mW (clock 3.3)
IR drop, accumulation, VDD          0.148%                      0.148%
cells (sign-off count)              128,081                     128,081
coverage, lines and branches        99.6%, 99.5%                99.6%, 99.5%
mutants, all and control            26 of 30, 16 of 20          26 of 30, 16 of 20
DRC                                 0 markers, 862 rules        0 markers, 590 rules
LVS                                 clean                       clean
record                              written, not compared       20 of 20 within 2%
wall time                           2 h 13 min 42 s             1 h 9 min 29 s
==================================  ==========================  ==========================

The drain window was not run again for the release. Its power and IR drop
(92.2 mW, 0.162% and 0.032%) are those of run R40d on the same build.

3 Left out or unchecked
=======================

* In a release of over 10,000 cells sign-off runs 590 rules and leaves out
  the kit's extra rules. R40 ran all 862 on the same GDS with no marker. DRC
  density was not checked, and the block carries no fill.
* The rtl check proved 10,478 of 12,290 registers' next states and left the
  rest of its compare points, among them the scan's held sums, to 20,000
  random cycles in 64 runs, as in R40. The project's own equivalence job
  proves the routed netlist equal to the RTL with ``scan_en`` at 0, and
  passed in the CI run of ``7ac5c52``, whose layout has the same final DEF.
* SRAM macros are black boxes in DRC and LVS, as the kit delivers them.
* Activity comes from a bench run without cell delays, so glitch power is
  left out.
* Sign-off's mutant sample drew no mutant of the 1.2 clock gate enables; they
  rest on the unit-bench assertions and their negative targets.
