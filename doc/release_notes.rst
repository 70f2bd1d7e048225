..
   ============================================================================
   release_notes.rst
   Release notes of rim_top 1.0
   ============================================================================

=================================
Elbert-RIM Release Notes, 1.0
=================================

1 Contents
==========

Release 1.0 of ``rim_top`` is to be the frozen block: the RTL of commit
``12c641e`` with two gate engines, the store assertions armed from the first
reset and a drain assertion added, and the layout of runs R16 and R18 in the frozen outline of 2,900 x
1,760 um. It will hand over the items below.

==============================  =================================================
Item                            Where
==============================  =================================================
RTL, one module per file        ``rtl/``
specification and interface     Elbert-RIM Specification, Interface
abstract, timing models, SDC    ``views/``, compared with a rebuild by sign-off
GDS, netlist, SPEF              rebuilt by ``make views`` from committed files
memory plan                     Elbert-RIM Memory Plan
integration notes               Elbert-RIM Integration Notes
sign-off record                 ``runs/signoff.csv``, the excerpt of run R20
==============================  =================================================

2 Sign-off
==========

The whole sign-off run R20 on the final layout ended SIGNOFF OPEN. Thirty
checks passed, among them setup and hold in both modes at every corner
(+0.179 ns and +0.016 ns), LVS, every DRC deck with no marker, IR drop in
both power windows (0.037% and 0.039% at most) and the block's three faults.
The only open item is the profile goal, so the block is not signed off. The
checks that read the bench and the text of the RTL were run again on the
final commit as run R20b, because the bench and the store assertions changed
after R20 started. The runs are recorded in run record R20.

3 Listed misses
===============

Each miss stands in signoff/pending with its figure and cause.

==========================  ==================================================  ==========
Item                        Figure and cause                                    Run
==========================  ==================================================  ==========
profile cycles (goal)       12,524 cycles against 8,300 with two engines.       R14, R19
                            Three engines did not fit the frozen outline in
                            three attempts: an engine takes about 0.61 mm2 of
                            cells where three would need about 0.45 mm2 each,
                            and the attempts that reached global routing
                            overflowed it by 45,776 and 35,001 tracks.
mutant survivors            109 moves the next packet one cycle earlier, which  R19, R20b
                            the interface leaves open. 101 is not equivalent
                            by a proof and is caught only by a drain
                            assertion, which the mutant netlist lacks. 107
                            gave a difference that may not arise under the
                            handshake. 2, 16 and 104 are argued equivalent,
                            with inconclusive proofs.
==========================  ==================================================  ==========

4 Known weaknesses
==================

The weaknesses below were found by tests, probes or reasoning and are not
covered by a failing check.

* The clamp branches of the normalising shifter are reached by the bench only
  on idle cycles, whose result is not written. A real clamp needs an
  off-diagonal term more than 512 times the largest loaded diagonal.
* The store assertions are switched off while the sweep-done flag is unknown.
  It is reset and never unknown after reset, but a fault that made it unknown
  later would switch them off in the four-state runs.
* Mutant survivor 109 shows that no test holds the idle cycle between
  packets, because the interface does not require it.
* The timing models differ from flat timing by up to about 5% of the path
  inside the block: setup and output hold read more optimistic through the
  model, input hold more pessimistic. The views check allows for this with a
  stated margin. Clocks and resets are not compared in the wrapper, and the
  model writer leaves out the bounds between the two clocks (their only
  exceptions).
* The shift constraints of the views take their reference registers from the
  functional mode's scenes. This is argued, not proved, to be equivalent.
* The SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library
  whose unit is 1 pF. Sign-off reads it as 64 fF, and the flow's own report
  reads it as 0 pF and lists every loaded A_DOUT pin. The 64 fF reading is
  the physical one (the worst load is 4.5 fF, R20), so the flow's listing is
  not a violation.
* DRC density is not checked by sign-off, and the block carries no metal
  fill. The chip's fill must meet the kit's density rules over the block.
* Hold at the SRAM data inputs holds by a small margin at the fast corner
  (+0.016 ns, R20).

5 Release run
=============

The release run (``signoff run --release``) has not been made, and the
release is not tagged. A release run allows nothing open, and the profile
goal is open, so it cannot pass on this design.
