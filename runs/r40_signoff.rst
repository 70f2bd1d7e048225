..
   ============================================================================
   r40_signoff.rst
   Whole sign-off run of release 1.2 on its final commit
   ============================================================================

=========================================
R40 Whole sign-off run, release 1.2
=========================================

1 Runs
======

The layout of run R37, the one that run R39 judged (final DEF MD5
``30846e6863e699cab6bc84e1e067146d``), was judged again on commit
``12fc7f3``, which holds the fixes of runs R39b and R39c: the accumulator's
moved registers under ``[[retimed]]`` and the fault patch
``bank_read_two_cycles`` written again. A clean-clone CI run of commit
``7ac5c52`` rebuilt the same final DEF from the committed files, and the
commits after it change documents only. The runs were::

    /usr/bin/time -v signoff run signoff/rim_top.toml -j 8 --out build/signoff/r40 --record
    /usr/bin/time -v signoff run signoff/rim_top.drain.toml -j 4 --out build/signoff/r40d --only power,ir

The two ran side by side, twelve threads on the 15-core machine.

2 Results
=========

R40 ended SIGNOFF PASS after 2:13:42: 31 checks passed, and frozen, levels
and record had nothing to judge (this configuration freezes nothing, the
block holds no hardened partition, and ``--record`` wrote the 18 figures of
runs/signoff.csv, which came out equal to those of R39). Its largest process
held 15.8 GB, and the machine's memory in use, read by ``free`` each minute,
peaked at 36.0 GB. The kit's DRC decks took 2:09 of the run; they ran beside
the rest for most of it. R40d passed power and IR in 24 minutes (largest
process 2.2 GB). The lines of the run that decide it are these::

    PASS  slack        39 of 39 items passed, 803 s
    PASS  power        4 of 4 items passed, 1591 s
    PASS  ir           2 of 2 items passed, 2590 s
    PASS  lvs          10 of 10 items passed, 2762 s
    PASS  rtl          7 of 7 items passed, 3780 s
    PASS  drc          3 of 3 items passed, 7754 s
    PASS  faults       3 of 3 items passed, 237 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rim_top: 31 passed; not applicable: frozen, levels, record

The rtl check proved most registers' next states and left 1,812 of its
40,881 compare points, the scan's held sums among them, to 20,000 random
cycles, as in 1.1. The faults check passed 3 of 3 with the rewritten patch.

The main figures are listed below. They equal those of runs R39 and R39d on
the same layout.

=================================  =========================  =========================
Item                               Accumulation window (R40)  Drain window (R40d)
=================================  =========================  =========================
setup, func, slow                  +0.134 ns                  --
hold, func, fast                   +0.121 ns                  --
hold, at the SRAM inputs, fast     +0.155 ns                  --
hold, at the SRAM inputs, slow     +0.488 ns                  --
setup, shift, slow                 +6.660 ns                    --
port register skew, clk, slow      0.126 ns                   --
power                              16.7 mW (clock 3.3)        92.2 mW (clock 15.4)
IR drop, VDD / VSS                 0.148% / 0.031%            0.162% / 0.032%
profile cycles                     8,094                      --
cells (sign-off count)             128,081                    --
coverage, lines / branches         99.6% / 99.5%              --
mutants, all / control             26 of 30 / 16 of 20        --
DRC                                0 markers, 862 rules                      --
LVS                                clean                      --
=================================  =========================  =========================

3 Hold at the SRAM inputs
=========================

Sign-off's fast-corner timing of mode func (timing/func/fast_1p32V_m40C,
all endpoints) gives the least hold slack at an SRAM input as +0.155 ns, at
``A_DIN[0]`` of store slice 2, bank 0, from the slice's write data register;
the next are +0.166 ns (``A_DIN[1]`` of slice 4, bank 1) and +0.167 ns
(``A_DIN[42]`` of demodulator store 2, and ``A_ADDR[2]`` of slice 4, bank
0). At the slow corner the least is +0.488 ns, at the same pin. In 1.1 it
was +0.149 ns (run R34).

4 IR drop at one node
=====================

The VDD drop of 1.78 mV (0.148%) in the accumulation window is at one row
of cells, not across the grid: the mean drop is under 0.01 mV, and the worst
node of any other row drops 0.24 mV. The row's Metal1 rail at y = 1,315.44 um
starts at the column's west edge (x = 1,488.96 um), and its first via to the
grid is at x = 1,522.08 um, the first of the 37.8 um strap pitch. On that
stub, at x = 1,495.2 um, sits the clock buffer ``clkbuf_leaf_9_clk``
(buf_16), which drives three leaf buffers, two trunk buffers, the scan phase
unit's clock gate and the clock pins of two SRAMs (slice 2, bank 1 and slice
3, bank 0), and draws 80.8 uW, the most of any cell in the window, more than
an SRAM. Its current runs along the rail from the via, and that gives the
drop; the worst VSS node, 0.37 mV, is at the same buffer (sign-off's
ir/VDD.voltage.csv, ir/VDD.current.csv and ir/VSS.voltage.csv of run R39,
the same layout). The drop is under a twentieth of the 3% limit, so the
layout is left as it is; a rail via at the column's west edge, or the buffer
east of x = 1,522 um, would remove it.

5 Not done
==========

* The release run of 1.2 is recorded apart (run R41).
* DRC density was not checked by sign-off, and the block carries no fill.
* The rtl check's 1,812 compare points on random cycles are not proved by
  it; the project's equivalence job proves the routed netlist equal to the
  RTL with ``scan_en`` at 0.
* SRAM macros are black boxes in DRC and LVS, as the kit delivers them.
* Activity comes from a bench run without cell delays, so glitch power is
  left out.

6 Clock tables of the integration notes
=======================================

The layout's measurement (``make measure``) in the build folder of R37 was
taken before the final layout was written again with the SRAM tap drivers
raised, so the first tables generated from R40 read an SRAM clock spread of
1.21 ns at the slow corner from the older layout. ``make hand-off-tables``
did not take the measurement again; it now does. Taken again on the final
layout, the SRAM clock pins arrive from 0.813 to 1.477 ns at the slow corner
(mean 1.195 ns, 0.684 ns ahead of the registers' mean of 1.879 ns) and from
0.391 to 0.650 ns at the fast one (0.280 ns ahead). A single-corner session
on the same database and parasitics gave the same arrivals pin by pin, from
``u_cov_mem.g_slice[1]`` (both banks, 0.813 ns) to
``u_cov_mem.g_slice[4].u_bank0`` (1.477 ns). The tables in the integration
notes are the ones from the fresh measurement.
