..
   ============================================================================
   r35_release.rst
   Release run of rim_top 1.1
   ============================================================================

==============================
R35 Release run of rim_top 1.1
==============================

1 Run
=====

Release 1.1 is commit ``88f56f6``, tagged ``v1.1``: three engines on the
layout of run R29, which the whole run R34 signed off. The release run judged
the same build, whose final DEF has MD5 ``88cd1817961557472d70f357c1fd9e6c``.
A clean-clone CI run of commit ``5bb4dd4`` (``bash .ci/run`` with an empty
HOME and six threads, 41 min 32 s) rebuilt every result from the committed
files and wrote a final DEF with the same MD5. The commits between it and the
tag change documents and generated tables only. The run was::

    /usr/bin/time -v signoff run signoff/rim_top.toml --release -j 6 --out build/signoff/r35

It took 48 min 33 s, and its largest process held 15.7 GB. The clean-clone CI
run shared the machine with it for its first 25 minutes.

2 Verdict
=========

The verdict is SIGNOFF PASS: 32 checks passed, and frozen and levels had
nothing to judge. The record check found all 20 figures within 2% of
runs/signoff.csv, which run R34 wrote. The lines of the run are::

    PASS  drc          3 of 3 items passed, 1952 s
    PASS  rtl          7 of 7 items passed, 2771 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 126 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rim_top: 32 passed; not applicable: frozen, levels

The figures equal those of R34, as listed below.

==================================  ==========================  ==========================
Item                                R34 (whole run, 391a1c6)    R35 (release, 88f56f6)
==================================  ==========================  ==========================
verdict                             PASS, 31 passed             PASS, 32 passed
setup, func, slow                   +0.110 ns                   +0.110 ns
hold, func, fast                    +0.126 ns                   +0.126 ns
profile cycles                      8,094                       8,094
DRC                                 0 markers, 862 rules        0 markers, 590 rules
IR drop, accumulation               0.023% VDD, 0.026% VSS      0.023% VDD, 0.026% VSS
power, accumulation                 42.1 mW                     42.1 mW
cells (sign-off count)              131,350                     131,350
coverage, lines and branches        99.6%, 99.5%                99.6%, 99.5%
mutants, all and control            26 of 30, 16 of 20          26 of 30, 16 of 20
record                              written, not compared       20 of 20 within 2%
wall time                           1 h 13 min                  48 min 33 s
==================================  ==========================  ==========================

The drain window was not run again for the release. Its power and IR drop
(115.1 mW, 0.036% and 0.030%) are those of run R34d on the same build.

3 Left out or unchecked
=======================

* In a release of over 10,000 cells sign-off runs 590 rules and leaves out
  the kit's extra rules. R34 ran them on the same GDS with no marker. DRC
  density was not checked, and the block carries no fill.
* The rtl check proved most registers' next states and left the rest of its
  compare points, among them the scan's held sums, to random cycles, as in
  R34. The project's own equivalence job proved the routed netlist equal to
  the RTL with ``scan_en`` at 0 on the same build and in the CI run.
* SRAM macros are black boxes in DRC and LVS, as the kit delivers them.
* Activity comes from a bench run without cell delays, so glitch power is
  left out.
