..
   ============================================================================
   r21_proofB.rst
   Unit proofs of mutant survivors 16 and 107
   ============================================================================

============================================
R21 Unit proofs of mutant survivors 16 and 107
============================================

Survivor 107 lets the ring side of the status crossing take ``status_hold``
again on every ``ring_clk`` edge while ``status_req_ring`` is high. Survivor
16 releases the reset of engine 1 one ``clk`` cycle before every other unit.
The whole-block proofs of R19 gave no answer for 16 and a difference for 107
under free clocks and an arbitrary power-up. This run proves each mutant on
the unit that holds it, inside a wrapper that drives the unit as rim_top does.

1 Wrappers and jobs
===================

Both wrappers are in ``tests/mutants`` and are shared by the reference and
the mutant. The mutants and the broken copies are written into copies of the
RTL and of the wrappers from ``tests/mutants/unit_edits.tsv``.

===========================  ===========================  ==========================================  ==============================  ========
No.        Job                          Claim                                       Result                          Time
=========  ===========================  ==========================================  ==============================  ========
107        equivalence, wrapper         mutant wrapper equal to the unmutated one   no answer (exit 2), no          188 s
                                        from reset, budget 300 s                    relation found
107        equivalence, wrapper         the same, budget 2,400 s                    no answer (exit 2), the search  192 s
                                                                                    ended with no relation and no
                                                                                    trace
107        equivalence, wrapper         the same, registers without reset free      no answer (exit 2)              193 s
                                        after the reset
bad107     equivalence, wrapper         ``status_load`` without                     refused (exit 1) on             4 s
                                        ``!status_ack_core``                        ``status_word[0]``
107        ``cfg_cross_status`` mutant  both status captures agree at every step    PASS                            9 s
                                        (miter of the RTL)
bad107     ``cfg_cross_status`` bad     the same on the copy bad107                 FAIL at step 177                11 s
16         equivalence, wrapper         mutant wrapper equal to the unmutated one   no answer (exit 2), budget      592 s
                                        from reset, budget 600 s                    used up, no relation found
16         equivalence, wrapper         the same, budget 2,400 s                    no answer (exit 2), the search  1,762 s
                                                                                    for a relation used its share,
                                                                                    no relation found
bad16      equivalence, wrapper         engine reset tied off                       refused (exit 1) on ``busy``    127 s
16         ``engine_reset`` mutant      gated engine clock low while only the       PASS                            40 s
                                        mutant's reset is released
bad16gate  ``engine_reset`` bad         the same with the enable widened by         FAIL at step 3                  38 s
                                        ``load_next``
=========  ===========================  ==========================================  ==============================  ========

On the failing bad16gate run ``sby`` stopped with an internal error while it
wrote the trace, after the engine had returned FAIL, so that run has no
waveform.

Both ``make unit-proofs-formal`` runs of the table come from one call, which
ended in ``4 passed, 0 failed``. Each mutant's netlist was also proved
against its own mutated RTL with ``make unit-proofs-reset UNIT_SELF=1
THREADS=1``, which ended in ``2 passed, 0 failed``. The results are listed
below.

=========  ==========================================  ==============  ======
No.        Job                                         Result          Time
=========  ==========================================  ==============  ======
107        netlist of the mutant wrapper against its   equal (exit 0)  1 s
           RTL, from reset
16         netlist of the mutant wrapper against its   equal (exit 0)  81 s
           RTL, from reset
=========  ==========================================  ==============  ======

3 Mutant 107
============

The checker found no relation between the registers on a unit of 1,142
cells and ended by itself at about 190 s, also at a budget of 2,400 s, so
the property check stands in for this step. Its miter
(``scripts/status_miter.py``) is the unit as written with a second status
capture that follows the mutant, sharing every other register. That is exact
because the mutant's line writes only ``status_ack`` and ``status_word``, and
the check asserts both. The run starts in both resets, with both clocks, the
reset pins and all data free after that, and the reset stretch of the
wrapper.

Proved: under every legal reset sequence and any ratio of the two clocks, the
mutant's ``status_ack`` and ``status_word`` equal the unit's at every step,
so 107 changes no output of the block. The synchronizers are taken at
register level, without metastability, as in the checker's two-clock jobs.
The miter is of the RTL. The mutated netlist is equal to the mutated RTL of
the wrapper (section 2, the run of ``make unit-proofs-reset UNIT_SELF=1``),
so the netlist that sign-off mutates behaves as the RTL that was proved.

The difference needs a reset shorter than the specification's. The same
miter without the reset stretch fails at step 40: the core reset pin is
pulsed for less than one ``clk`` cycle, ``status_req`` falls without an
acknowledge while the synchronized request is still high in the ring, and the
core reloads ``status_hold`` before the ring has seen the request fall. A
reset of 50 ``clk`` and 8 ``ring_clk`` cycles lets both synchronizers drain
first. That run was made once by hand from a copy of the wrapper and is not
in a make target.

4 Mutant 16
===========

Mutant 16 sets the second stage of engine 1's reset synchronizer on the
first ``clk`` edge after ``core_rst_n`` rises, one edge before the drain and
every other unit. The proof is in three parts.

Proved with ``sby`` (``engine_reset``, PASS): in the unmutated wrapper, from
a core reset, with ``core_rst_n``, ``load_next`` and all data inputs free,
the gated engine clock stays low in every cycle in which the mutant's reset
(a register set on each ``clk`` edge and cleared by ``core_rst_n``) is high
while the engine's own ``rst_engine_n`` is low.

Argued from the RTL:

* The two resets differ only in those cycles. ``rst_engine_n`` is high only
  after ``stage_first`` was high at the previous edge with no reset since, and
  then the mutant's reset is high too.
* The mutant's engine is in reset up to the edge that releases it and gets no
  clock edge before the edge that releases the unmutated engine, so both
  leave reset in the same state and run the same RTL on the same inputs from
  there on.
* The wrapper covers rim_top in mode func. ``drain_load[n]`` (also
  ``eng_wake[n]``) is a register of ``u_drain`` cleared by ``rst_drain_n`` from
  ``u_rst_drain``, the enable of each engine clock gate is
  ``eng_wake[n] | engine_busy[n]`` with ``scan_en`` as test enable, and
  ``rst_engine_n[1]`` feeds only engine 1. In mode shift the synchronizer
  passes the raw pin and the mutated stage is not used.

The specific guarantee that the drain loads no engine within some cycles of
its reset was not needed. By the RTL, ``drain_load`` cannot rise before the
fourth edge after ``rst_drain_n`` is released (``start``, ``step_read0``,
``beat_valid[0]``, ``beat_valid[1]``), and ``start`` needs the state DRAIN,
but this was not proved. The equivalence job on the same wrapper gave no
answer at 600 s, nor at 2,400 s on three threads, where the search for a
relation ended at 1,762 s. Both runs left 28 registers of the reference with
no partner in the mutant's netlist.

5 Open
======

* Neither survivor has an equivalence proof of mutant against unmutated
  design that ends in exit 0. 107 is proved by the property check in full,
  and 16 by the property check together with the argument of section 4.
* Sign-off's mutant run was not repeated, so both still count as survivors
  there.
