..
   ============================================================================
   r37_clock_gates.rst
   Layout of the release 1.2 clock gates
   ============================================================================

=================================
R37 Layout of the 1.2 clock gates
=================================

1 Netlist
=========

Release 1.2 puts the wide register banks of seven units behind 24 clock gates
(specification, section 11.4), after the breakdown of runs R36. The gates
replace hold multiplexers, so synthesis gives fewer cells. The netlists of
release 1.1 (R36) and of the final 1.2 RTL are compared below.

================================  ===========  ===========
Figure                            1.1 (R36)    1.2 (R37)
================================  ===========  ===========
cells after synthesis             137,379      133,391
cell and macro area (um2)         3,079,222    3,048,204
clock gates                       150          174
register leaves on the free clk   4,178        454
================================  ===========  ===========

The leaf count is that of the clock tree script's log: the registers that
``clk`` reaches without a gate.

2 Placement
===========

The first layout of the full 1.2 RTL (commit ``95479ac``) placed with a slack
of +0.340 ns but stopped in global routing with congestion (GRT-0116). A
global route of its placement gave 203,050 tracks of first overflow against
100,592 for the 1.1 placement, in a band from x 1,780 to 2,200 um across all
three engine regions, almost all horizontal. Its nets were engine nets, most
of them the packet buffers' words: each ran about 1,000 um from a register at
the east edge to the profile output west of the engines. The engines' RTL had
not changed, but the placer had put each engine's packet buffer at the east
end of its region (x 2,600 to 2,900) and the sweep at the west end, where 1.1
had the opposite order. The change came in global placement, not in repair.

Each engine's packet buffer now has a region of its own at the west end of
its engine's band (specification, section 10.3). The next placement gave
106,600 tracks of first overflow, as 1.1 did, and routed with no overflow
before detailed routing and no router violation.

3 Timing
========

The stages of the routed layout (commit ``147edb2``, ``make gds``) are listed
below. Slack is the flow's, at the slow corner for setup and the fast corner
for hold.

============================  ===========  ==========
Stage                         Setup (ns)   Hold (ns)
============================  ===========  ==========
placement                     +0.122       --
clock tree                    -0.012       +0.100
global route                  -0.173       +0.102
ECO, four repair rounds       -0.087       +0.120
ECO, weak-driver rounds       +0.057       +0.120
============================  ===========  ==========

After the four repair rounds of the ECO, setup stayed at -0.087 ns on paths
in engine 1's sweep, and sign-off read -0.010 ns on the same layout
(``signoff run ... --only slack``). The worst path went through a nand3_1
that drove 0.121 pF with a slew of 1.634 ns, a cell that the kit has in no
larger size and that the repair neither sized nor buffered. The ECO now
buffers the output of every cell with an output slew above 0.5 ns on a path
short of 0.05 ns, in up to four rounds. It placed 34, 4, 2 and 1 buffers,
and setup rose to +0.057 ns in the flow, with hold unchanged. Routing
stayed clean.

4 Not checked here
==================

The whole sign-off run of this layout is run R38. Power was not measured on
the layout of commit ``95479ac``.
