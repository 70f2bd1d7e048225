..
   ============================================================================
   r39_signoff.rst
   Whole sign-off run of the 1.2 layout
   ============================================================================

====================================
R39 Whole sign-off run, release 1.2
====================================

1 Runs
======

The layout of run R37, with the SRAM tap drivers raised to buf_8 after run
R38, was judged on commit ``c8e48c2`` (final DEF MD5
``30846e6863e699cab6bc84e1e067146d``). The commands are listed below. Each
run has its own output folder.

::

    /usr/bin/time -v signoff run signoff/rim_top.toml -j 8 --out build/signoff/r39 --record
    signoff run signoff/rim_top.drain.toml -j 4 --out build/signoff/r39d --only power,ir
    signoff run signoff/rim_top.toml -j 4 --only rtl -D layout=<R39's layout> --out build/signoff/rtl39b
    signoff run signoff/rim_top.toml -j 6 --only faults --out build/signoff/r39c

Run R38, the whole run of the layout before the tap drivers were raised,
was stopped after its electrical check failed on one macro clock pin
(0.600 ns of slew against 0.595 ns); its power figures were 16.7 and 93.0 mW.
R39b is the rtl check alone after the registers were listed, and R39c the
faults check alone after the patch was written again, on the same layout.

2 Results
=========

R39 ended SIGNOFF FAIL after 1:49:34 (largest process 15.3 GB, machine peak
34 GB by ``free`` each minute): 29 checks passed, rtl and faults failed, and
frozen, levels and record had nothing to judge (``--record`` wrote the 18
figures of runs/signoff.csv). The kit's DRC decks took 104 minutes of it.

The rtl check found 14 of 12,322 registers, all clamp flags and write data of
the accumulator's delay lines on the gated lane clock, whose next states
differ from their RTL namesakes, and two flags in the netlist alone. The
project's equivalence job proves the routed netlist equal to the RTL with
registers unpaired, so these registers are listed under ``[[retimed]]``, and
the rtl check alone on the same layout (R39b) passed, with 1,812 of 40,881
compare points left to 20,000 random cycles. The faults check could not apply
the patch ``bank_read_two_cycles``, which the store's hold multiplexer had
moved. With the patch written again, the faults check alone (R39c) passed 3
of 3. No single run on the final commit has yet ended SIGNOFF PASS.

The main figures are listed below.

=================================  =========================  =========================
Item                               1.1 (R34, R34d)            1.2 (R39, R39d)
=================================  =========================  =========================
setup, func, slow                  +0.110 ns                  +0.134 ns
hold, func, fast                   +0.126 ns                  +0.121 ns
setup, shift, slow                 +6.162 ns                  +6.660 ns
port register skew, clk, slow      0.137 ns                   0.126 ns
power, accumulation                42.1 mW                    16.7 mW (clock 3.3)
power, drain                       115.1 mW                   92.2 mW (clock 15.4)
IR drop, accumulation, VDD/VSS     0.023% / 0.026%            0.148% / 0.031%
IR drop, drain, VDD/VSS            0.036% / 0.030%            0.162% / 0.032%
cells (sign-off count)             131,350                    128,080
coverage, lines / branches         99.6% / 99.5%              99.6% / 99.5%
mutants, all / control             26 of 30 / 16 of 20        26 of 30 / 16 of 20
DRC                                0 markers, 862 rules       0 markers, 862 rules
LVS                                clean                      clean
=================================  =========================  =========================

The hold at the SRAM inputs is not among the 15 worst hold paths at the fast
corner, whose last has +0.126 ns, so it is at least that; its own figure was
not read. The mutant sample drew no mutant of the new gate enables and left
the eight survivors of 1.1 (3, 14, 15, 25, 90, 101, 108, 110).

The VDD drop rose from 0.023% to 0.148%, at one node by the column's east
edge (x 1,510, y 1,315 um), in both windows; its cause was not examined, and
it stays far under the 3% limit.

3 Not done
==========

No whole run on the final commit and no release run of 1.2 have ended
SIGNOFF PASS, and v1.2 is not tagged, so 1.1 remains the released design.
The hand-off tables of the integration notes are still those of run R34.
