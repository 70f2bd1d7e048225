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

Run R38, the whole run of the layout before the tap drivers were raised,
was stopped after its electrical check failed on one macro clock pin
(0.600 ns of slew against 0.595 ns); its power figures were 16.7 and 93.0 mW.

2 Results
=========

At the time of this record, R39 had passed rebuilt, lock, design, size,
bench, placement, structure, grid, coverage, macros, antenna, crossings,
equiv, parasitics, electrical, slack, corners, gatesim, power, constrained,
clocks, exceptions, sdc, routing, mutants, ir and lvs. Its rtl check failed:
14 of 12,322 registers, all clamp flags and write data of the accumulator's
delay lines on the gated lane clock, had next states that differ from their
RTL namesakes, and two flags exist only in the netlist. The project's
equivalence job proves the routed netlist equal to the RTL with registers
unpaired, so the registers are listed under ``[[retimed]]``, and the rtl
check alone (run R39b) then passed, with 1,812 of 40,881 compare points left
to 20,000 random cycles. R39's DRC decks were still running, and its verdict
is not yet known.

The power figures are listed below, in mW.

==============  =========  ==========  =======
Window          1.1 (R34)  1.2 (R39)   Target
==============  =========  ==========  =======
accumulation    42.1       16.7        28
drain           115.1      92.2        110
==============  =========  ==========  =======

The drain's IR drop is 0.162% on VDD and 0.032% on VSS (R39d), against 0.036%
and 0.030% in 1.1; the worst node lies at the column's east edge, and the
cause was not examined.

3 Not done
==========

No release run of 1.2 has been made, and v1.2 is not tagged. The hand-off
tables of the integration notes are still those of run R34.
