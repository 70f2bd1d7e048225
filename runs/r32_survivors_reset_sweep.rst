..
   ============================================================================
   r32_survivors_reset_sweep.rst
   Proofs of mutant survivors 15 and 107 on release 1.1
   ============================================================================

==================================================
R32 Proofs of mutant survivors 15 and 107
==================================================

Sign-off's mutant run on the 1.1 RTL (coverage and mutants only) passes its
bars and leaves, among others, the two survivors below::

    note: survivor 15 (all): rtl/rim_reset_sync.sv:17: g_engine_reset[1].u_rst_engine.stage_first stuck at 1
    note: survivor 107 (control): rtl/rim_sweep.sv:341: 'next_on && step == 4'd8' stuck at 1 as the
          condition of 'if (next_on && step == 4'd8) begin', in the logic of
          g_engine[1].u_engine.u_sweep.pivot_mantissa

They are survivors 16 and 104 of release 1.0 (runs R24). Runs R30 and R31
changed the engine ports, the sweep and the drain, and the make targets of
R24 stopped before their checks. This run carries both proofs over to the
1.1 RTL with the claims of R24 and sees every broken copy refused again.

1 Mutant table
==============

The rows of ``tests/mutants/unit_edits.tsv`` take the numbers of the 1.1 run.
The table had kept two merge conflict markers, which stopped every reader of
it, and they are removed. The renamed rows are listed below.

================  ================  =============================================
Release 1.0       Release 1.1       Mutant
================  ================  =============================================
16, bad16...      15, bad15...      early release of engine 1's reset
104, bad104...    107, bad107...    pivot registers of engine 1 loaded every edge
107, bad107       110, bad110       status capture of the crossing unit
================  ================  =============================================

The crossing unit's rows move to 110 because its old number is now the
sweep's. The accumulator's rows keep the number 2 of release 1.0. Every row
was read by ``scripts/mutant_copy.py`` against the 1.1 sources.

2 Mutant 15
===========

2.1 Model
---------

The claims are those of R24 (``early_release_idle``, ``release_order``,
``release_window``, ``no_early_edge``, ``shift_raw_pin`` and the structure
rules). Three changes of the RTL reach the model.

* The drain forms an engine's load enable within the cycle, as
  ``engine_q[n] & ((armed & load_ready[n]) | row1_beat)``, in place of a
  register. ``engine_reset_proof`` now holds those three drain registers with
  free inputs, cleared by ``rst_drain_n``, and forms the enable from them and
  the engine's ``load_ready`` in the same way.
* The engine takes ``test_enable`` and the shared scan phases. The wrapper
  holds ``test_enable`` at 0, as in mode func, and leaves the phases free.
* The scan carries a concurrent assertion, which the formal reader does not
  take. ``scripts/engine_miter.py`` writes a copy of the scan without it beside
  each wrapper copy, and stops if a formal statement is left.

``scripts/reset_structure.py`` follows the RTL in two rules. In rim_engine a
state element may be clocked by the output of a gate cell whose clock is the
engine's ``clk``, and such an output may reach only clock pins. The engine
holds 49 such cells (the 48 words of the packet buffer and the scan's held
values), which clock 68 of its 205 flip-flop cells and memory write ports. In
rim_top and in the wrapper, each engine's ``drain_load`` pin must be formed
from exactly bit n of ``u_drain.engine_q``, ``u_drain.armed``,
``u_drain.row1_beat`` and the engine's ``load_ready``, with the function above
over all 16 input values, and each of the three registers must be on the
rising edge of ``clk`` and cleared to 0 by ``rst_drain_n``. The block is now
elaborated with three engines.

2.2 Broken copies
-----------------

Each copy is a row of the table. Copies marked new were added in this run,
and the others read the 1.1 lines with the change of R24.

===================  ================================================================
Copy                 Change
===================  ================================================================
bad15gate            the wrapper's gate enable is widened by ``engine_next``
bad15drain           the wrapper's drain registers are cleared by ``core_rst_n``
bad15never           the mutant's second stage loads 0
bad15raw             the mutant's synchronizer passes ``core_rst_n`` in mode func
bad15shift           the mutant's synchronizer passes its second stage in mode shift
bad15busy            the engine's ``busy`` is ANDed with ``rst_n``
bad15latch           the engine's ``scan_gate`` register is a latch
bad15edge            the engine's ``scan_gate`` register takes the falling edge
bad15wordedge (new)  the packet buffer's words take the falling edge of their gate
bad15wake            rim_top's gate enable is widened by ``load_ready[n]``
bad15fanout          ``u_prof`` is reset by ``rst_engine_n[1]``
bad15source          the engine synchronizers take ``rst_n``
bad15drainreset      ``u_drain`` is reset by ``core_rst_n``
bad15loadreset       ``engine_q`` is reset to all ones
bad15loadsel (new)   the load enable drops ``engine_q[n]``
bad15loadform (new)  the load enable takes ``armed | load_ready[n]``
bad15swap            engine n takes the load enable of engine n + 1 (mod 3)
===================  ================================================================

2.3 Results
-----------

The results of the last calls are listed below. The task mutant and bad15gate
come from ``make unit-proofs-formal``, and the rest from ``make
unit-proofs-15``.

===============  ====================  ==================================================  ======
No.              Check                 Result                                              Time
===============  ====================  ==================================================  ======
15               ``engine_reset``      PASS (PDR), all five assertions                     14 s
bad15gate        ``engine_reset``      FAIL on ``early_release_idle``, ``no_early_edge``   6 s
bad15drain       ``engine_reset``      FAIL on ``no_early_edge`` alone                     8 s
bad15never       ``engine_reset``      FAIL on ``release_order``, ``release_window``       5 s
bad15raw         ``engine_reset``      FAIL on ``early_release_idle``, ``release_window``  16 s
bad15shift       ``engine_reset``      FAIL on ``shift_raw_pin``                           4 s
15               ``reset_structure``   0 rules failed                                      2 s
bad15busy        ``reset_structure``   1 rule failed (``rst_n`` reaches a logic AND)       2 s
bad15latch       ``reset_structure``   8 rules failed (a latch for each bit)               2 s
bad15edge        ``reset_structure``   1 rule failed (falling edge)                        2 s
bad15wordedge    ``reset_structure``   48 rules failed (falling edge of each word)         2 s
bad15wake        ``reset_structure``   3 rules failed (enable of each gate)                2 s
bad15gate        ``reset_structure``   1 rule failed (wrapper enable)                      2 s
bad15fanout      ``reset_structure``   1 rule failed (fan-out of ``rst_engine_n[1]``)      1 s
bad15source      ``reset_structure``   9 rules failed (bypass and stages)                  2 s
bad15drainreset  ``reset_structure``   11 rules failed (no ``rst_drain_n``, clears)        2 s
bad15drain       ``reset_structure``   5 rules failed (clears of the wrapper)              2 s
bad15loadreset   ``reset_structure``   3 rules failed (reset value of each bit)            1 s
bad15loadsel     ``reset_structure``   3 rules failed (inputs of each load enable)         1 s
bad15loadform    ``reset_structure``   3 rules failed (function of each load enable)       2 s
bad15swap        ``reset_structure``   9 rules failed (pins, enables, load inputs)         2 s
===============  ====================  ==================================================  ======

``make unit-proofs-15`` ended in ``19 passed, 0 failed`` after 64 s. The
bounded tasks have depth 12, as in R24.

2.4 Argument of R24
-------------------

Section 5 of R24 holds on the 1.1 RTL with two further facts. A gate cell's
output rises only at a rising edge of its clock, because its latch is open
only while the clock is low. While the engine clock stays low, no register of
the engine is clocked, and the latch of each gate inside it stays open and
follows an enable formed from registers that agree in both blocks. The load
enable is the same function of drain registers cleared by ``rst_drain_n`` in
rim_top and in the wrapper (section 2.1), so the proof on the wrapper covers
engine 1 of rim_top as in R24.

3 Mutant 107
============

3.1 Model
---------

The claims are those of R23 and R24. ``scripts/sweep_miter.py`` follows the
1.1 sweep in the points below.

* The seed register is gone. The second Newton product reads the seed table
  again in step 12 from the held mantissa, so ``read_seed`` now holds in
  steps 9 and 12, and the mutant needs no seed of its own. The table index is
  bits 10:4 of the mantissa.
* ``reciprocal_q`` keeps the mutant's own copy of R24, with ``read_slot`` and
  ``reciprocal_held``.
* The lane tags are one register, so the three tag invariants of R24 become
  ``diagonal_tag`` (``tag_b`` is ``TAG_D1`` only in step 7 of a pivot
  round).
* Normalising takes 25 cycles and runs into step 1 of round 2, so
  ``prep_overlap`` states the step for any round.

The block model removes engines 0 and 2 and cuts the shared phase unit as
well, so their outputs are free in every step. R31's hand run of the rule gave
no answer in 1,800 s. With engine 2 in place, a hand run of this run proved
the rule by PDR in 820 s, which is too long for CI, and it is not in a make
target. Removing engine 2 drops no trace of engine 1, because the free
outputs cover every value it can give. The three bad tasks are now
bounded checks at bit level, deep enough for the second gate that the drain
sends to engine 1. The drain copy bad107drain sends the load enable of
engine n while ``armed`` is set, whatever ``load_ready[n]`` is.

The table's row loads ``pivot_mantissa`` and ``pivot_k`` on every edge, and
sign-off names the mutant in the logic of ``pivot_mantissa``. The next value
of each copied register is formed from the sweep's own signals alone, and
each is proved equal to the sweep's at its reads, so a mutant that loads
only one of them on every edge reads the same values as well.

3.2 Results
-----------

The results are listed below. The two ``sweep_pivot`` rows come from ``make
unit-proofs-formal`` on R23's wrapper, and the others from ``make
unit-proofs-107``.

=================  ================  ============================================  ==========
No.                Task              Result                                        Time
=================  ================  ============================================  ==========
107                ``sweep_pivot``   PASS (k-induction, depth 4)                   4 s
bad107             ``sweep_pivot``   FAIL at step 12 on ``read_operands`` and      4 s
                                     ``read_seed``
107                rule              PASS (PDR)                                    163, 238 s
107                mutant            PASS (k-induction, depth 8), rule assumed     4 s
107                cover             PASS, ``reach_mantissa`` at step 51,          17 s
                                     ``reach_k`` at step 63
bad107             bad               FAIL at step 57 on ``read_operands`` and      77 s
                                     ``read_seed``
bad107             badslot           FAIL at step 53 on ``read_slot``              56 s
bad107drain        baddrain          FAIL at step 75 on ``rule_first_beat``        27 s
=================  ================  ============================================  ==========

bad107 writes slot 0 in step 10 of round 0, so the mutant's mantissa has
changed by step 12, and the new seed read fails before ``read_k`` of R24.
Both calls of ``make unit-proofs-107`` ended in ``6 passed, 0 failed``, after
164 s and 240 s, the second with a load average of about 12 on the machine.

3.3 Checks of the model
-----------------------

Each new guard of the scripts was seen to stop on a broken input, by hand.
The results are listed below.

==============================================  =============================================
Broken input                                    Result
==============================================  =============================================
sweep copy that writes ``seed_value`` into      ``sweep_miter.py --top`` stops: read outside
slot 17                                         the copied logic
sweep copy with a second slot update from       ``sweep_miter.py --top`` stops: no single
``-reciprocal_q``                               slot update from ``reciprocal_q``
sweep copy that loads the pivot in step 7       ``sweep_miter.py --top`` stops: the load is
                                                not found
design list without ``rim_scan_phase.sv``       ``top_cut.py`` stops: no single module header
scan copy with an immediate assertion added     ``engine_miter.py`` stops: a formal statement
                                                is left after the cut
==============================================  =============================================

4 Make targets
==============

``make unit-proofs-16`` and ``make unit-proofs-top`` are renamed ``make
unit-proofs-15`` and ``make unit-proofs-107``, and ``make ci`` calls them.
``make unit-proofs-107`` runs its six tasks three at a time on one thread
each, with a time-out of 900 s a task that counts as a failure. ``make
unit-proofs-formal`` names the renamed rows and ended in ``10 passed, 0
failed`` after 417 s. The unit equivalence jobs of ``make unit-proofs-reset``
name the renamed rows as well but were not run. ``make gate-cell-compare``
passed on 2,561 trace words.

5 Open
======

* No equivalence proof of 15 or 107 ends in exit 0, and none was run here.
* The step of section 5 of R24 and the two facts of section 2.4 rest on RTL
  semantics and on the gate cell model, which is compared with the kit's cell
  in the simulator at zero delay only.
* Both block models are at register level, with zero delays and no
  metastability in the synchronizers.
* The proof of 107 holds for one power-up state of both designs, apart from
  the mutant's pivot registers and ``reciprocal_q``. The cut units and engines
  0 and 2 are free, which covers every value they can give.
* The PDR run of the rule took 163 s and 238 s under different loads. Its
  time is not bounded in advance, and a time-out fails the target.
* The table's rows are taken as sign-off's mutants and were not compared with
  them. Sign-off's mutant run was not repeated after this work, so 15 and 107
  still count as survivors there.
