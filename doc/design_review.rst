=============================
Elbert-RIM Design Review
=============================

1 Scope
=======

The architecture plan was reviewed against the requirements before design
work, in three independent reads: ordinary operation, limits with errors and
mode changes, and budgets. Each read worked concrete cases through the plan and
reported only faults that it could show. Findings R1 to R11 come from that
review. A second reading of the fixed plan gave cases C1 to C4. Every fix is
part of the Elbert-RIM specification.

2 Findings
==========

The findings are listed below with their failing case, severity, fix, and the
testbench run or flow run that covers them. Testbench runs are named by their
plusargs (test=NAME). The profile checker, which runs in every testbench run,
fails a packet that is not 12 beats of one gate in ascending gate order.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 29 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Three engines started 32 cycles apart send beats while they scan, so a
       packet holds the port for 45 to 48 cycles and gate 1's first beats fall
       on gate 0's last. AXI4-Stream packets cannot interleave, so engines
       stall and the profile takes 11,500 to 12,300 cycles against 8,300.
     - high
     - Each engine buffers one packet and sends it as 12 consecutive beats.
       The profile output grants engines in gate order (specification,
       section 6.6).
     - test=workload (profile_cycles against 8,300) and the profile checker
       in every run.
   * - R2
     - The SRAMs hold unknown values after power-up, and a core reset or a
       short dwell leaves partial coherent sums and undrained records, which
       carry into the next dwell.
     - high
     - Both stores are swept to zero after a core reset before a dwell_start
       is accepted. The first pulse of each coherent interval writes instead
       of adding, and a demodulator row that no sample of the current dwell
       has reached reads as zero (specification, section 6.2).
     - test=resets_min (random start state), test=core_reset (core reset in
       mid-dwell, then a clean dwell), test=short_dwell (dwell_end in
       mid-interval, then a clean dwell), and test=carry of the dwell
       testbench (dwells whose dwell_start comes with a sample or after the
       first samples of a pulse train).
   * - R3
     - The configuration crossing samples live ring registers. A commit taken
       at once changes phases in mid-interval, a deferred one captures
       registers still being written, a ring reset tears the capture, and a
       commit during the drain splits a profile.
     - high
     - A ring-side commit copy with no reset, frozen until the acknowledge
       falls. The core takes a commit only with no dwell open and the drain
       and output idle (specification, section 3).
     - test=config (writes and commits during a dwell and during the drain,
       profile checked against the model), test=ring_reset and test=resets_min
       (ring reset in each cycle of the handshake).
   * - R4
     - Both resets asserted, with ``rst_n`` released before ``ring_rst_n``:
       nothing starts the reload, and every dwell_start is refused for ever.
     - high
     - The core holds ``cfg_valid`` low from its reset until a commit lands,
       and the ring commits by itself whenever it sees it low.
     - test=resets_min (both resets at 400 ns in both orders and several
       overlaps, from a random start state, then a dwell as soon as one is
       accepted).
   * - R5
     - With one gate the drain can clear a record before its last update
       lands, and the late write carries into the next dwell. With
       ``prof_tready`` low, the next dwell's updates land in undrained records.
     - medium
     - The drain waits until the demodulator and accumulator pipelines are
       empty, samples are accepted only in an open dwell, and dwell_start is
       refused until the profile has been sent.
     - test=one_gate (gate count 1, dwell_end 0 to 8 cycles after the last
       sample), test=stalls (long ``prof_tready`` stall across the next
       dwell_start).
   * - R6
     - An engine clock-gate enable computed on the gated clock never rises,
       so the first load is lost. One that falls at the end of the gate
       schedule freezes beats still in the scan pipeline and packet buffer.
     - medium
     - The enable is computed on the ungated clock from the drain's load
       enable, formed from the engine's load_ready within the cycle, and the
       engine's busy output (specification, section 4.4).
     - test=workload (engines start from idle) and the profile checker, which
       requires every packet of every engine.
   * - R7
     - At about 33,000 cells an engine, the count nearest 110,000 is two
       engines, which take 12,288 cycles against 8,300.
     - medium
     - NUM_ENGINES is the count nearest 110,000 among those that meet the
       profile target (3 or 4), and goes lower only if that count does not fit
       the frozen outline with timing closed. The
       sign-off ceiling stays at 220,000 (specification, section 13).
     - First full-size synthesis (runs R1 and R3). An engine came out at about
       62,000 cells, so two and three engines exceeded 150,000. After the
       engine's area work (runs R14) two engines take 143,888 cells and three
       197,418. The 150,000-cell bound was an estimate and is withdrawn: the
       frozen outline now bounds the count. Three engines did not fit it in
       three recorded attempts (runs R19), so two engines stay and the missed
       profile (12,524 cycles) is listed as open.
   * - R8
     - With the first region limits the east logic holds 82,800 cells in
       1.80 mm2 (84% before about 30% growth from scan and the clock tree)
       while the west logic is at 51%.
     - high
     - The covariance column moves west to x 700 um, the outline grows to
       2,820 x 1,760 um, and utilization counts the pair channels out
       (specification, section 10).
     - First full-size placement and its layout picture (runs R2 and R5), and
       the floorplan target check in CI. In the frozen outline with two
       engines utilization is 66.6% by the specification's definition, and
       the density map of the placed design is committed (runs R16).
   * - R9
     - A 50 um channel has 119 Metal3 tracks against at least 145 nets at its
       mouth, beside 692 Metal2 pins.
     - high
     - 80 um channels, routed on Metal3 and Metal5. The soft blockage beyond
       the slice cells was dropped because it pushed the slice registers out of
       the channel (runs R4).
     - First routes (runs R7, R8). With no blockage the channels filled and
       global route overflowed by 5,153 tracks; with the soft blockages back
       and reduced reserves the block routed with no router violation. The
       congestion map of the frozen layout shows no overflow in the channels
       or the pin gap at the first global route, and none anywhere before
       detailed routing (runs R16).
   * - R10
     - The turned demodulator macros have their Metal4 supply pins parallel to
       the Metal5 straps, so the grid can miss them, and their channel traffic
       has only the pin gap as an exit.
     - medium
     - The macros are fed from TopMetal1 through stacked vias, and Metal5 over
       them is kept free for signals (specification, section 11.1).
     - Sign-off grid and macros checks (runs R9, R18). The layout measurement
       finds no Metal5 strap over the turned macros (runs R16); the core
       straps stop at their halos.
   * - R11
     - A commit during the drain splits one profile between two
       configurations.
     - medium
     - Merged with R3.
     - test=config, as for R3.
   * - C1
     - IR drop signed off on the average of a whole workload run. A dwell is
       at least 51,200 cycles and the drain about 8,300, and the engines hold
       most cells but are clock-gated outside the drain, so the average hides
       the drain's drop.
     - high
     - Power and IR drop are analysed on two windows separately, the drain
       (dwell_end to the last beat) and accumulation, with the 3% limit on
       each and no averaging (specification, section 11.2).
     - Two-window power and IR analysis, fed at the TopMetal2 crossings: the
       accumulation window in the whole sign-off run and the drain window in
       a run of its own (runs R18).
   * - C2
     - Terms that saturate separately leave an indefinite matrix, whose
       inversion gives powers that look valid but are meaningless.
     - medium
     - The record carries a saturation flag per row. A flagged gate sends
       0xFFFF at every height and sets the sticky SATURATED bit
       (specification, sections 8.3 and 8.9).
     - test=saturate (a flagged gate, SATURATED set, cleared by a commit and
       set again).
   * - C3
     - Five pivots, each waiting for a reciprocal and two multiplies in
       series, do not fit the 40 cycles that the plan's serial 96-cycle gate
       schedule leaves for the inversion, so the profile would miss 8,300
       cycles.
     - high
     - Each engine scans gate i while gate i+1 loads and inverts, with the
       diagonal sums in their own registers and a gate period of at most 93
       cycles (specification, sections 6.6 and 7).
     - test=workload (profile_cycles against 8,300), test=small (repeated
       short profiles with gaps, where the overlap starts and ends).
   * - C4
     - A second commit during one dwell is lost, or its copy is taken while
       the first handshake still uses the copy.
     - medium
     - The second request is remembered and sent with a fresh copy when the
       handshake ends. COMMIT_BUSY clears only after the last commit has
       landed (specification, section 3.2).
     - test=config (two commits in one dwell, the second one's registers in
       force for the next dwell).

3 Engine arithmetic of release 1.1
==================================

The engine arithmetic of release 1.1 (specification, section 8) got the same
review before its RTL was merged. One reviewer with only the requirements, the
specification and the interface specification worked the formulas in exact
integer arithmetic against a double-precision reference, through the LOADING
limits, singular and one-carrier records, a flagged gate, the largest and
smallest records, the exponent limits and every width. The findings and their
fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 29 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - At LOADING 2048 a record of one carrier alone (z0 = (258142, 0)) has
       inverse entries of 66, which the Q7.13 word clamps at 64, and its
       power is 0.13 dB off. The inverse bound 2^17 / L ignored that the
       largest diagonal lies in [0.5, 1) after normalisation. A record at
       the domain's edge (eigenvalue 0.51 delta) was 0.86 dB off.
     - high
     - LOADING below 4096 acts as 4096, which bounds the inverse to 34 for
       records with no eigenvalue below the loading. The bound is derived
       in section 8.4, and the interface specification gives the effective
       loading.
     - ``make accuracy``: one carrier alone at every trace, the edge record
       and the condition-limit record at every LOADING (runs R28); engine
       unit bench vectors at LOADING 0, 2047, 4095 and 4096.
   * - A2
     - A record at the condition limit of LOADING 2048 (condition number 33)
       gave 0.077 dB, above the claimed half of the bound. Random records
       had not drawn it.
     - medium
     - The floor of 4096 halves the condition number. The formats were
       chosen again on random and directed records together, and the worst
       is 0.043 dB (runs R28).
     - ``make accuracy`` (condition-limit record at 66 scan starts).
   * - A3
     - An imaginary part held as exactly 2^19 does not fit the 20-bit word of
       the format table, so two implementations could differ.
     - medium
     - Section 8.7 states that such a part is held negated, which fits.
     - Engine unit bench, records far from positive semidefinite, where the
       sweep-level check compares every diagonal sum.
   * - A4
     - The 15-bit reciprocal's error bound (2^-14) was wrong, and its clamp
       never acted.
     - low
     - The reciprocal is now 12 bits without a clamp. Section 8.5 gives its
       ranges and error, checked for every mantissa.
     - Model tests ``test_recip_output_range`` and
       ``test_recip_relative_error``.
   * - A5
     - The cut trace (up to 2^20 - 1) does not fit a signed 20-bit operand.
     - low
     - Section 8.4 names the multiplier's 21-bit operand, which holds it
       unsigned.
     - Engine unit bench, traces at every cut from 0 to 6.
   * - A6
     - E = 0 with f = 0 writes 0x0000, which means below one LSB, and E = 31
       with f = 0x7FF writes 0xFFFF. An indefinite record gets finite words
       through the clamp of D.
     - low
     - Section 8.10 says the two codes cover those values, and section 8.11
       that records outside the domain get the words the formulas give.
     - Model tests of the power word.
   * - A7
     - L named both the loading and a bit length, ``bit_length(0)`` was
       undefined, and the unit of a limit word's distance was missing.
     - low
     - The loading is Lf, the bit length B, ``bit_length(0)`` is 0, and the
       distance is in dB.
     - Text only.
   * - A8
     - The timing budgets of section 12.1 still named the 1.0 multipliers.
     - low
     - Section 12.1 lists the 1.1 multipliers and their stages.
     - Full-size synthesis and layout of three engines (runs R29).

4 Clock gates of release 1.2
============================

The clock gates of release 1.2 (specification, section 11.4) change the clock
structure, so their plan got the same review before the layout. One reviewer
with only the requirements, the specification and the plan worked the gates
cycle by cycle through the RTL: every mode and reset, an engine loading in the
cycle its gate opens, a sample in the first cycle after a reset, scan shift
and capture with the gates, the store's read register around reads, writes,
holds and resets, the accumulator's windows for records 8 cycles apart, the
port registers, and the power targets. No case gave a wrong output bit at a
port. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 29 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``smp_valid`` went from its port straight to the enable of a gate
       over the 43 sample port registers. The gate's clock pin is about
       0.7 to 0.9 ns ahead of the mean register leaf that port budgets count
       from, so the port's budget would differ from the other sample pins
       and the port register skew rule could fail.
     - medium
     - The port registers stay on the free clock as in release 1.1, and
       only the accepted sample is gated.
     - Demodulator unit bench (514 passed) and ``unit-demod-negative``;
       sign-off clocks, port skew of every port register.
   * - P2
     - The enable of a store slice's read gate held ``drain_hold``, which is
       combinational from the engines' ``load_ready`` across the block. The
       gate's early clock pin would take the margin that section 12.1 counts
       for that path.
     - medium
     - The read gate's enable is ``read_pending`` alone, and ``drain_hold``
       stays the read register's hold multiplexer, so no gate sees the path.
     - Covariance bench ``read_register_shadow`` in every cycle, and the
       ``unit-cov-negative`` copies ``read_open``, ``read_early`` and
       ``read_unheld``.
   * - P3
     - The scan phase unit's valid flags were behind its pipeline gate, so
       a commit in IDLE, with the gate closed, no longer marked the two
       heights in the pipeline invalid. Correctness rested on the drain's
       lead of three cycles before a wake alone, which nothing checked.
     - medium
     - The valid flags stay on the free clock as in release 1.1. The drain
       asserts ``wake_after_window``: a wake has ``drain_active`` in its
       cycle and in the three before.
     - Scan bench, five commits with the gate closed and a reopening lead of
       3 (221 passed), and ``unit-phase-negative`` (eight copies fail).
   * - P4
     - A store whose ``read_pending`` resets to 0 passed the covariance
       bench, whose only reset during traffic came while the read register
       already showed bank 0.
     - low
     - None in the design. The bench adds a core reset while the read
       register holds row 1 and no read is pending.
     - Covariance bench (27 passed); ``unit-cov-negative`` copy
       ``read_noreset``.
   * - P5
     - The drain table of section 6.5 showed ``drain_hold`` in cycles 4 and
       5, where the RTL has ``drain_view``, and did not define the view.
     - low
     - Section 6.5 is written again from the RTL, with the view and the
       hold by cycle.
     - Per-cycle trace of the covariance bench, not committed.
   * - P6
     - Section 11.4 said that control registers stay on the free clock and
       that every enable comes from its own unit, which the RTL does not
       follow for a few flags and for the store's and phase unit's enables.
     - low
     - Section 11.4 names the gated control flops and the enables that come
       from other units.
     - None needed.
   * - P7
     - The clock table of section 4.1, the unit table of section 5 and the
       clock plan of section 10.6 described the engine gates alone.
     - low
     - The three sections name the gates of section 11.4 and the free-clock
       SRAM taps.
     - None needed.
   * - P8
     - Section 4.2 said that the internal reset ends at the second rising
       edge. The core units are released through two synchronizers in series,
       after the fourth edge.
     - low
     - Section 4.2 gives the edge of each reset.
     - Reset trace of the top, not committed.
   * - P9
     - Section 6.3 placed a transport register before the accumulator's
       add, which the RTL does not have.
     - low
     - Section 6.3 follows the accumulator's phase schedule.
     - Per-cycle trace of the covariance bench, not committed.

5 Status
========

The testbench runs named in section 2 pass on the RTL of release 1.1 with
three engines, and test=workload gives 8,094 cycles against 8,300. The gate
period measured by the engine's unit bench is 93 cycles at most. Both power
windows of C1 are judged by sign-off in every whole run since R20.
The dwell testbench's test=carry (``make bench-dwell``) passes on the
current RTL and fails on that of release 1.2.

The findings of section 3 are fixed in the specification, and their checks
pass on release 1.1: ``make accuracy`` (worst 0.048 dB over random, directed
and bench records, runs R28), the model's tests, the engine unit bench on ten
seeds with LOADING at 0, 2047, 4095, 4096 and above and the directed records,
and the whole sign-off run R34.
