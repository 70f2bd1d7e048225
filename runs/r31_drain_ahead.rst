..
   ============================================================================
   r31_drain_ahead.rst
   Drain fetching each gate ahead of its engine
   ============================================================================

==================================
R31 Drain hand-off, fetch ahead
==================================

1 Cause and change
==================

Run R19 traced four lost cycles per gate to the drain's hand-off: the drain
decided to read a gate only when the engine raised load_ready, and the row 0
beat reached the engine five edges after result_take. The fetch-ahead
hand-off that cured it was described in the R19 record of the drain steps
(Drain hand-off to the engines, gate period and profile) but its branch was
lost, so it was written again from that description on the
present RTL.

The drain now starts a fetch as soon as no gate is waiting. It reads row 0
and row 1 and clears the record in three store cycles, as before. A new store
input, ``drain_hold``, keeps the read registers on row 0 from the cycle after
the row 0 read reaches them, while bank 1 keeps row 1 on its macro outputs.
The gate is armed in the sixth cycle of its fetch, when its clear would reach
the read registers. The row 0 beat goes out in the first cycle of the
engine's load_ready with a load enable formed from load_ready in that cycle,
the hold drops in the same cycle, and row 1 follows. The next fetch starts in
the cycle of the row 1 beat. The per-engine hold-off counters and the beat
pipeline are removed. The drain assertion ``holdoff_own_engine`` went with
the hold-off, and ``load_own_engine`` takes its place: a load enable of
engine n is allowed only for a gate g with g mod NUM_ENGINES = n. The store's
bank 1 latency assertion now applies where the hold was low, and two
assertions were added: a held read register keeps its value, and bank 1's
output reaches it at the edge after the hold ends.

A trace of engine 0 in the workload run with three engines, from a monitor
added for this run and not committed, shows the new hand-off. Engine 0 loads row 0 one edge after result_take, and its loads are
744 ns (93 cycles) apart::

    LOAD0 416212.0 ns      first gate, six cycles after the drain starts
    TAKE  416948.0 ns      result_take, load_ready rises at this edge
    LOAD0 416956.0 ns      row 0 beat, loaded at this edge
    TAKE  417692.0 ns
    LOAD0 417700.0 ns

2 Results
=========

The profile cycles are those of the workload run (test=workload), with
NUM_ENGINES set in a scratch copy for one and three engines. The synthesis
figures are from ``make synth NUM_ENGINES=3 THREADS=2``, before on commit
``cab949a`` and after on this change. The load_ready slack is the worst setup
slack from an engine's load_ready register on the synthesized netlist, by
ideal clocks and fan-out wires.

=================================== ============== ==================
Figure                              Before         Fetch ahead
=================================== ============== ==================
profile cycles, 1 engine            24,926         23,908
profile cycles, 2 engines           12,524         12,018
profile cycles, 3 engines           8,436          8,098
gate spacing, unit bench (cycles)   3, 7 with one  7 with 1, 3 and 4
                                    engine         engines
cells, 3 engines                    197,418        196,466
registers, 3 engines                14,655         14,615
area, 3 engines (um2)               3,726,659      3,723,223
estimate slack, 3 engines           +0.22 ns       +0.24 ns
worst slack from load_ready         4.72 ns        3.39 ns
=================================== ============== ==================

The profile figures equal those of the R19 record, and three engines are 202
cycles below the target of 8,300. The cell count differs from the R19 record
(196,144), which was made on another version of the RTL. Before the change
the worst path from load_ready ended in the drain's gate counter. It now ends
in engine 2's slot registers through the load enable, and paths into the read
registers through the hold have 5.02 ns and into the clock gate enables
6.33 ns::

    Endpoint g_engine[2].u_engine.u_sweep.slot[0][27]$_DFFE_PP_/D, slack 3.3873
    Endpoint u_cov_mem.g_slice[1].read_q[63]$_DFFE_PP_/D, slack 5.0172
    Endpoint g_engine[1].u_clock_gate.u_cell/GATE, slack 6.3290

3 Checks
========

The runs below were made on this change, with the committed two engines
unless named otherwise. Every check in the table passed.

======================================================== ===========================================
Check                                                    Result
======================================================== ===========================================
bench, sign-off ``--only bench``, 1 / 2 / 3 engines      16 of 16 items each, BENCH PASS on all
                                                         twelve runs, assertions not compiled in
``make bench-four-state``, 1 / 2 / 3 engines             12 passed, 0 failed on each, with the
                                                         assertions compiled in
``make unit``                                            all pass, engine seeds 1 to 10 at 83
                                                         passed each, covariance 24 passed
``make bench-kills``                                     4 passed, 0 failed
``make bench-kills-negative``                            ``SURVIVED none test=small``
``make bench-four-state-negative``                       demod and cov copies fail on their
                                                         assertions
``make bench-beats``                                     3 passed, 0 failed, 2 killed
======================================================== ===========================================

The engine unit bench passed on all ten seeds, so the known miss at gate 81
on seeds 4, 5, 7 and 9 did not appear in this run.

The line of mutant 101 (every engine's hold-off reloaded on a start) left the
drain with the hold-off. Its row in the mutant edit table now removes the
engine select from the new load enable, so that one engine's send also loads
the others, and ``make bench-kills`` keeps 101 with test=workload. The copy
fails ``load_own_engine`` first and then the bench::

    ERROR: build/bench_kills/101/rtl/rim_drain.sv:238: [ProcAssertFail] concurrent assertion failed
           Time: 41621200  Scope: rim_tb.dut.u_drain.g_load_rule[1].load_own_engine
    KILLED 101 test=workload: BENCH FAIL: workload: 3 of 256 packets after 40000 cycles (STATUS 0x000a)

Four damaged copies of the drain were run once each in the covariance unit
bench, with one, three and four engines. Each failed it.

=============================== ==================================== =========================================
Damaged copy                    Edit                                 Result
=============================== ==================================== =========================================
hold tied low                   ``mem_hold`` = 0                     9 passed, 15 failed, first ``gate 0
                                                                     record mismatch`` (row 0 beat carries
                                                                     row 1)
hold one cycle early            ``step_clear`` in ``mem_hold``       stopped at 19,388 ns by the store's
                                                                     ``bank0_read_one_cycle``
send before the gate is armed   load enable also in the cycle        3 passed, 21 failed, first ``row 0 of
                                before ``armed``                     gate 0 without row 1 of gate 0``
fetch one cycle late            no start in the row 1 beat           9 passed, 15 failed, first ``gate 1
                                                                     started 8 cycles after the previous
                                                                     one``
=============================== ==================================== =========================================

The fault of a two-cycle bank read used by sign-off's faults check was
rewritten for the new read register, and it still applies. On the patched
copy ``make bench-four-state`` failed all twelve runs on
``bank0_read_one_cycle``.

4 Not run and open
==================

The whole sign-off, layout, gate-level simulation and equivalence were not
run on this RTL. The bench was run with sign-off's ``--only bench`` alone, so
its mutant and coverage checks have not judged the new drain.

The load enable and the hold are combinational from load_ready. The path from
an engine to the drain and on to all five channels of the covariance column
has no register stage, and its wire length was not measured. It must be
checked at placement against the specification's rule for wires over 1 mm.
The fetch relies on a macro keeping its output through a write without a
read, as the kit's model does.

The proofs of mutants 16 and 104 in the block were made with the old drain
and do not carry over. The structure check of mutant 16
(``scripts/reset_structure.py``) now fails 2 rules, because an engine's load
pin is no longer driven by a drain register. The broken copies
``bad16loadreset`` and ``bad104drain`` of the unit mutant table edit lines
that are gone, so ``make unit-proofs-16`` and ``make unit-proofs-top`` stop
before their proofs. The four rows of that table that edit ``rim_top`` were
moved to their new line numbers. The tasks of ``make unit-proofs-top`` were
run by hand on the new drain, with a drain copy whose load enable ignores
load_ready in place of ``bad104drain``. The results are listed below.

=========== ============================================= ===================================
Task        Claim                                         Result on the new drain
=========== ============================================= ===================================
rule        the load rule in the block, by PDR            no answer in 1,800 s (95 to 171 s
                                                          with the old drain)
mutant      the reads, rule assumed                       PASS, 9 s
cover       both reads reached, rule assumed              PASS, 22 s
bad         R23's reads on bad104                         FAIL at step 63, 566 s
badslot     ``read_slot`` on bad104, depth 48             no trace in the base case, induction
                                                          fails, 86 s
baddrain    the rule on the drain copy, depth 48          no trace in the base case, induction
                                                          fails, 15 s
=========== ============================================= ===================================

The proof of 104 in the block is therefore open on this RTL: its rule is not
proved, and two of its broken copies are not refused by a trace within their
depths. The gate-level latency checker of ``make gate-latency`` still applies
the bank 1 rule without the hold, and will fail on a netlist of this RTL
until it does.
