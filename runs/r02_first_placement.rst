..
   ============================================================================
   r02_first_placement.rst
   First full-size placement, three engines
   ============================================================================

=======================================
R2 First full-size placement
=======================================

At the plan's outline of 2,820 x 1,760 um the 271,077-cell netlist of R1 did
not fit::

    [ERROR GPL-0301] Utilization 123.807 % exceeds 100% in region top-level.

It was placed in a trial outline of 3,460 x 2,160 um to read its paths. Placed
WNS was -0.923 ns and TNS -42.27 ns. Two causes stood out:

- Reset recovery. One reset synchronizer fed every flop across the die, and
  recovery failed by up to 0.69 ns (``u_rst_core.stage_second`` to
  ``u_prof.profile_done/RESET_B``, a chain of 40 buffers).
- The engine sweep, whose slot register file takes 27 logic levels and long
  wires (``u_sweep.slot[0][23]``, -0.92 ns).

Fix. Each unit now has its own second reset synchronizer stage, fed from the
core one and placed with the unit, so all units still leave reset in the
same cycle and recovery stays local. In R4 the worst recovery slack is
+1.33 ns. The sweep was left for the engine count decision of R3.
