..
   ============================================================================
   r26_signoff.rst
   Whole sign-off runs R25 and R26 after the mutant proofs
   ============================================================================

=====================================
R25 and R26 Whole sign-off runs
=====================================

The layout is that of runs R16 and R18 (final DEF MD5 ``af250c6f...``), and
no design file, constraint or layout script changed since release 1.0. Both
runs judge it again after the mutant work of run R24, which changed the
bench kills, the property checks and the pending list.

1 Runs
======

The commands are listed below. Each run has its own output folder.

::

    /usr/bin/time -v signoff run signoff/rim_top.toml -j 3 --out build/signoff/r24 --record
    /usr/bin/time -v signoff run signoff/rim_top.toml --only rtl -j 8 --out build/signoff/r24rtl
    /usr/bin/time -v signoff run signoff/rim_top.toml -j 6 --out build/signoff/r26 --record
    /usr/bin/time -v signoff run signoff/rim_top.drain.toml -j 3 --out build/signoff/r26d --only power,ir

The results are listed below.

==========  ===========  ==========================================  ========  =========  ===========
Run         Commit       Verdict                                     Wall      Largest    Machine
                                                                               process    peak
==========  ===========  ==========================================  ========  =========  ===========
R25         ``ab87733``  FAIL: 29 passed, rtl failed, goals open     1:42:33   15.4 GB    29 GB
R25b        ``11268e0``  PARTIAL: rtl 7 of 7 passed                  17:03     4.6 GB     not sampled
R26         ``d108db3``  OPEN: 30 passed, goals open                 1:08:52   15.1 GB    40 GB
R26d        ``d108db3``  PARTIAL: power and ir of the drain window   17:46     2.2 GB     not sampled
==========  ===========  ==========================================  ========  =========  ===========

The machine peak is the memory in use that ``free`` gave, sampled every
30 s. R25 ran on three jobs beside the three proof runs of R24, which used
the other twelve cores. R26 ran beside the clean-clone CI run for its first
30 minutes.

2 The rtl check of R25
======================

R25 failed the rtl check on its register item::

    fail registers: 1508 of 8897 registers' next states differ from the RTL
    note: 2244 registers of the RTL have no partner

The RTL, the netlist and the layout were the same as in R22, whose rtl check
passed 7 of 7. The solver of R25's check ran with a conflict limit of 100,
where R22's ran with 3,000, and it compared 8,897 registers where R22
compared 11,141. The check alone on an unloaded machine (R25b) passed 7 of 7
with R22's figures, and so did the same check in the whole run R26. The
failure is taken to come from the load of the machine, which the check met
with a reduced comparison, and the whole run was repeated as R26 rather
than pieced together from groups.

3 Results of R26
================

R26 ended SIGNOFF OPEN. Its only open item is the profile goal, 12,524
cycles against 8,300, which is the one row of signoff/pending. Every DRC
deck ran with no marker (862 rules, the kit's extra rules included), LVS
compared 336,977 instances with no open or short, and the router left no
violation. Its figures equal those of R20 and R22 in every item of the
excerpt, and ``--record`` wrote runs/signoff.csv with no change. The main
figures are listed below.

=================================  =========================  =========================
Item                               Accumulation window (R26)  Drain window (R26d)
=================================  =========================  =========================
setup, func, slow                  +0.179 ns                  --
hold, func, fast                   +0.016 ns                  --
setup, shift, slow                 +5.727 ns                  --
hold, shift, fast                  +0.016 ns                  --
IR drop, VDD                       0.037%                     0.039%
IR drop, VSS                       0.020%                     0.029%
power                              34.4 mW                    109.8 mW
cells (sign-off count)             135,517                    --
mutants caught, all and control    28 of 30, 17 of 20         --
coverage, lines and branches       99.8%, 99.9%               --
=================================  =========================  =========================

Sign-off's mutant run left the same five survivors (2, 16, 101, 104, 107) and
set aside 14, as in R22. Run R24 settles each of them outside sign-off. The
excerpt is runs/r26_signoff_excerpt.txt.

4 Not run
=========

The release run (``--release``) was not repeated, because no file that it
judges differs from release 1.0 but the pending list, and it allows nothing
open, so it would end FAIL on the profile goal as R22 did. Machine memory was
not sampled for R25b and R26d.
