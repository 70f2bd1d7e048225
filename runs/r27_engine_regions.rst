..
   ============================================================================
   r27_engine_regions.rst
   Placement regions for three engines on the frozen RTL
   ============================================================================

=========================================
R27 Engine regions for three engines
=========================================

1 Run
=====

The floorplan gives each engine a placement region and the profile output a
box at the east edge (``flow/regions.tcl``, specification section 10.3). The
engine RTL for three engines is not ready, so the regions were tried on the
frozen RTL with NUM_ENGINES = 3, which synthesizes to 197,418 cells (14,655
registers) as in attempt 1 of runs R19. That design is over-full and was
judged only for where the regions lie, their densities and the placed slack.
Each layout ran on six threads, on commit ``1644397``::

    make synth NUM_ENGINES=3
    make place NUM_ENGINES=3
    make check-floorplan NUM_ENGINES=3
    make picture NUM_ENGINES=3
    make global-route NUM_ENGINES=3

``make global-route`` routes the placed database globally, with the reserves
of the route stage and overflow allowed, before the clock tree and without
repair. Its clock nets are therefore routed as plain nets of up to 3,899
pins, so its overflow is for comparison between these runs only, not with
the figures of runs R19, which were taken after the tree.

2 Regions
=========

The floorplan found each engine's cells by their register names and the
fan-in cones of those registers, and sized the regions at the block's mean
placement density of 0.856 (2.636 mm2 of cells over 3.080 mm2 of free rows).
The regions and the densities measured on the placed design are listed
below.

==========  ==========================  =======  ==========  =========  =========
Region      Box (um)                    Cells    Area (um2)  Density    Density
                                                             (planned)  (placed)
==========  ==========================  =======  ==========  =========  =========
engine_0    1,510.6 to 2,889.6,          52,725     682,412  0.856      0.864
            1,168.0 to 1,746.4
engine_1    1,499.0 to 2,834.4,          52,752     681,766  0.883      0.895
            589.7 to 1,168.0
engine_2    1,500.5 to 2,889.6,          53,262     687,447  0.856      0.864
            11.3 to 589.7
profile     2,834.4 to 2,889.6,             828      16,845  0.859      0.887
            703.1 to 1,058.4
==========  ==========================  =======  ==========  =========  =========

Engine 1 meets the profile box, so its band is 55 um shorter, and it needed
to reach x = 1,456.8 um, west of the column's halo. It stops at the drain's
strip and runs above the mean. The rest of the block, 0.561 mm2 in 37,588
cells, runs at 0.825 outside the regions. The strip along the column is 4
to 16 um wide, because this RTL leaves no room east of the column.

The floorplan check found every engine and profile register within 10 um of
its region: 3,485 of 3,485 in each engine and 164 of 164 in the profile box.
No register lay outside its box, after global placement or after
legalization and repair. With the first version of the regions (section 3)
the farthest lay 1.9 um outside in the engines and 5.7 um in the profile
box after legalization.
A copy of the placed DEF with one engine 2 register moved 20 um east of its
region failed as it should::

    FAIL region engine_2: 1 of 3485 registers more than 10 um outside,
         the farthest g_engine[2].u_engine.scan_gate[0]$_DFFE_PP_ at (2857.7, 580.2)

The check's own test (``--test``) moves an engine 1 register into the west
logic and passed. The placed design is shown below as ``make picture`` drew
it, each engine in its own colour, the profile output in cyan, with the
region outlines.

.. image:: pictures/r27_three_engines_regions.png
   :width: 600

3 Placement against the column and free placement
=================================================

The first version of the regions stacked the engines against the column's
east halo, along the drain, with the strip that they leave at the east edge.
There the logic of the rest of the block that the west of the column cannot
hold at the mean density was placed 2 mm from the rest of its unit, among it
31,700 um2 of covariance logic and 6,300 of the drain's 6,600 um2. The regions now stand
against the east edge, and that logic lies along the column. The free
placement of the same design, with ENGINE_REGIONS=0, was run again for
comparison.

======================================  ============  ==============  ==============
Figure                                  Free          Regions at the  Regions at the
                                        placement     column          east edge
======================================  ============  ==============  ==============
Placed WNS, ideal clocks (ns)           -2.750        -1.099          +0.384
Placed TNS (ns)                         -95.737       -15.614         0.000
Overflow of the global route (tracks)   19,922        25,211          19,099
Die share above routing capacity        25.6%         25.0%           20.4%
WNS on global routes, no repair (ns)    -3.861        -2.300          -3.633
Utilization (specification)             87.1%         86.6%           86.4%
======================================  ============  ==============  ==============

The free placement reproduces attempt 1 of runs R19 (-2.750 ns). The
overflow of the final regions by layer is given below.

=======  ============  ============
Layer    Usage         Overflow
                       (tracks)
=======  ============  ============
Metal2   40.6%         4,397
Metal3   63.5%         5,590
Metal4   64.2%         5,940
Metal5   45.9%         3,172
=======  ============  ============

By region, engine 0 holds 18.9% of the overflow, engine 1 42.8%, engine 2
31.1% and the rest of the die 7.1%. It lies in a band across all three
engines at x = 1,900 to 2,300 um, where the named nets of the congestion
report are mostly the sweep's, and it is tightest at
(2,188.8, 1,440.0) um in engine 0, at 152% of what detailed routing can
fill. The worst path on global routes runs inside engine 2's sweep slots.
The map that ``make global-route`` drew is shown below.

.. image:: pictures/r27_three_engines_congestion.png
   :width: 600

4 Two engines
=============

With two engines the regions were run once (ENGINE_REGIONS=1) against the
free placement of the frozen layout, which gave +0.368 ns again as in runs
R16. They cost 1.2 ns of placed slack, on a write-data path of the
covariance accumulator that crosses the column, and raised the overflow
before the tree.

======================================  ============  ==============
Figure, two engines                     Free          Regions
======================================  ============  ==============
Placed WNS, ideal clocks (ns)           +0.368        -0.861
Placed TNS (ns)                         0.000         -0.972
Overflow of the global route (tracks)   132           2,043
======================================  ============  ==============

The regions are therefore made from three engines on, and the two-engine
build stays as placed in R16.

5 Not run
=========

The clock tree, repair on global routes, detailed routing, the ECO, the
gate-level benches, equivalence and sign-off were not run on these layouts.
The utilization check of ``make check-floorplan`` fails on every three-engine
layout (86.4% against 66%), as it should for this RTL. The regions were not
tried on the smaller engine, whose RTL is not ready.
