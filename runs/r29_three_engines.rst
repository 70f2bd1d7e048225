..
   ============================================================================
   r29_three_engines.rst
   Three engines of release 1.1 in the frozen outline
   ============================================================================

==========================================
R29 Three engines in the frozen outline
==========================================

1 Reason and measure
====================

Release 1.1 narrows the engine's arithmetic (specification, section 8; runs
R28) so that three engines fit the frozen outline of 2,900 x 1,760 um and the
profile meets 8,300 cycles. The engine's budget is 0.42 mm2 of cells with its
scan flops, which puts three engines and the rest of the block at the density
where the 1.0 layout routed clean. Each step was judged by synthesis with
module borders kept (``make breakdown``), by full-size synthesis with three
engines, and at placement and global routing, before detailed routing.

2 Engine area by step
=====================

The synthesized area of engine 0 and of the shared scan phase unit are given
below for each step (``make breakdown``). The block's area is that of the
full-size synthesis with three engines. Steps are bit-exact to the model of
their row, and every row passed the engine unit bench on ten seeds and the
twelve bench runs.

==================================================  ============  ===========  ================  ================
Step                                                Engine (um2)  Engine regs  Phase unit (um2)  Block area (um2)
==================================================  ============  ===========  ================  ================
1.0 arithmetic, frozen RTL                          628,363       3,469        --                3,726,659
1.1 formats, phase unit on the whole table value    394,270       2,757        109,707           3,149,938
phase unit on six table bits (R28)                  396,441       2,757        79,757            3,118,778
sweep area steps (R30), drain (R31)                 381,761       2,576        79,757            3,079,222
==================================================  ============  ===========  ================  ================

The 1.0 row and the first 1.1 row took the breakdown with two engines, the
others with three, so the engine's figure moves by about 2,000 um2 between
them with the netlist around it. The 1.1 formats brought the sweep in Q7.13,
the scan side with one shared phase and sine unit for all engines, 16 x 12
scan products, a 12-bit reciprocal, and a packet buffer written by height on
clock gates. The block area of the third row is that of the breakdown's own
synthesis.

3 Floorplan and layout
======================

Three placements of the 1.1 RTL before the area steps (block 3,149,938 um2)
were compared by a global route of the placed design, before the tree and
without repair (``make global-route``). The results are listed below.

===================================  ===========  ===================  ================
Floorplan                            Placed WNS   Overflow (tracks)    Worst place
===================================  ===========  ===================  ================
engines placed freely                -0.371 ns    1,779                column's middle
                                                                       channel mouth
engine regions and a profile box     +0.397 ns    21,685               west side of the
at the east edge                                                       profile box
engine regions, no profile box       +0.330 ns    1,462                inside the regions
===================================  ===========  ===================  ================

Freely placed, the three engines mixed at their borders and were not the
compact regions that the floorplan asks for. The profile box gathered the
three packet buses into 150 um at the east edge, and 46% of the overflow lay
in the engine beside it. Without the box the regions had the least overflow,
so the floorplan keeps one region per engine and no profile box (section
10.3). That layout went through the tree, routing and the ECO with setup at
+0.101 ns and hold at +0.139 ns, and detailed routing left no violation. Its
cell area put utilization at 0.7067 in the layout check, against at most
0.70, which the area steps then removed.

The final RTL placed as listed below (commit ``16b34bc``, eight threads).

=================================  ============================================
Figure                             Value
=================================  ============================================
Cells synthesized                  137,379 (12,276 registers), estimate +0.29 ns
Engine regions (with scan flops)   0.4196, 0.4200 and 0.4227 mm2, mean density
                                   0.634
Utilization, specification's       0.651 (2.037 mm2 over 3.131 mm2)
Placed WNS, slow corner            +0.361 ns
After the tree                     setup +0.005 ns, hold +0.100 ns (fast)
Global route                       0 tracks over capacity (15,997 over the
                                   reserved capacity, all with free tracks)
Detailed routing                   0 violations
ECO rounds, setup and hold (ns)    -0.409/+0.061, +0.013/+0.128, +0.041/+0.128,
                                   +0.035/+0.128
Cells in the routed netlist        156,539
=================================  ============================================

The first placement of the final RTL came out at -1.044 ns. Its worst path
was a bank read of slice 4, whose select legalization had moved 160 um out of
the crowded channel, after timing repair had left the placement at +0.469
ns::

     5.296  u_cov_mem.g_slice[4].u_bank0.u_macro/A_DOUT[31]
     7.290  _160180_/Y (sg13g2_a22oi_1), 1.624 ns into 0.168 pF
     8.420  u_cov_mem.g_slice[4].read_q[31]/D          -1.044 slack

A setup repair on the legal placement, with a second legalization, was added
to the placement script and brought the placed slack to +0.361 ns.

The routed layout is shown below, each engine in its own colour: engine 0 in
the north, engine 1 in the middle and engine 2 in the south, each in its
region, with the covariance logic, the drain and the shared phase unit
(cyan) in the strip along the column.

.. image:: pictures/r29_routed.png
   :width: 600

4 Engine budget
===============

Engines 0 and 1 meet the budget of 0.42 mm2, and engine 2 exceeds it by
0.0027 mm2 (0.6%). The three are the same RTL, and synthesis builds them with
up to 3,000 um2 between them. Counted in synthesis, with each register taken
at a scan flop's 64 um2, engine 0 is 0.4204 mm2. The block as a whole sits
at a utilization of 0.651, under the 0.66 that the outline was frozen at, and
at a mean placement density of 0.634, about that of the 1.0 layout, which is
what the budget was set for.

5 Not run here
==============

Sign-off's checks of this layout are recorded in runs R34. The gate-level
benches and equivalence ran in CI on it.
