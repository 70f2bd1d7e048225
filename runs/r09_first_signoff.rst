..
   ============================================================================
   r09_first_signoff.rst
   First full sign-off run and the repair that followed
   ============================================================================

=======================================
R9, R10 First full sign-off run
=======================================

The first whole ``signoff run`` was made on the routed layout of R8, with the
bench and constraints of that time. Its verdict lines, in order of their end::

    PASS  size         2 of 2      the design has 92641 of the 220000 cells planned
    PASS  bench        16 of 16
    PASS  structure    6 of 6
    PASS  placement    3 of 3
    PASS  grid         7 of 7
    PASS  antenna      1 of 1
    FAIL  coverage     1 of 3      lines 80.778 %, branches 83.927 %
    PASS  crossings    6 of 6
    PASS  equiv        6 of 6      compared with scan_en = 0
    PASS  macros       7 of 7
    PASS  parasitics   3 of 3
    FAIL  electrical   14 of 19    1 pin over its capacitance, 67 ports with no buffer
    FAIL  slack        38 of 39    setup/func/slow_1p08V_125C: -0.33109 ns, 39 endpoints
    PASS  corners      12 of 12
    PASS  constrained  19 of 19
    PASS  clocks       16 of 16
    PASS  exceptions   3 of 3
    PASS  sdc          21 of 21
    PASS  power        4 of 4
    PASS  ir           2 of 2      fed over the 74 TopMetal1 pin shapes of each net
    PASS  routing      6 of 6
    PASS  gatesim      24 of 24
    PASS  mutants      2 of 2
    PASS  lvs          10 of 10
    PASS  rtl          7 of 7      1,252 of 27,328 points on 20,000 random cycles

Hold passed at every corner and mode (worst +0.114 ns, fast corner). The DRC
check had not ended when this record was written. Its front-end, back-end and
four of the extra decks had found nothing. The wells deck had found 208
markers of NW.b1, all at x 129 to 131 um along the turned demodulator macros,
where the first cells of the channels stand 2 um from the macros' n-well.

Fixes, each judged by a run of sign-off's slack and electrical checks:

- Coverage: new cases reach every sine-table entry and the coherent-sum
  clamp, and seven unreachable points are excluded with their reasons;
  coverage is 100% of lines and branches (CI run).
- Port buffers: placement buffers every port.
- Setup and capacitance: sign-off extracts the slow corner at maximum RC,
  which read 0.35 ns worse than the flow's nominal extraction. The repair
  after detailed routing now works with 0.5 ns of setup margin and a tenth
  of capacitance in hand.

=====  ===============  ==========  =====================  =================
Run    Setup (ns)       Endpoints   Electrical             Hold (ns)
=====  ===============  ==========  =====================  =================
R9     -0.331           39          5 items fail           +0.114
R10    -0.107           10          pass                   +0.123
=====  ===============  ==========  =====================  =================

Still open after R10: setup of -0.107 ns at the slow corner on the engine's
sweep, from the preparation step counter into the slot register file
(``u_sweep.prep_step[1]`` to ``u_sweep.slot[12][24]``). The flow's own
extraction reads +0.236 ns there. It is an RTL path of about 27 logic levels
and wide fan-out and is the first RTL change that RTL freeze calls for.

Not run on R10: the whole sign-off. The IR drop of R9 was fed over all
TopMetal1 pins, not at the chip's TopMetal2 crossings, and over the whole
workload rather than the drain and accumulation windows apart.
