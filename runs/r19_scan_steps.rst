..
   ============================================================================
   r19_scan_steps.rst
   Scan side area steps for three engines
   ============================================================================

================================
R19 Scan side steps
================================

The scan side of the engine was taken down in the steps below, judged
against the breakdown of R19 (record R19 Engine area breakdown). Each step
was synthesized at full size with NUM_ENGINES = 3 by the block's synthesis
(``make synth NUM_ENGINES=3``). Area includes the fourteen SRAMs (1,304,527
um2), and slack is the synthesis estimate of the layout at 8 ns, slow corner.
Profile cycles come from the bench's workload run with three engines, and the
gate period is derived from them as (profile cycles - 219) / 85, the items of
Engine specification section 7 other than the 85 full periods.

The steps and their figures are listed below.

=====================================  ========  =========  =========  =======  =======  ======
Step                                   Cells     Area       Registers  Slack    Profile  Gate
                                                 (um2)                 (ns)     cycles   period
=====================================  ========  =========  =========  =======  =======  ======
before (commit ``9f8b68e``)            197,418   3,726,659  14,655     +0.22    8,436    96.7
packet buffer lanes on clock gates     191,699   3,681,066  14,655     +0.21    8,436    96.7
one scan phase unit for all engines    184,948   3,622,494  14,772     +0.22    8,440    96.7
scan reciprocal in three stages        183,887   3,597,004  14,346     +0.28    8,437    96.7
cut measured and applied at capture    190,041   3,642,475  13,962     +0.21    not run  --
held gate values on a clock gate       181,990   3,579,804  14,346     +0.21    8,437    96.7
denominator unregistered               182,266   3,577,833  14,274     +0.20    not run  --
shared tables registered in engines    181,727   3,574,957  14,212     +0.007   not run  --
scan sum in four registered terms      181,762   3,587,916  14,562     +0.25    not run  --
=====================================  ========  =========  =========  =======  =======  ======

The four kept steps save 15,428 cells and 146,855 um2 for three engines,
about 5,100 cells an engine. The same hierarchical run as R19 on the last kept
step gives 45,981 cells and 564,654 um2 for one engine (52,293 and 626,854
before), and 531 cells plus four cosine and sine units for the shared phase
unit. The scan side of one engine fell from 24,062 to 17,723 cells.

Measuring the cut on the arriving diagonal sums and shifting once put the
adders, the bit-length search and a barrel shifter into one path, which
synthesis built larger than the registers it saved, so that step was dropped.
The three steps below the last kept one were each measured against it and
dropped as well. Feeding the final sum straight into the reciprocal saved 72
flops but added 276 cells for 2,000 um2. Leaving the shared tables
unregistered, with only the engines' stage behind them, saved 263 cells, but
the estimate fell to +0.007 ns on a path inside the covariance accumulator
that the step does not touch, which shows how far the estimate moves between
runs. Splitting the scan sum into four registered terms, to give the products
more time, cost 8,100 um2.

The shared phase unit makes every scan wait for the first height of a beat
and the packet buffer turn its lanes. A count of the cycles in which a
finished gate waited for its scan side gave 0, 0 and 10 cycles on the three
engines over the workload, so the gate period is set by the sweep and the
hand-off alone, and the waits show only in the tail of the last gate.

All results are bit-exact. In each kept step the twelve bench runs passed
with three engines, and seeds 1 to 10 of the engine unit bench gave the same
pass and fail pattern as before (seeds 4, 5, 7 and 9 miss one gate each). The
new reciprocal was compared with the old one on all 2^23 inputs, with no
difference. On the last kept step, with the default of two engines, the
sign-off checks design, bench and coverage passed (bench_profile_cycles
12,525 against 12,524 before), as did every unit bench and the model's tests.
Mutants, gate-level simulation, equivalence and layout were not run.
