..
   ============================================================================
   r03_engine_count.rst
   Engine count from the full-size synthesis counts
   ============================================================================

=================================
R3 Engine count
=================================

After the engine's area work (R1) and a smaller covariance accumulator
(squarers in place of multipliers, 29,221 to 19,693 cells), the whole block
was synthesized for each engine count with the same script.

============  ========  =========  ===============  =================
Engines       Cells     Registers  Area (mm2)       Estimate slack
============  ========  =========  ===============  =================
1             97,300    7,777      2.522            +0.12 ns
2             160,362   11,376     3.256            -0.07 ns
3             225,356   15,633     4.035            +0.004 ns
============  ========  =========  ===============  =================

An engine is about 62,000 cells in the block, against the planned 27,000,
and the rest about 35,000 against 29,000. Two and three engines exceed the
150,000 cells that sign-off fits on this machine, so the engine-count rule of
the specification (section 3) gives NUM_ENGINES = 1, whose count is also the
nearest to 110,000. The profile target is then missed: the workload run gives
23,390 cycles against 8,300 (three engines gave 7,920 on the RTL). The miss
stands in signoff/pending.

Open: the engine must shrink to about 35,000 cells before three engines fit.
