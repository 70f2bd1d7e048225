..
   ============================================================================
   r19_drain_steps.rst
   Drain hand-off to the engines, gate period and profile
   ============================================================================

==================
Drain hand-off
==================

The workload run of run R18 took 12,524 cycles with two engines and 24,926
with one, an effective period of about 97 cycles per gate against the
engine's 93. A trace of the drain and of engine 0 in the workload run, with
NUM_ENGINES set to 1 in a local copy of the RTL, shows where the four cycles
went. The engine raises load_ready at the edge of its result_take, and the
drain only then decided to read the gate. The row 0 beat reached the engine
four cycles after that decision (drain cycles, then engine edges)::

    SW u_sweep  t=416932.0 ns  result_take=1  load_ready rises
    TR 52118    start=1 lr=1 dl=0      drain sees load_ready, reads row 0 next
    TR 52119    r0=1                   row 0 read
    TR 52120    r1=1                   row 1 read
    TR 52122    dl=1 row=0 g=1         row 0 beat on the drain bus
    SW u_sweep  t=416972.0 ns  row 0 loaded, 5 edges after result_take

The run with three engines showed the same 97-cycle spacing of engine 0's
row 0 loads (776 ns).

The drain now fetches each gate ahead. It reads row 0 and row 1 and clears
the record as before, the macros hold both rows on their outputs, and a new
input of the covariance store holds its read register on bank 0 while the
gate waits. The row 0 beat goes out in the first cycle of load_ready, with a
load enable formed from load_ready in that cycle, and row 1 follows. The
per-engine hold-off counters and the beat pipeline were removed. The trace
with three engines then shows engine 0 loading row 0 one edge after
result_take, and its loads 744 ns (93 cycles) apart.

Each step was judged by a full-size synthesis with three engines
(``make synth NUM_ENGINES=3 THREADS=3``) and by the workload run with
NUM_ENGINES set to 1, 2 and 3 in a local copy of the RTL. Slack is the
synthesis estimate of the layout at the slow corner. The last three columns
are the profile cycles of the workload run.

======================== ======= ========= ======== ====== ======== ========= =========
Step                     Cells   Area      Estimate Period 1 engine 2 engines 3 engines
                         3 eng   um2       slack    cycles
======================== ======= ========= ======== ====== ======== ========= =========
before (9f8b68e)         197,418 3,726,659 +0.22 ns 97     24,926   12,524    8,436
fetch ahead (fb3d857)    196,144 3,715,648 +0.22 ns 93     23,908   12,018    8,098
======================== ======= ========= ======== ====== ======== ========= =========

Three engines now give 8,098 cycles, 202 below the target of 8,300. The first
gate leaves the store two cycles later than before, because its fetch and hold
take six cycles, and the store serves one gate every 7 cycles.

All twelve bench runs passed with one, two and three engines, with the
store's latency assertions compiled in. The sign-off command's design, bench,
coverage and mutants checks passed with the committed two engines
(bench_profile_cycles 12,018). The mutant check caught 27 of 30 over all
modules and 17 of 20 in control logic. Of the three drain mutants drawn, two
were caught and one was proved equivalent, and the hold-off survivor of run
R18 is gone with the hold-off.

The unit benches passed (``make unit``), and the engine unit bench on seeds 2
to 10 failed on seeds 4, 5, 7 and 9 alone, as before. The covariance unit
bench now expects a gate every 7 cycles for every engine count, where it
expected 3, or 7 with one engine. Damaged copies of the drain were run in that
bench once each. The hold tied low, the hold one cycle early and a send before
the gate is armed each failed it, the early hold through the store's own
latency assertion, and a fetch one cycle late failed the spacing check.

The new load enable is combinational from the engines' load_ready, and the
hold reaches the select of all 320 read register bits. On the synthesized
netlist with ideal wires, the worst path through load_ready has 4.62 ns of
slack and the worst into the read registers 5.55 ns. Wire lengths across the
floorplan were not measured. The fetch relies on a macro keeping its output
through a write without a read, as the kit's model does. Gate-level
simulation, equivalence and layout were not run on this RTL.
