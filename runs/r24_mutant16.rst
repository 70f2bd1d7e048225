..
   ============================================================================
   r24_mutant16.rst
   Proof of mutant survivor 16 without argued steps
   ============================================================================

=============================================
R24 Proof of mutant survivor 16
=============================================

Survivor 16 holds ``stage_first`` of ``g_engine_reset[1].u_rst_engine`` at 1,
so ``rst_engine_n[1]`` is released on the first ``clk`` edge after
``core_rst_n`` rises, one edge before every other unit. Run R21 proved on the
wrapper ``engine_reset_proof`` that the gated engine clock stays low while
only the mutant's reset is released, and argued three further points from the
RTL. This run checks each of them on the RTL, so that only the behaviour of a
flip-flop remains, and finds one gap in R21's property on the way.

1 Jobs
======

The property check ``engine_reset`` keeps R21's wrapper and now takes the
mutant's reset from its own synchronizer, written by ``scripts/engine_miter.py``
from the rows of mutant 16 in ``tests/mutants/unit_edits.tsv``. R21 used a
register written by hand for it. Four assertions are added beside R21's
``early_release_idle``, and ``scripts/reset_structure.py`` checks the
structure on the RTL as Yosys elaborates it.

The claims are listed below.

======================  ===================================================================
Check                   Claim
======================  ===================================================================
early_release_idle      the gated engine clock is low while the mutant's reset is high and
                        ``rst_engine_n`` is low (R21)
release_order           the mutant's reset is high whenever ``rst_engine_n`` is high
release_window          the two resets differ exactly when ``core_rst_n`` has been high for
                        one ``clk`` edge
no_early_edge           no rising edge of the engine clock samples the mutant's reset high
                        and ``rst_engine_n`` low
shift_raw_pin           with ``scan_mode`` at 1 both synchronizers pass ``core_rst_n``
engine structure        in the flattened rim_engine every state element is a flip-flop or
                        memory port on the rising edge of ``clk``, there is no latch, and
                        ``rst_n`` reaches only active-low asynchronous clears
top structure           in rim_top (two engines) each engine's ``clk``, ``rst_n`` and
                        ``drain_load`` pins are driven as in section 3, and each
                        ``rst_engine_n[n]`` and the stages of its synchronizer feed nothing
                        else
wrapper structure       the wrapper has the same structure with both mode pins at 0
======================  ===================================================================

The broken copies are rows of the same table. They are listed below.

===============  ==================================================================
Copy             Change
===============  ==================================================================
bad16gate        the wrapper's gate enable is widened by ``load_next`` (R21)
bad16drain       the wrapper's ``drain_load`` is cleared by ``core_rst_n``
bad16never       the mutant's second stage loads 0, so its reset is never released
bad16raw         the mutant's synchronizer passes ``core_rst_n`` in mode func as well
bad16shift       the mutant's synchronizer passes its second stage in mode shift
bad16busy        the engine's ``busy`` is ANDed with ``rst_n``
bad16latch       the engine's ``scan_gate`` register is a latch
bad16edge        the engine's ``scan_gate`` register takes the falling edge
bad16wake        rim_top's gate enable is widened by ``load_ready[n]``
bad16fanout      ``u_prof`` is reset by ``rst_engine_n[1]``
bad16source      the engine synchronizers take ``rst_n`` instead of ``core_rst_n``
bad16drainreset  ``u_drain`` is reset by ``core_rst_n``
bad16loadreset   ``drain_load`` is reset to 1
bad16swap        engine n takes bit 1 - n of ``drain_load``
===============  ==================================================================

The mutant task ran with PDR, and each broken task as a bounded check of
depth 12 that continues after a failure, so that it names every assertion
that fails. The PDR engine cannot write the trace on this wrapper (R21), so
it cannot name one. The results are listed below.

===============  =========================  =================================  ========================================  ======
No.              Job                        Claim                              Result                                    Time
===============  =========================  =================================  ========================================  ======
16               ``engine_reset`` mutant    all five assertions                PASS (PDR)                                19 s
bad16gate        ``engine_reset`` bad       the same on bad16gate              FAIL on ``early_release_idle`` (step 3)   5 s
                                                                               and ``no_early_edge`` (step 5)
bad16drain       ``engine_reset`` broken    the same on bad16drain             FAIL on ``no_early_edge`` (step 5) alone  9 s
                                                                               in 12 steps
bad16drain       ``engine_reset``, by hand  all but ``no_early_edge``          PASS (PDR)                                17 s
bad16never       ``engine_reset`` broken    the same on bad16never             FAIL on ``release_window`` (step 3) and   6 s
                                                                               ``release_order`` (step 5)
bad16raw         ``engine_reset`` broken    the same on bad16raw               FAIL on ``release_window`` (step 1) and   6 s
                                                                               ``early_release_idle`` (step 10)
bad16shift       ``engine_reset`` broken    the same on bad16shift             FAIL on ``shift_raw_pin`` (step 1)        4 s
16               ``reset_structure``        engine, top and wrapper structure  0 rules failed                            2 s
bad16busy        ``reset_structure``        the same on the copy               1 rule failed (``rst_n`` reaches a logic  2 s
                                                                               AND)
bad16latch       ``reset_structure``        the same on the copy               8 rules failed (a latch for each bit)     2 s
bad16edge        ``reset_structure``        the same on the copy               1 rule failed (falling edge)              2 s
bad16wake        ``reset_structure``        the same on the copy               2 rules failed (enable of both gates)     2 s
bad16gate        ``reset_structure``        the same on the copy               1 rule failed (wrapper enable)            2 s
bad16fanout      ``reset_structure``        the same on the copy               1 rule failed (fan-out of                 2 s
                                                                               ``rst_engine_n[1]``)
bad16source      ``reset_structure``        the same on the copy               6 rules failed (bypass and stages of      2 s
                                                                               both engine synchronizers)
bad16drainreset  ``reset_structure``        the same on the copy               4 rules failed (no ``rst_drain_n``,       2 s
                                                                               clear of the load register)
bad16drain       ``reset_structure``        the same on the copy               3 rules failed (no ``rst_drain_n``,       2 s
                                                                               clear of the wrapper's load register)
bad16loadreset   ``reset_structure``        the same on the copy               2 rules failed (reset value of both       2 s
                                                                               bits)
bad16swap        ``reset_structure``        the same on the copy               6 rules failed (pins, enables and load    2 s
                                                                               bits of both engines)
===============  =========================  =================================  ========================================  ======

The run on bad16drain without ``no_early_edge`` was made by hand from a copy
of the miter and is not in a make target. Every other row comes from one call
of ``make unit-proofs-formal``, which ended in ``8 passed, 0 failed`` after
215 s, and one call of ``make unit-proofs-16``, which ended in
``16 passed, 0 failed`` after 46 s. Each structure run took 1 s to 2 s, and
the table gives 2 s for all.

2 Resets of the mutant and of the engine
========================================

Proved by ``engine_reset`` (PDR) from a core reset, with ``core_rst_n``,
``load_next`` and every data input free and both mode pins at 0: the
mutant's reset is high whenever ``rst_engine_n`` is, the two differ exactly
in the cycle after the first ``clk`` edge with ``core_rst_n`` high, the
engine clock is low in that cycle, and no engine clock edge samples the two
resets apart. The mutant's synchronizer in the proof is the table's, and
``release_window`` also shows that the unmutated synchronizer releases on the
second edge, as the model of two flip-flops must.

R21's property alone does not cover the edge that ends that cycle. The
copy bad16drain releases the drain's load register together with the
mutant's reset, so the engine clock rises at the edge that releases
``rst_engine_n``. The unmutated engine still samples its reset low there and
stays in reset, while the mutant's engine loads. R21's property and the other
new ones hold on that copy by PDR, and only ``no_early_edge`` fails. The
argument of R21 said that the engine gets no edge before that edge, which is
not enough. On the RTL the check passes, so the design has no such edge.

3 Wrapper and rim_top
=====================

``reset_structure.py`` elaborates rim_top from the RTL with the engines, the
clock gate cells and the SRAM macros as boxes, and finds two engines. Checked
for each engine n, in terms of the flattened nets:

* The engine's ``clk`` is GCLK of ``g_engine[n].u_clock_gate.u_cell``, whose
  clock is ``clk``, test enable ``scan_en``, and enable an OR of exactly
  ``eng_wake[n]`` and ``engine_busy[n]``, which are the engine's
  ``drain_load`` and ``busy`` pins.
* ``eng_wake[n]`` is bit n of the register ``u_drain.drain_load`` on the rising
  edge of ``clk``, cleared to 0 by ``rst_drain_n`` low.
* ``rst_drain_n`` and ``rst_engine_n[n]`` are each the output of their own
  synchronizer (``u_rst_drain``, ``g_engine_reset[n].u_rst_engine``): a
  multiplexer that takes ``core_rst_n`` when ``scan_mode`` is 1 and the second
  stage otherwise, both stages on ``clk`` cleared to 0 by ``core_rst_n`` low,
  the second loading the first and the first loading 1.
* ``rst_engine_n[n]`` feeds only the engine's ``rst_n``, its second stage only
  the multiplexer, and its first stage only the second stage.

The same rules hold on ``engine_reset_proof`` with ``scan_mode`` and
``scan_en`` at 0. With both mode pins at 0, rim_top therefore has the
wrapper's circuit between ``clk`` and ``core_rst_n`` and each engine, with the
load register's input and every other engine input cut. The wrapper leaves
those free and takes ``core_rst_n`` free after a reset, so section 2 holds for
engine 1 of rim_top in mode func. In mode shift, ``shift_raw_pin`` shows that
the mutant's synchronizer passes ``core_rst_n`` as the unmutated one does, and
the mutated stage is not used. Because the first stage of
``g_engine_reset[1]`` and the engine reset feed nothing else, the mutant
changes no net of rim_top other than ``rst_n`` of engine 1.

4 Engine
========

In the flattened rim_engine, all 90 flip-flop cells (1,288 bits) and all 109
memory write ports are on the rising edge of ``clk``, and there is no latch,
no other state element and no instance left. ``rst_n`` reaches the 27
active-low asynchronous clears of those flip-flops, each of which loads a
constant, and no other pin or output. The engine's outputs are therefore
functions of its registers, its memories and its inputs other than ``rst_n``.

5 What rests on RTL semantics
=============================

The remaining step uses only the behaviour of flip-flops, latches and
memories in the RTL. Take rim_top with the mutant and the unmutated block,
started from the same state with ``core_rst_n`` low. Both drive engine 1 with
the same clock and the same inputs as long as their registers and latches
agree, because the mutant changes only ``rst_n`` of engine 1 (section 3) and
``busy`` and every other engine output read nothing but registers and inputs
(section 4).
Outside the cycle of section 2 both resets are equal. In that cycle the
engine clock does not rise, so every register of the mutant's engine keeps its
value, which is its reset value if it has a clear, and the unmutated engine is
held in reset with the same values. At the edge that ends the cycle the
engine clock does not rise either. From there both resets are equal again
until ``core_rst_n`` falls, when both clear at once. Every register and memory
of the two engines is therefore equal at every step, and so is every output
of the block. The facts used here are that a flip-flop or memory without a
clock edge keeps its value, that an active-low asynchronous clear sets the
reset value while it is low, and that a clock edge samples a reset at its
value before the edge, which is also how the property check treats it.

6 Make targets
==============

``make unit-proofs-formal`` keeps its entry for ``engine_reset`` (mutant and
bad16gate) and took 215 s in all, of which ``engine_reset`` took 24 s. The new
target ``make unit-proofs-16`` runs the four broken ``engine_reset`` tasks and
``reset_structure.py`` on the RTL and its eleven broken copies in 46 s, and
``make ci`` calls it after ``unit-proofs-formal``. A broken copy passes only
if it fails on its own assertion or rule. The bad task of ``engine_reset`` now
ends in FAIL with a trace instead of ERROR, so R23's remark on its trace no
longer applies.

7 Open
======

* No equivalence proof of 16 ends in exit 0. No equivalence job was run in
  R24, and the property checks and structure checks stand in for it.
* The step of section 5 rests on RTL semantics and is not machine-checked. A
  two-copy miter of the engine in ``sby`` was not tried.
* The behaviour of the gate cell is taken from ``gate_cell_model.sv``. After
  this run, ``make gate-cell-compare`` ran the model and the kit's Verilog
  model of ``sg13g2_slgcp_1`` through every sequence of five steps of clock,
  enable and test enable in the simulator at zero delay, with equal traces
  (2,561 trace words of 64 steps), and a copy whose latch opens while CLK is
  high differs. No formal comparison was made.
* The proof holds in mode func throughout and in mode shift throughout. A
  change of the mode pins without a reset of the core is not covered, nor is
  the shift of the scan chains, which are stitched into the netlist and are
  not in the RTL. The specification requires both mode pins at 0 in
  functional operation.
* The table's rows are taken as sign-off's mutant. Sign-off holds
  ``stage_first`` at 1 in the netlist it mutates, which gives the second stage
  a 1 as the rows do, but the two were not compared. Sign-off's mutant run was
  not repeated, so 16 still counts as a survivor there.
