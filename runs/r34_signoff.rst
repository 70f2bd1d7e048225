..
   ============================================================================
   r34_signoff.rst
   Whole sign-off run of the three-engine layout
   ============================================================================

=====================================
R34 Whole sign-off run, release 1.1
=====================================

The layout is that of run R29 on the final RTL of release 1.1: three engines
in the outline frozen for 1.0, routed with no violation and closed by the
timing ECO. The whole run judged it on commit ``391a1c6``, and the drain
window's power and IR checks ran afterwards on the same build.

1 Runs
======

The commands are listed below. Each run has its own output folder.

::

    /usr/bin/time -v signoff run signoff/rim_top.toml -j 8 --out build/signoff/r34 --record
    signoff run signoff/rim_top.drain.toml -j 6 --out build/signoff/r34d --only power,ir

The results are listed below.

==========  ===========  ==========================================  ========  =========  ===========
Run         Commit       Verdict                                     Wall      Largest    Machine
                                                                               process    peak
==========  ===========  ==========================================  ========  =========  ===========
R34         ``391a1c6``  PASS: 31 passed, 3 not applicable           1:13:25   16.1 GB    38 GB
R34d        ``5bb4dd4``  PARTIAL: power and ir of the drain window   18:24     not kept   not sampled
==========  ===========  ==========================================  ========  =========  ===========

The machine peak is the memory in use that ``free`` gave, sampled every
minute. Two proof jobs of runs R32 and R33, on three and four threads, ran
beside R34 for its first 40 minutes. The kit's extra DRC rules ran one deck a
core and took most of the last 30 minutes. The commit of R34d adds the sign-off
figures, the merged survivor checks and run records, which change nothing
that R34d reads.

2 Results
=========

R34 ended SIGNOFF PASS. Frozen, levels and record had nothing to judge:
this configuration freezes nothing, the block holds no hardened partition,
and ``--record`` wrote the 18 figures of runs/signoff.csv for the first time
on this layout. The main figures are listed below.

=================================  =========================  =========================
Item                               Accumulation window (R34)  Drain window (R34d)
=================================  =========================  =========================
setup, func, slow                  +0.110 ns                  --
hold, func, fast                   +0.126 ns                  --
setup, shift, slow                 +6.162 ns                  --
hold, at the SRAM data inputs      +0.149 ns (fast)           --
port register skew, clk, slow      0.137 ns                   --
IR drop, VDD                       0.023%                     0.036%
IR drop, VSS                       0.026%                     0.030%
power                              42.1 mW                    115.1 mW
profile cycles                     8,094                      --
cells (sign-off count)             131,350                    --
DRC                                0 markers, 862 rules       --
LVS                                328,796 instances, clean   --
router violations                  0                          --
coverage, lines and branches       99.6%, 99.5%               --
mutants, all and control           26 of 30, 16 of 20         --
=================================  =========================  =========================

The lines of the run that decide it are these::

    PASS  slack        39 of 39 items passed, 523 s
    PASS  rtl          7 of 7 items passed, 2652 s
    PASS  drc          3 of 3 items passed, 4224 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 164 s
    SIGNOFF PASS rim_top: 31 passed; not applicable: frozen, levels, record

The excerpt of both runs is in ``r34_signoff_excerpt.txt``.

The rtl check compared the routed netlist with the RTL with ``scan_en`` at 0,
and left 1,815 of 40,834 compare points, among them the scan's held sums, to
20,000 random cycles. The project's own equivalence job proved the routed
netlist equal to the RTL on the same build. The mutant check left eight
survivors within its bars, which runs R32 and R33 settle with kills and
property checks.

3 Not run
=========

DRC density was not checked, and the block carries no metal fill. The
release run of the tagged commit, which also ended SIGNOFF PASS, is recorded
in run R35.
