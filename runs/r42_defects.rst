..
   ============================================================================
   r42_defects.rst
   Tests of the three release 1.2 defects
   ============================================================================

===============================
R42 Tests of the 1.2 defects
===============================

1 Defects
=========

Three defects of release 1.2 (commit ``972578b``) were found at the ports by
directed simulation. Each test below was run on the 1.2 RTL (or its routed
netlist) and on the mended RTL, and the table gives the lines that decided.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Defect and test
     - 1.2
     - Mended
   * - Sums carried into the next dwell, dwell testbench, ``test=carry``
     - ``start_sample/d1: gate 0 beat 0 is 3bf93bc53b973c0e, expected
       0000000000000000`` and ``late_start/d1: gate 0 beat 0 is
       32b3329c32813268, expected 329a32863271325e``
     - 0 beats differ in both cases, BENCH PASS
   * - Same, demodulator unit bench, sequence ``carried_sums``
     - 536 passed, 5 failed (z of gate 0 in case A, gates 0, 1, 2 and 4 in
       case B)
     - 541 passed (562 with the sequence of section 2)
   * - STATUS during a core reset, dwell testbench, ``test=status_reset``
     - ``STATUS 0x000b read 642 ns into a core reset``
     - 33 reads with bits 1 to 6 clear, CFG_VALID back 3.6 us after the
       release
   * - Same, ring unit bench
     - 102 passed, 3 failed (STATUS 0x002B through the reset)
     - 105 passed on seeds 1 to 3, cleared in 4 ``ring_clk`` cycles
   * - Unknown profile after power-up, four-state reset bench on the routed
       netlist
     - 3 passed, 7 failed, first unknown ``prof_tvalid`` at 11,644 ns
     - 10 of 10 on the RTL, on the synthesized netlist and on the routed
       netlist of R42e

Case A of the defect (``start_sample``) reproduces the word given for it,
0x3bf9_3bc5_3b97_3c0e, which the reference model of 1.2 gives too. Case B
(``late_start``) has its own samples, so its words differ from those first
reported, and the generator checks that exactly gates 0 to 2 change when the
rows are carried.

2 Mends and their checks
========================

The demodulator keeps a live bit for each row, cleared by an accepted
``dwell_start`` and set by the row's first read in the dwell. A row whose bit
is clear reads as zero. The first mend (``8339888``) also took a sample in the
cycle of an accepted ``dwell_start`` as one of the new dwell. That never
happens in the block, since a sample reaches the demodulator a cycle after its
port cycle, and the dwell testbench passes without the term. The unit bench's
own sequencer lets a sample of the ending dwell meet the clear, and its
sequence ``sample_meets_start`` failed on ``8339888`` (560 passed, 2 failed).
The second mend (``1292982``) reads the bit as stored and lets the clear win,
and that sequence passes (562 passed). The unit bench counts the two
coincidences it drives, and its count check was seen to fail once on a wrong
count.

The status crossing synchronizes the core's run flag to ``ring_clk`` and
clears its capture while the flag is low. The scan shadows SCAN_START and
SCAN_STEP are cleared by ``rst_n``.

Each new check was seen to fail on a broken copy of the mended RTL:

============================  ==========================================================  =====================
Target                        Broken copy                                                 Result
============================  ==========================================================  =====================
``bench-dwell-negative``      rows not masked when not live, status capture kept in       2 of 2 fail
                              reset
``unit-demod-negative``       live gate open, live gate a cycle late, clear lost, every   21 of 21 fail
                              sum restarted, set wins over clear (with the 16 before)
``unit-cross-negative``       another shadow cleared by the reset, scan shadows cleared   3 of 3 fail
                              to 1, STATUS kept through the reset
``gate-negative``, reset      registers start at 0 and outputs damaged                    10 of 10 items fail
============================  ==========================================================  =====================

3 Unchanged results
===================

The twelve runs of the top-level testbench and the four-state run of
``scan_fraction`` pass on the mended RTL with the testbench unchanged (13 of
13), and no committed case file changed. The reference model's tests pass
(32).

4 Weak points
=============

The four-state reset bench commits SCAN_START and SCAN_STEP at their reset
values. With the values first reported (0x2017, 0x2FD9) the 1.2 netlist
passes it, because that commit makes the scan copies known again, so the bench
catches the defect only for an unchanged scan configuration. The ring unit
bench allows the scan shadows to clear in a reset but does not require it.
Sign-off's bench check runs the twelve runs of the top-level testbench only,
so the dwell testbench runs in CI (``make bench-dwell``) and not in sign-off.
