..
   ============================================================================
   runs.rst
   Table of layout and synthesis runs of rim_top
   ============================================================================

====
Runs
====

Every run below was made on this machine at full size. Slack is at the slow
corner (1.08 V, 125 C) with 5% OCV, 0.25 ns setup uncertainty, scan flops and
the engine clock gates in, and ideal clocks before the tree. Hold before the
tree is not meaningful and is given only for completeness. From R7 on, hold
is at the fast corner with propagated clocks, R7's figures are at global
route, and R8's are on extracted wires after detailed routing. Overflow is in
tracks over the adjusted capacity, at the last global route before detailed
routing up to R8 and at the first one from R11 on. DRC is the router's marker
count. Figures marked "so" are sign-off's, on its own extraction at maximum
RC. From R12 on the flow extracts as sign-off does.

The runs are listed below in order.

====  ===========================  =======  =======  ==========  ========  =========  =========  ===  ==========  ===========================
Run   Stage reached                Engines  Cells    WNS (ns)    TNS (ns)  Hold       Overflow   DRC  Area (mm2)  Record
====  ===========================  =======  =======  ==========  ========  =========  =========  ===  ==========  ===========================
R1    synthesis                    3        271,077  +0.33 est   --        --         --         --   4.683       `r01_first_synthesis.rst`_
R2    placement, 3,460 x 2,160 um  3        271,077  -0.923      -42.27    -0.523     --         --   5.158       `r02_first_placement.rst`_
R3    synthesis                    1/2/3    see R3   --          --        --         --         --   2.522       `r03_engine_count.rst`_
R4    placement, 2,820 x 1,760 um  1        97,300   -1.184      -13.51    -0.488     --         --   2.708       `r04_channel_blockage.rst`_
R5    placement, 2,820 x 1,760 um  1        97,300   +0.022      0.000     -0.621     --         --   2.708       `r04_channel_blockage.rst`_
R7    global route, no blockage    1        97,300   +0.236      0.000     +0.099     5,153      --   --          `r07_first_route.rst`_
R8    detailed route, finish       1        97,300   +0.017      0.000     +0.131     0          0    2.733       `r07_first_route.rst`_
R9    sign-off of R8               1        97,300   -0.331 so   -3.40     +0.114     0          0    2.733       `r09_first_signoff.rst`_
R10   finish, sign-off timing      1        97,300   -0.107 so   -0.495    +0.123     0          0    --          `r09_first_signoff.rst`_
R11   finish, 2,370 x 1,760 um     1        97,300   -0.094 so   --        +0.121 so  349        0    2.713       `r11_frozen_outline.rst`_
R12   finish, scaled extraction    1        97,300   met so      0.000     --         846        0    2.755       `r11_frozen_outline.rst`_
R13   finish, smaller reserves     1        97,300   -0.175      -0.242    +0.138     208        0    2.754       `r11_frozen_outline.rst`_
R14   synthesis, smaller engine    1/2/3    143,888  +0.30 est   --        --         --         --   3.094       `r14_two_engines.rst`_
R15   finish, 2,960 x 1,760 um     2        143,888  +0.088      0.000     +0.037     113        0    3.375       `r14_two_engines.rst`_
R16   make ci, 2,900 x 1,760 um    2        143,888  +0.136      0.000     +0.030     117        0    3.381       `r16_frozen_layout.rst`_
R17   sign-off of R16, stopped     2        143,888  met so      0.000     met so     --         0    --          `r16_frozen_layout.rst`_
R18   port ECO, whole sign-off     2        143,888  met so      0.000     met so     --         0    3.381       `r16_frozen_layout.rst`_
R19   placement, three engines     3        197,418  -2.750      --        --         --         --   4.031       `r19_three_engines.rst`_
R19   global route, engine bands   3        180,373  +0.231 cts  0.000     +0.100     45,776 gr  --   3.864       `r19_three_engines.rst`_
R19   global route, even density   3        181,389  -0.329 cts  -0.375    +0.100     35,001 gr  --   3.862       `r19_three_engines.rst`_
R20   whole sign-off of R16/R18    2        143,888  +0.179 so   0.000     +0.016 so  --         0    3.381       `r20_signoff.rst`_
R22   release run of v1.0          2        143,888  +0.179 so   0.000     +0.016 so  --         0    3.381       `r22_release.rst`_
R25   whole sign-off, loaded       2        143,888  +0.179 so   0.000     +0.016 so  --         0    3.381       `r26_signoff.rst`_
R26   whole sign-off of R16/R18    2        143,888  +0.179 so   0.000     +0.016 so  --         0    3.381       `r26_signoff.rst`_
R27   placement, engine regions    3        197,418  +0.384      0.000     --         19,099 pl  --   4.009       `r27_engine_regions.rst`_
R29   placement, free, 1.1 RTL     3        141,970  -0.371      -0.464    --         1,779 pl   --   3.438       `r29_three_engines.rst`_
R29   placement, regions, box      3        141,970  +0.397      0.000     --         21,685 pl  --   3.429       `r29_three_engines.rst`_
R29   finish, regions, no box      3        141,970  +0.101      0.000     +0.139     0          0    3.492       `r29_three_engines.rst`_
R29   finish, final 1.1 RTL        3        137,379  +0.035      0.000     +0.128     0          0    3.424       `r29_three_engines.rst`_
R30   synthesis, sweep area        3        --       +0.23 est   --        --         --         --   --          `r30_sweep_area.rst`_
R31   synthesis, drain ahead       3        196,466  +0.24 est   --        --         --         --   3.723       `r31_drain_ahead.rst`_
R34   whole sign-off of R29        3        137,379  +0.110 so   0.000     +0.126 so  --         0    3.424       `r34_signoff.rst`_
R35   release run of v1.1          3        137,379  +0.110 so   0.000     +0.126 so  --         0    3.424       `r35_release.rst`_
R36   finish, 1.1 rebuilt          3        137,379  --          --        --         0          0    3.424       `r36_power_breakdown.rst`_
R37   finish, 1.2 clock gates      3        133,391  +0.057      0.000     +0.120     0          0    3.402       `r37_clock_gates.rst`_
R39   whole sign-off of R37        3        133,391  +0.134 so   0.000     +0.121 so  --         0    3.402       `r39_signoff.rst`_
R40   whole sign-off of R37        3        133,391  +0.134 so   0.000     +0.121 so  --         0    3.402       `r40_signoff.rst`_
R41   release run of v1.2          3        133,391  +0.134 so   0.000     +0.121 so  --         0    3.402       `r41_release.rst`_
R42a  finish, mended RTL 8339888   3        135,559  -0.085      -0.342    +0.124     0          0    3.342       `r42_layout.rst`_
R42b  ECO sizes small drivers      3        135,559  -0.030      -0.097    +0.124     0          0    --          `r42_layout.rst`_
R42c  ECO area per period 20       3        135,559  -0.034      --        +0.124     0          0    --          `r42_layout.rst`_
R42d  finish, RTL 1292982          3        134,351  +0.050      0.000     +0.122     0          0    --          `r42_layout.rst`_
R42e  finish, SRAM taps            3        134,351  +0.074      0.000     +0.122     0          0    3.350       `r42_layout.rst`_
R43   whole sign-off of R42e       3        134,351  +0.156 so   0.000     +0.108 so  --         0    3.350       `r43_signoff.rst`_
====  ===========================  =======  =======  ==========  ========  =========  =========  ===  ==========  ===========================

Area is the placed cell and macro area as the layout tool reports it, or the
synthesized area for synthesis runs. Runs R28 (power word accuracy of the
model, `r28_accuracy.rst`_), R32 and R33 (mutant survivors of 1.1,
`r32_survivors_reset_sweep.rst`_ and `r33_survivors.rst`_) and the tests of
the three defects of 1.2 (`r42_defects.rst`_) made no layout and are recorded
only in their records. The R31 synthesis is of the 1.0 arithmetic
with the drain's fetch ahead, before it was merged into 1.1. The three R19 attempts give slack after
the tree ("cts") where they got that far, and the overflow of their last
global route ("gr"), which ended with congestion. Their steps are recorded in
`r19_engine_breakdown.rst`_, `r19_scan_steps.rst`_, `r19_sweep_steps.rst`_
and `r19_drain_steps.rst`_. The synthesis estimate of R1 is the tool's
own, by fan-out wires and ideal clocks. R27 gives the overflow of a global
route of the placed design, before the tree and without repair ("pl").
The drain's fetch ahead of the last record was lost with its branch and
written again on the 1.1 RTL in run R31.

.. _r01_first_synthesis.rst: r01_first_synthesis.rst
.. _r02_first_placement.rst: r02_first_placement.rst
.. _r03_engine_count.rst: r03_engine_count.rst
.. _r04_channel_blockage.rst: r04_channel_blockage.rst
.. _r07_first_route.rst: r07_first_route.rst
.. _r09_first_signoff.rst: r09_first_signoff.rst
.. _r11_frozen_outline.rst: r11_frozen_outline.rst
.. _r14_two_engines.rst: r14_two_engines.rst
.. _r16_frozen_layout.rst: r16_frozen_layout.rst
.. _r19_three_engines.rst: r19_three_engines.rst
.. _r20_signoff.rst: r20_signoff.rst
.. _r22_release.rst: r22_release.rst
.. _r26_signoff.rst: r26_signoff.rst
.. _r27_engine_regions.rst: r27_engine_regions.rst
.. _r28_accuracy.rst: r28_accuracy.rst
.. _r29_three_engines.rst: r29_three_engines.rst
.. _r30_sweep_area.rst: r30_sweep_area.rst
.. _r31_drain_ahead.rst: r31_drain_ahead.rst
.. _r32_survivors_reset_sweep.rst: r32_survivors_reset_sweep.rst
.. _r33_survivors.rst: r33_survivors.rst
.. _r34_signoff.rst: r34_signoff.rst
.. _r35_release.rst: r35_release.rst
.. _r36_power_breakdown.rst: r36_power_breakdown.rst
.. _r37_clock_gates.rst: r37_clock_gates.rst
.. _r39_signoff.rst: r39_signoff.rst
.. _r40_signoff.rst: r40_signoff.rst
.. _r41_release.rst: r41_release.rst
.. _r42_defects.rst: r42_defects.rst
.. _r42_layout.rst: r42_layout.rst
.. _r43_signoff.rst: r43_signoff.rst

.. _r19_engine_breakdown.rst: r19_engine_breakdown.rst
.. _r19_scan_steps.rst: r19_scan_steps.rst
.. _r19_sweep_steps.rst: r19_sweep_steps.rst
.. _r19_drain_steps.rst: r19_drain_steps.rst

The mutation runs of the bench are recorded in `r05_mutants.rst`_ (run R6),
the tests and proofs for the survivors of R18 in `r19_mutant_survivors.rst`_
(run R19), and the port tests, bench kills and unit proofs of run R21 (with
the mutant run R21p) in `r21_port_mutants.rst`_ and `r21_proofB.rst`_, and the unit proofs of
survivors 2 and 104 in `r23_unit_proofs.rst`_ (run R23). Run R24 completes
the proofs of 16 and 104 in `r24_mutant16.rst`_ and `r24_mutant104.rst`_,
and finds that 2 is not equivalent and kills it by the beat comparison in
`r24_mutant2.rst`_. The
first release run, begun on commit ``10d7a24`` as R21, was lost with its
machine before its verdict and has no record.

.. _r05_mutants.rst: r05_mutants.rst
.. _r19_mutant_survivors.rst: r19_mutant_survivors.rst
.. _r21_port_mutants.rst: r21_port_mutants.rst
.. _r21_proofB.rst: r21_proofB.rst
.. _r23_unit_proofs.rst: r23_unit_proofs.rst
.. _r24_mutant16.rst: r24_mutant16.rst
.. _r24_mutant104.rst: r24_mutant104.rst
.. _r24_mutant2.rst: r24_mutant2.rst
