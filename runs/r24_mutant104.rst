..
   ============================================================================
   r24_mutant104.rst
   Proof of mutant survivor 104 in the block
   ============================================================================

========================================
R24 Proof of mutant survivor 104
========================================

Survivor 104 loads ``pivot_mantissa`` and ``pivot_k`` of the sweep in engine
1 on every engine clock edge instead of in step 8 of a pivot round. Run R23
proved on the wrapper ``sweep_proof`` that every value read from the mutant's
pivot registers equals the sweep's, and argued three points from the RTL: the
drain's load rule, the free clock in place of the gated one, and the shared
``seed`` and ``reciprocal_q``. This run puts the same sweep copy into engine 1
of rim_top, with the real drain and engine clock gate, so that the wrapper's
load rule and clock are replaced by the RTL that drives the sweep.

1 Model
=======

The top of the run is ``sweep_top_proof``, which holds rim_top as written
(rtl/, two engines) and leaves every pin free. Its only constraint is that
``rst_n`` is low up to the first ``clk`` edge. ``scan_mode`` and ``scan_en``
are free, so the run covers both the functional and the test modes of the
resets and clock gates. The run uses ``multiclock on``, so ``clk`` is a free
input with any number of steps between edges, the engine clock is formed by
the clock gate from it, and the asynchronous resets act in any step. The gate
cell is the model in ``tests/mutants/gate_cell_model.sv``, as in the
``engine_reset`` job.

The sources are written by two scripts. ``scripts/sweep_miter.py --top``
writes the sweep copy of R23 with a second pair of pivot registers. It drops
R23's reset start, which the top now holds, and turns R23's two beat
invariants into the load rule below. The copy also gives the mutant its own
``seed`` and ``reciprocal_q``, loaded under the sweep's conditions from the
mutant's values, and the script stops if either is read outside the loads,
the multiplier operands and the one slot update that takes ``-reciprocal_q``.
``scripts/top_cut.py`` writes the drain
without its two concurrent assertions, which the formal reader does not take,
and copies the module header of each unit that is cut, so that the unit keeps
its ports and has no body. Its outputs are then free in every step. Engine
0 is deleted after elaboration. The units and signals that are free are
listed below.

=========================================  ===============================================
Cut                                        Free in the run
=========================================  ===============================================
``u_ring``, ``u_cfg``                      configuration, ``cfg_valid``, ``cfg_loading``
``u_smp``, ``u_demod``, ``u_demod_mem``    ``dwell_start_q``, ``dwell_end_q``,
                                           ``demod_busy``, ``demod_sweep_done``
``u_cov_acc``, ``u_cov_mem``               ``acc_busy``, ``cov_sweep_done``, the drain's
                                           ``mem_rdata`` and so ``drain_data``
``u_prof``                                 ``profile_done``, ``pkt_take``
``g_engine[0].u_engine``                   ``load_ready[0]``, ``engine_busy[0]``
``u_scan``, ``u_buffer`` of engine 1       ``scan_active``, ``buffer_empty``, so
                                           ``busy`` is ``active`` or a free value
=========================================  ===============================================

Everything else is the RTL of rim_top: the reset synchronizers of the core,
the drain and engine 1, ``u_drain`` with ``NUM_ENGINES = 2``, the clock gate of
engine 1 with enable ``eng_wake[1] | engine_busy[1]``, and the glue of
rim_engine (``result_take``, ``busy``). A free value covers every value the
cut logic can give, so a claim proved here holds in the block.

The cut wires must be made free before the first optimisation. An earlier
order of the script, with the free values set after ``opt``, read the cut
wires as constants, and the drain never left ``RESET_WAIT``. Task cover now
stops that case, because it fails when the reads are not reached.

2 Claims and results
====================

The claims are listed below. The load rule is proved first without any
assumption but the reset start, and the reads are then proved with the rule
assumed. Both use the same model, so the assumption drops no trace of the
block.

======================  ===================================================================
Check                   Claim
======================  ===================================================================
rule_first_beat         a first beat (``drain_load`` without ``drain_row``) comes only while
                        the sweep is idle, so while ``load_ready`` is high
rule_second_beat        a second beat comes only in the state ``STATE_LOAD``
rule_beat_follows       in ``STATE_LOAD`` the second beat is present, so it is taken on the
                        next engine clock edge
read_mantissa           the mutant's ``pivot_mantissa`` equals the sweep's in every step 9
                        of a reciprocal round (R23)
read_k                  the mutant's ``pivot_k`` equals the sweep's in every step 0 of a
                        pivot round (R23)
read_seed,              the seed and the reciprocal formed from the mutant's registers
read_reciprocal         equal the sweep's wherever they are loaded (R23)
read_operands           the operands of all three multipliers are equal in every step (R23),
                        now with the mutant's own ``seed`` and ``reciprocal_q``
read_slot               the mutant's ``reciprocal_q`` equals the sweep's wherever the slot
                        update reads it, under the condition taken from the source
seed_held,              the mutant's ``seed`` and ``reciprocal_q`` equal the sweep's from
reciprocal_held         their load to their last read
pivot_held and others   R23's invariants of the pivot registers and the sequencer
======================  ===================================================================

The jobs ran with ``make unit-proofs-top``, one task after the other on one
thread each. The results are listed below.

===========  ========  ========================================  ===============================  =====
No.          Task      Claim                                     Result                           Time
===========  ========  ========================================  ===============================  =====
104          rule      the load rule in the block                PASS (PDR)                       95 s
104          mutant    the reads and invariants, rule assumed    PASS (k-induction, depth 8)      10 s
104          cover     both reads reached with the rule assumed  PASS, ``reach_mantissa`` at      13 s
                                                                 step 39, ``reach_k`` at step 51
bad104       bad       R23's reads alone on the copy bad104      FAIL at step 51 on ``read_k``    197 s
bad104       badslot   ``read_slot`` alone on the copy bad104    FAIL at step 41                  44 s
bad104drain  baddrain  the rule alone on the drain copy          FAIL at step 37 on               10 s
                                                                 ``rule_first_beat``
===========  ========  ========================================  ===============================  =====

Steps are those of the multiclock model, two to a ``clk`` cycle at the
earliest. The target ended in ``6 passed, 0 failed`` after 371 s, while other
jobs shared the machine. Task bad took 112 s in an earlier
call without task badslot. bad104 writes slot 0 from ``reciprocal_q`` in
step 10 of round 0, before any load of that gate, so ``read_slot`` fails on
the two power-up values.

The broken copies are listed below. bad104 is R23's copy. bad104drain is a
row of ``tests/mutants/unit_edits.tsv``.

===========  =====================================================================
Copy         Change
===========  =====================================================================
bad104       slot 0 is written with ``-reciprocal_q`` in step 10 of every round,
             instead of slot 4 in step 0 of rounds 2 to 6
bad104drain  the drain starts a gate on an engine without ``load_ready``, so only
             the holdoff of 6 cycles spaces the gates of one engine
===========  =====================================================================

A run by hand with PDR on all claims of the first version of the copy (with
R23's beat invariants and shared ``seed`` and ``reciprocal_q``), none
assumed, proved 15 of 19 and gave no answer on ``pivot_held``, ``read_k``,
``read_operands`` and ``read_reciprocal`` when its time-out stopped it at
1,500 s. That is why the reads are proved by k-induction under the rule. The
run is not in a make target.

3 Points of R23
===============

R23 left three points argued from the RTL. Each is settled as follows.

* Load rule. The drain is the real ``u_drain``, and ``load_ready[1]``,
  ``drain_load[1]``, ``drain_row``, ``drain_data`` and ``eng_wake`` are wired
  as in rim_top, so no wrapper rule is needed. The rule is proved in place
  (task rule), and it fails on bad104drain.
* Gated clock. Engine 1 runs on its own clock gate, fed from the ungated
  ``clk`` with the enable of rim_top. The free part of ``busy`` covers the
  scan and the packet buffer, and ``scan_en`` is free.
* ``seed`` and ``reciprocal_q``. The mutant now has its own copies, which
  start from their own power-up values, and ``read_slot``, ``read_operands``,
  ``seed_held`` and ``reciprocal_held`` prove that they equal the sweep's
  wherever they are read. Their power-up values therefore never reach a read.
  The other registers of the sweep without a reset (slots, ``u``, ``b``, the
  multiplier stages and the gate attributes) are still shared. The claim is
  stated for that case: for every power-up state of rim_top and every pin
  sequence from the chip reset, the mutant started from the same power-up
  state, with its own pivot registers, ``seed`` and ``reciprocal_q`` at any
  value, reads the same values as the block.

The mutant's logic outside the copies is the sweep's, and the script stops if
a pivot register or a value formed from it is read outside the copied pieces
(R23, section 2). Because every value leaving the copies equals the sweep's
where it is used, the mutant's registers equal the block's at every edge, and
104 changes no output of the block.

4 Checks of the model
=====================

Each guard of the model was seen to stop on a broken input, by hand. The
results are listed below.

==============================================  ==========================================
Broken input                                    Result
==============================================  ==========================================
design list without ``rim_scan.sv``             ``top_cut.py`` stops: no single module
                                                header of rim_scan
drain copy with an immediate assertion added    ``top_cut.py`` stops: a formal statement
                                                is left after the cut
drain copy whose assertion ends in ``) ;``      ``top_cut.py`` stops: an assertion does not
                                                end as expected
rim_top copy with ``g_engine`` renamed          sby ends in ERROR on the selection of
                                                engine 0, which holds 0 cells
sweep copy that adds ``seed`` into slot 11      ``sweep_miter.py --top`` stops: ``seed``
                                                is read outside the expected logic
sweep copy with a second slot update from       ``sweep_miter.py --top`` stops: no single
``-reciprocal_q``                               slot update from ``reciprocal_q``
free wires set after the first optimisation     covers of a hand run unreached, the
                                                drain stays in ``RESET_WAIT`` (section 1)
==============================================  ==========================================

The gate cell model was compared with the kit's cell in the simulator by a
bench that applies every sequence of four input vectors from both latch
states (40,960 checks, 0 mismatches, and 7,104 on a copy whose latch opens
while ``CLK`` is high). That bench was run by hand and is not kept. The same
comparison now runs in ``make gate-cell-compare``, over every sequence of
five steps, and is part of ``make ci``.

5 Make targets
==============

``make unit-proofs-top`` writes the sources into ``build/sweep_top``, runs
the tasks rule, mutant, cover, bad, badslot and baddrain, and prints the
count. Tasks rule, mutant and cover pass on sby's PASS, and the three bad
tasks pass when their engine returns FAIL. The target took 161 s to 419 s
on one thread, depending on the load of the machine, and is part of ``make
ci``. The last call, on the committed sources, ended in ``6 passed, 0
failed`` after 419 s, with task rule at 171 s and task bad at 195 s.

``make unit-proofs-formal`` is unchanged. R23's ``sweep_pivot`` miter is
written byte for byte as before, and the target ended in ``8 passed, 0
failed`` after 273 s on these sources.

6 Open
======

* The gate cell is taken from ``tests/mutants/gate_cell_model.sv``. It is
  compared with the kit's cell in simulation at zero delay only (``make
  gate-cell-compare``). No formal comparison was made, because the kit's
  model holds a user-defined primitive, which the formal reader does not
  take.
* The multiclock model is at register level with zero delays and no
  metastability in the synchronizers.
* The claim holds for one power-up state of both designs, apart from the
  mutant's pivot registers, ``seed`` and ``reciprocal_q``. The other
  registers of the sweep without a reset are shared.
* The step from equal reads to equal outputs rests on the construction of
  the miter and its containment check in ``scripts/sweep_miter.py``. No
  equivalence check of the mutated block against the block ended in exit 0,
  and the equivalence checker was not run in this run.
* The proof is of the RTL. The netlist was not checked against the RTL of
  the block here.
* Sign-off's mutant run was not repeated, so 104 still counts as a survivor
  there.
