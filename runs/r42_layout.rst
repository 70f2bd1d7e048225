..
   ============================================================================
   r42_layout.rst
   Layout of the mended demodulator and status crossing
   ============================================================================

=====================================
R42 Layout of the mended 1.2 defects
=====================================

1 Netlist
=========

The mends of the three defects of release 1.2 (commits ``8339888`` and
``1292982``) add a live bit for each of the 256 demodulator rows on a clock
gate of their own, a synchronizer of the core's run flag to ``ring_clk``, and
a reset on the two scan shadows. Synthesis of the two RTL versions is
compared below with release 1.2, rebuilt here from its tag (final DEF MD5
``30846e68...``, the DEF of runs R37 to R41).

===============================  ===========  ===========  ===========
Figure                           1.2          8339888      1292982
===============================  ===========  ===========  ===========
cells after synthesis            133,391      135,559      134,351
cell and macro area (um2)        3,048,204    3,075,627    3,069,938
flops with reset (dfrbpq)        12,283       12,542       12,542
clock gates                      174          175          175
===============================  ===========  ===========  ===========

The second mend drops a term that took a sample in the cycle of an accepted
``dwell_start`` as one of the new dwell, which never happens in the block.
Synthesis gives it 1,208 cells fewer than the first mend, with the same flops
and clock gates.

2 Runs
======

Five layouts were run with ``make gds views THREADS=8``, each from the stage
that its change touched. Slack is the flow's, at the slow corner for setup and
the fast corner for hold, on extracted wires from detailed routing on.

======  =========  ==========================================  ==========  ==========  ==========  ========
Run     RTL        Change                                      Placed      Routed,     Setup       Hold
                                                                           global      (finish)    (finish)
======  =========  ==========================================  ==========  ==========  ==========  ========
R42a    8339888    the 1.2 flow                                +0.590      +0.079      -0.085      +0.124
R42b    8339888    ECO sizes small buffers and flops           --          --          -0.030      +0.124
R42c    8339888    ECO repair at 20 area per period            --          --          -0.034      +0.124
R42d    1292982    ECO repair also closes ends within reach    +0.308      +0.179      +0.050      +0.122
R42e    1292982    SRAM taps over six leaf chains              +0.308      +0.030      +0.074      +0.122
======  =========  ==========================================  ==========  ==========  ==========  ========

Every run routed with no overflow before detailed routing and no router
violation.

R42a. The four repair rounds of the ECO left setup at -0.178 ns and the
weak-driver rounds at -0.085 ns (TNS -0.342 ns), on paths of engines 1
and 2. The worst path, from ``u_sweep.slot[1][9]`` to
``u_mult_0.a_q[11]`` of engine 1, ran through a buf_1 repeater of the repair
with six loads (0.102 pF, 0.645 ns slew, 0.647 ns) and a buf_2 on 0.152 pF.
The weak-driver rounds pass over buffers, and the repair had left them small.
Swapping that one buf_1 for a buf_4 on the ECO database raised the worst slack
to -0.062 ns.

R42b. The ECO now gives the next larger size to every buffer and scan flop
with an output slew over 0.4 ns on a path short of 0.05 ns. The first
weak-driver round sized 12 cells and buffered 53, and setup rose to -0.030 ns.
The paths left were long logic paths of engine 1's sweep and scan, the
worst with its launch clock 0.19 ns later than its capture clock, and with no
weak driver. The
repair's log gave the reason it stopped: further steps gained less than they
cost in area, at its default rate.

R42c. The repair settings of the ECO (kept with the tool files) raised the
area allowed per percent of the period to 20. The repair still stopped with
the paths missed (-0.034 ns), since it gives up on ends once the worst is
missed. One more repair on the R42c database with the setting that lets it go
on to close the ends within reach gave +0.100 ns and hold +0.124 ns, with no
re-route.

R42d. With both settings the ECO closed in its second round (+0.001 ns) and
ended at +0.050 ns. The layout check then failed: the SRAM clock pins were
0.839 ns ahead of the register leaves on the slow corner, over the floorplan
check's 0.8 ns. Store slices 0 and 1 were tapped at 0.81 to 0.93 ns against
an aim of 1.49 ns, because the tap took the first leaf chain by distance with
room under the fanout limit, at whichever level came nearest there.

R42e. The tap is now chosen over the chains of the six nearest leaf buffers.
At placement the fourteen SRAM clock pins lie between 1.54 and 1.71 ns. The
ECO closed in two rounds.

3 Final layout
==============

The layout of R42e (final DEF MD5 ``e1cfccf9...``) is the one signed off in
runs R43 and R43d. Its checks, run with ``make check-slack measure
power-sources check-floorplan gate equivalence check-views early
THREADS=4``, are listed below.

=================================  ====================  =====================
Check                              1.2 (R37)             R42e
=================================  ====================  =====================
placed setup slack                 +0.122 ns             +0.308 ns
routed setup, hold (flow)          +0.057, +0.120 ns     +0.074, +0.122 ns
utilization (floorplan check)      66.7%                 67.5%
SRAM tap ahead of leaves, slow     0.68 ns               0.47 ns
SRAM tap ahead of leaves, fast     0.28 ns               0.20 ns
SRAM clock pin spread, slow        0.67 ns               0.16 ns
router violations                  0                     0
equivalence with the RTL           proved                proved
four-state reset bench, netlist    5 of 5                10 of 10
views check                        all met               all met
=================================  ====================  =====================

The picture below shows the routed block, coloured by unit as in runs R37.

.. image:: pictures/r42_routed.png
   :width: 600

4 Not checked here
==================

The 1.2 column's utilization and tap figures are those of the README for runs
R37; the floorplan check's utilization of this layout at placement is 65.3%.
The power of this layout is measured by sign-off in runs R43 and R43d only.
