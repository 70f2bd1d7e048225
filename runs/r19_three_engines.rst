..
   ============================================================================
   r19_three_engines.rst
   Three engines in the frozen outline, three attempts
   ============================================================================

=========================================
R19 Three engines in the frozen outline
=========================================

1 Reason and measure
====================

The goals item of run R18, bench_profile_cycles at 12,524 cycles against
8,300 with two engines, called for three engines inside the frozen outline
of 2,900 x 1,760 um. The engine was first measured by sub-unit (record R19
Engine area breakdown): 52,293 cells and 626,854 um2, of which the sweep
multipliers take 22.6%, the scan products 16.3%, the sweep slots 13.1%, and
the scan reciprocal and the packet buffer 8.7% each.

The layout measures the same split. With the engines' cells in fences of
their own, global placement gives each engine 0.68 mm2 of cells with its scan
flops and the rest of the block 0.60 mm2, where the placer's free area is
3.08 mm2. At the placement density of the frozen layout (63% of that area,
R16) three engines leave about 0.45 mm2 each.

2 Attempts
==========

Each attempt was synthesized at full size with three engines by the block's
synthesis script and taken through the block's flow in the frozen outline.
The figures of each attempt are listed below.

=======  ================================  ========  ==========  =========  =======  ========  ================
Attempt  RTL and floorplan                 Cells     Placed WNS  Utiliz.    Tree     Overflow  Profile cycles
                                                     (ns)        (layout)   WNS      (tracks)
=======  ================================  ========  ==========  =========  =======  ========  ================
1        frozen RTL, free placement        197,418   -2.750      81%        --       --        8,436
2        scan steps, sweep steps 1 to 5b,  180,373   +0.147      77%        +0.231   45,776    7,935
         fetch ahead, engine bands
3        all kept steps, bands at the      181,389   -3.055      77%        -0.329   35,001    8,098 to 8,264
         block's mean density
=======  ================================  ========  ==========  =========  =======  ========  ================

Utilization is the layout tool's placed cell and macro area against the die
(67% for the frozen two-engine layout). Overflow is that of the last global
route, which ended with GRT-0116 in both attempts that reached it. The
profile of attempt 3 was measured on its parts: 8,098 cycles with the drain
change alone and 8,264 with the sweep steps alone (records R19 Drain hand-off
and R19 Sweep steps); attempt 2 measured 7,935 on the merged RTL.

Attempt 1 placed the frozen engine three times. Global placement ran at
85.6% of the free area against the density target of 0.68, and setup missed
by 2.75 ns after repair. It was not routed.

Attempt 2 took the scan side steps (a shared phase and sine unit, the scan
reciprocal in three stages, the packet buffer's lanes and held values on
clock gates), the first sweep steps and the drain's fetch ahead, which
brings the gate period to 93 cycles. The floorplan cut the east region into
one band per engine, from the column's east side plus 175 um, with a box left
free for the profile output at the east edge. The fences held the engines'
cells during global placement only. The bands ran at 87% to 95% against 62%
for the rest of the block. Timing met after the tree, but global routing
overflowed::

    Metal2  43.11%  0 /  6 / 10506
    Metal3  58.18%  7 /  0 / 19263
    Metal4  61.92%  0 /  3 /  9435
    Metal5  43.79%  3 /  0 /  6572

The router put 21% of the die above what detailed routing can fill, up to
157% near (1828.8, 878.4) um, in the west part of the middle band at
mid-height, near the drain.

Attempt 3 added the remaining sweep steps and placed the bands' west edge
from the cell areas, so that the engines get the block's mean density (bands
from x = 1,543 um, 77% to 86% in the bands and 77% outside). The congestion
fell but did not clear, and timing after the tree missed by 0.33 ns::

    Metal2  43.13%  0 /  5 /  7070
    Metal3  59.69%  6 /  0 / 15350
    Metal4  62.34%  0 /  2 /  7361
    Metal5  42.45%  2 /  0 /  5220

This time 20% of the die stood above capacity, up to 145% near (1886.4,
720.0) um.

Its placement is shown below, each engine in its own colour.

.. image:: pictures/r19_three_engines_placed.png
   :width: 600

3 Cause and outcome
===================

The steps were bit-exact and saved about 5,300 cells an engine, mostly on the
scan side (record R19 Scan side steps). The sweep's multipliers, slots and
diagonal sums are structural, and its steps shortened the gate period from 93
to 91 cycles without saving area (record R19 Sweep steps). The engine stayed
at about 0.61 mm2 against the 0.45 mm2 that three engines can have, and a
fifth of the die stayed above its routing capacity in both routed attempts.
A further cut of about a fifth of the engine needs narrower mantissas in the
scan products and the sweep, which changes the arithmetic of the
specification and the model.

The three attempts did not bring three engines into the frozen outline with
timing closed, so the best closed design is kept: two engines on the frozen
RTL and the layout of runs R16 and R18. bench_profile_cycles stays listed in
signoff/pending with 12,524 cycles. The RTL of the attempts is kept on the
branch ``three-engines`` and does not enter the frozen design. With two
engines it gives 12,018 cycles with the fetch ahead and 12,268 with the sweep
steps.

Not run on the attempts: detailed routing, the ECO, the gate-level benches,
equivalence and sign-off.
