..
   ============================================================================
   r14_two_engines.rst
   Smaller engine, second engine and its trial layout
   ============================================================================

================================
R14, R15 Two engines
================================

An engine of about 62,000 cells kept the block at one engine (runs R3). Its
area was taken down with bit-exact results, each step judged by a full-size
synthesis with two engines and by the engine unit bench, the model's tests
and the twelve bench runs:

==============================================================  ========  ========
Step                                                            2 engines Estimate
==============================================================  ========  ========
before (runs R3)                                                160,362   -0.07 ns
two normalising shifters in place of five                       158,700   -0.07 ns
scan product sum in two registered halves                       158,157   +0.29 ns
sine table folded at 45 degrees                                 151,156   +0.29 ns
three sweep multipliers, 15-step pivot, packet buffer in lanes  143,616   +0.27 ns
lane B pairs multiplier 1 during the reciprocal products        144,565   +0.14 ns
loading product on the second beat, power word unregistered     143,888   +0.30 ns
==============================================================  ========  ========

One engine now gives 89,159 cells, two 143,888 and three 197,418. Two fit the
150,000 cells that sign-off handles here, so NUM_ENGINES is 2. The gate period
grew from 87 to 93 cycles, and the workload's profile is 12,524 cycles with
two engines (24,926 with one). Coverage and mutants passed on the new RTL;
the mutant run left eight survivors, listed in the record of the sign-off run.

The engine unit bench gained two records whose sweep products land just below
the 28-bit clamp. On seeds 4, 5, 7 and 9 one gate of them fails: where the
imaginary part of b clamps to -2^27, the model keeps its conjugate +2^27 in
the upper triangle, which a 28-bit slot cannot hold. The RTL before the area
work fails the same way. CI runs seed 1; the miss is listed in signoff/pending
and ``make unit-miss`` repeats it.

R15 took the two-engine netlist through the whole flow in a trial outline of
2,960 x 1,760 um::

    round 1  setup    0.088  hold    0.037
    global_route_overflow_gcells              0  0 (0 tracks over)                  met

The first global route overflowed by 113 tracks, the repair rounds brought
it to none before detailed routing, and the router left no violation. The
ECO stage found setup and hold met at its first extraction. Utilization was
64.3% by the specification's definition on 2.070 mm2 of cells, from which the
outline was frozen at 2,900 x 1,760 um. The SRAM tap advance was 0.38 ns at
the slow corner and 0.15 ns at the fast one.

Not run on R15: sign-off, DRC, LVS, IR drop and the gate-level benches.
