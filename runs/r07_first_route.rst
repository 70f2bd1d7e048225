..
   ============================================================================
   r07_first_route.rst
   First clock tree and routes of the full-size block
   ============================================================================

==========================================
R7, R8 Clock tree and the first routes
==========================================

The placement of R5, with no channel blockage, took the clock tree and
repair well (+0.278 ns setup, +0.100 ns hold at the fast corner), but global
route did not converge. The covariance channels were 41 to 56% full of cells,
against 6 to 8% with the soft blockages of R4::

    [INFO GRT-9011] Tightest area (1396.8, 561.6) (1425.6, 590.4) um: 138% of
    what detailed routing can fill; 2.6% of the die is above 100%.

Even with the track reserves cut to 0.2, 0.1, 0 and 0, the channels overflowed
by 610 tracks, so detailed routing was not started (R7).

Fixes for R8:

- The soft blockages are back over every channel. The bank read registers
  then sit at the channel mouths, and setup repair after placement, the tree
  and repair at both corners close the bank read.
- Reserves of 0.4, 0.3, 0.1 and 0.05 on Metal2 to Metal5 in place of 0.65,
  0.5 and 0.15, which overflowed by 6,460 tracks and cost 1 ns of setup on
  the first trial. Other sets tried on the same tree: 0.5/0.35 left 864
  tracks, a flat 0.3 left 1,021, and 0.4/0.3/0.1/0.05 left 293.
- Repair at global route runs three rounds of repair and incremental route,
  because each repair's detours undid part of the previous one, and once more
  on extracted wires after detailed route.
- Pins on their tracks and inside the die. Off-grid pins half outside the die
  had caused all 326 router markers of a trial route.

The figures of R8 are given below, at the slow corner for setup and the fast
corner for hold.

==================  =============  ============  ==========  =====================
Stage               Setup (ns)     Hold (ns)     Router      Note
==================  =============  ============  ==========  =====================
placement           -0.301         --            --          ideal clocks
clock tree          +0.308         +0.100        --          propagated clocks
global route        +0.231         +0.100        --          estimated wires
finish              +0.017         +0.131        0 markers   extracted, one corner
==================  =============  ============  ==========  =====================

The tree clocks the SRAMs about 1.3 ns ahead of the mean register, further
than the 0.4 ns the plan budgets, with SRAM pins at 0.53 to 0.61 ns against
register latencies of 1.1 to 2.1 ns. Hold into the SRAM inputs needed only
ordinary repair, so no early tap was built. The ports' registers sit within
60 ps of the mean clock arrival, although the tree's own skew is 0.73 to
0.77 ns.

Not checked here: timing at sign-off's extraction and corners, which the
full sign-off run reports.
