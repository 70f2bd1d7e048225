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
       of adding.
     - test=resets_min (random start state), test=core_reset (core reset in
       mid-dwell, then a clean dwell), test=short_dwell (dwell_end in
       mid-interval, then a clean dwell).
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

3 Status
========

The testbench runs named above pass on the RTL with one engine, and passed
with three. With three engines test=workload gave 7,920 cycles, so C3's fix
meets 8,300; with the one engine that fits on this machine it gives 23,390.
The gate period measured by the engine's unit bench is 87 cycles at most. The
first full sign-off run (runs R9) passed grid, macros, routing, IR drop on the
whole-workload average, and LVS. The two-window power analysis of C1 has not
been made.
