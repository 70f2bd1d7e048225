..
   ============================================================================
   r43_signoff.rst
   Whole sign-off run of the mended RTL
   ============================================================================

=======================================
R43 Whole sign-off run, mended RTL
=======================================

1 Runs
======

The layout of run R42e (final DEF MD5 ``e1cfccf9422d7584817c7ef752ed632b``)
was judged on commit ``f5bac3b``, which holds the mends of the three defects
of release 1.2, their tests and the views of that layout. A clean-clone CI run
of commit ``0e6dd6c`` with an empty HOME passed in 20 minutes and rebuilt the
same final DEF, and the commits after ``f5bac3b`` change documents, records
and generated tables only. The runs were::

    /usr/bin/time -v signoff run signoff/rim_top.toml -j 8 --out build/signoff/r43 --record
    /usr/bin/time -v signoff run signoff/rim_top.drain.toml -j 4 --out build/signoff/r43d --only power,ir

The two ran side by side, twelve threads on the 15-core machine, with the
project's RTL checks and the CI run beside them for part of the time.

2 Results
=========

R43 ended SIGNOFF PASS after 1:20:13: 31 checks passed, and frozen, levels
and record had nothing to judge. ``--record`` wrote the 18 figures of
runs/signoff.csv. Its largest process held 15.0 GB. R43d passed power and IR
in 21 minutes (largest process 2.2 GB). The lines that decide the run are
these (excerpt in ``r43_signoff_excerpt.txt``)::

    PASS  crossings    6 of 6 items passed, 364 s
    PASS  slack        39 of 39 items passed, 758 s
    PASS  power        4 of 4 items passed, 1373 s
    PASS  gatesim      24 of 24 items passed, 1664 s
    PASS  lvs          10 of 10 items passed, 1966 s
    PASS  ir           2 of 2 items passed, 2384 s
    PASS  mutants      2 of 2 items passed, 2520 s
    PASS  rtl          7 of 7 items passed, 2897 s
    PASS  drc          3 of 3 items passed, 4590 s
    PASS  faults       3 of 3 items passed, 194 s
    SIGNOFF PASS rim_top: 31 passed; not applicable: frozen, levels, record

The crossing check found six synchronized sources, the new run flag of the
core among them, and the deliberate crossing fault, rewritten for the split
shadow registers, was caught. The rtl check proved 10,736 of 12,549
registers' next states and left 1,813 of its 41,658 compare points to 20,000
random cycles, as in 1.2.

The main figures are listed below beside those of release 1.2 (runs R40 and
R40d).

=================================  ==========================  ==========================
Item                               1.2 (R40, R40d)             Mended (R43, R43d)
=================================  ==========================  ==========================
setup, func, slow                  +0.134 ns                   +0.156 ns
hold, func, fast                   +0.121 ns                   +0.108 ns
hold, at the SRAM inputs, fast     +0.155 ns                   +0.158 ns
hold, at the SRAM inputs, slow     +0.488 ns                   +0.447 ns
port register skew, clk, slow      0.126 ns                    0.174 ns
power, accumulation                16.7 mW (clock 3.3)         16.7 mW (clock 3.1)
power, drain                       92.2 mW (clock 15.4)        93.9 mW (clock 15.1)
IR drop, accumulation, VDD / VSS   0.148% / 0.031%             0.018% / 0.019%
IR drop, drain, VDD / VSS          0.162% / 0.032%             0.035% / 0.027%
profile cycles                     8,094                       8,094
cells (sign-off count)             128,081                     128,420
coverage, lines / branches         99.6% / 99.5%               99.6% / 99.5%
mutants, all / control             26 of 30 / 16 of 20         26 of 30 / 16 of 20
DRC                                0 markers, 862 rules        0 markers, 862 rules
LVS                                clean                       clean
=================================  ==========================  ==========================

The least hold slack is at the scan input of a packet buffer register of
engine 2 (``g_word[36].value[4]``, +0.108 ns). At an SRAM input the least is
+0.158 ns at ``A_DIN[26]`` of store slice 4, bank 0, at the fast corner, and
+0.447 ns at ``A_ADDR[0]`` of slice 1, bank 0, at the slow corner. The SRAM
taps sit 0.47 ns ahead of the register leaves, against 0.68 ns in 1.2 (runs
R42). The slow-corner hold at the SRAM inputs is 0.04 ns lower than in 1.2,
and the fast-corner hold is about the same.

The VDD drop of 1.2 came from one trunk buffer on a Metal1 rail stub (runs
R40). On this layout the worst VDD node drops 0.212 mV (0.018%).

3 Mutants
=========

Sign-off drew the same eight survivors as in release 1.2, but numbers three
of them one higher: 14, 101 and 108 are the mutants 13, 100 and 107 of
tests/mutants/edits.tsv, the same change on the same line. The
others keep their numbers (3, 15, 25, 90 and 110). All eight stay settled
outside sign-off by the unit bench kills and the property checks that run in
CI (``unit-kills``, ``unit-proofs-15``, ``unit-proofs-107`` and
``unit-proofs-formal``), which passed on commit ``5a19c0f``.

4 Not done
==========

* No release run: the mended RTL is not tagged.
* DRC density was not checked by sign-off, and the block carries no fill.
* The rtl check's 1,813 compare points on random cycles are not proved by
  it; the project's equivalence job proves the routed netlist equal to the
  RTL with ``scan_en`` at 0.
* SRAM macros are black boxes in DRC and LVS, as the kit delivers them.
* Activity comes from a bench run without cell delays, so glitch power is
  left out.
* The dwell testbench of the defects runs in CI, not in sign-off, whose bench
  check takes the twelve runs of the top-level testbench.

5 Hand-off tables
=================

``make hand-off-tables RUN=R43`` in the build folder of R42e, with
build/signoff/full and build/signoff/drain pointing at R43 and R43d, rebuilt
the views (equal to the committed ones), took the layout's measurement again
and wrote the tables of doc/generated.
