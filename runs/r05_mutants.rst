..
   ============================================================================
   r05_mutants.rst
   Mutation runs of the top-level bench
   ============================================================================

===================
R6 Mutation runs
===================

The first mutation run stopped before any mutant was on::

    with no mutant on, run test=workload of rim_tb does not pass on the RTL
    as Yosys reads it: BENCH FAIL: workload: gate 0 beat 0 is
    5b2700000000580a, expected 5b2759a258a8580a

The engine bench, run on that reader's netlist of each engine submodule in
turn, failed only with the packet buffer (3 passed, 78 failed). The buffer
wrote its four lanes through ``partial[16 * lane +: 16]``, and the reader
kept only lane 0. The lanes are now written by a case on the lane, which
every reader takes alike, and the engine bench passes 81 of 81 on that
netlist.

The second run, with one engine, caught 25 of 30 mutants against a bar of 26.
New cases (clamps, singular, stale) and checks in the core_reset and small
runs then caught three of the survivors.

==========================  =================  ====================
Run                         All (bar 26/30)    Control (bar 14/20)
==========================  =================  ====================
one engine, first bench     25 of 30           18 of 20 or better
one engine, new cases       27 of 30           19 of 20
==========================  =================  ====================

Three survivors remain and are taken as equivalent at the ports by
reasoning, not by proof:

- ``rim_cov_acc.sv:321`` and ``:318``, in the flag of a pair term clamped in
  the scaling. A pair term cannot clamp unless a diagonal term of the same z
  clamps too, and that already flags the row.
- ``rim_cfg_cross.sv:245``, ``status_ack`` stuck at 0 in one term. The ring
  captures the status word again while it cannot change.

A fourth, ``cfg_ack`` never reset (``rim_cfg_cross.sv:146``), is caught in
this draw by no run: the reset then takes the same commit copy or a fresh
one, which the interface allows.

Not checked: the new checks at gate level from random or all-ones starts. In
a Verilator run with ``+verilator+rand+reset+1`` an assertion in
``rim_drain.sv`` fired at 4 ns, before reset had acted; sign-off's gate-level
runs have not been made.
