..
   ============================================================================
   r21_port_mutants.rst
   Port tests for mutant survivors 101 and 109
   ============================================================================

=====================================
R21 Port tests for survivors 101, 109
=====================================

1 Survivor 109
==============

Mutant 109 inverts the last-beat term in the logic of ``packet_gap`` in the
output merge, so no idle cycle is inserted after a packet and the next grant
is taken one cycle earlier. It was written into a copy of the RTL as two rows
of the mutant edit table, which reproduce the mutated ``packet_gap`` logic,
and compared with the RTL at the profile port in every bench run.

When neither of the last two beats of a packet is held by ``prof_tready``, the
RTL leaves at least two cycles with ``prof_tvalid`` low before the next
packet, and the mutant leaves one. After a held beat both can start the next
packet at once. The counts below come from a port monitor that was added for
this comparison only and is not committed. They cover the workload run and the
two stall runs of the bench in the four-state simulator.

==========================================  ============  ==============  ================
Run                                         Packet ends   RTL, fewest     Mutant, fewest
                                            not held      idle cycles     idle cycles
==========================================  ============  ==============  ================
test=workload                               255           2               1
test=stalls, seed=3                         10            2               1
test=stalls, seed=9, case=workload          405           2               1
==========================================  ============  ==============  ================

The other nine runs hold ``prof_tready`` high and gave 2 against 1 in the same
way. Where a beat was held (13 and 618 packet ends in the two stall runs), the
fewest idle cycles were 0 in both designs. This is the rule that the RTL keeps
and that the mutant breaks, and it gives a consumer that keeps ``prof_tready``
high two free cycles to close each packet. The interface specification,
section 5, now states it, and the profile checker of the bench holds it.

The rule was also proved on the output merge alone, with every input free
(``make prof-gap``, a PDR property proof of ``rim_prof_out`` with two engines).
It passes on the RTL in about one second, and on the copy with mutant 109 it
ends in a counterexample at step 6. Both designs were then run through all
twelve bench runs. The results are listed below.

=============================================  ===============  ==================================
Design and simulator                           Runs passed      First failing line
=============================================  ===============  ==================================
RTL, four states (``make bench-four-state``)   12 of 12         none (17.8 s)
RTL, Verilator, kit models                     12 of 12         none (build 160 s)
copy with 109, four states                     0 of 12          ``BENCH FAIL: gate 1 follows gate
                                                                0 too early (idle cycles: 1 of 2)
                                                                (15636.0 ns)`` (test=small)
copy with 109, Verilator, kit models           0 of 12          the same lines as four states
sign-off's mutant netlist, no mutant on        12 of 12         none
sign-off's mutant netlist, mutant 109 on       0 of 12          the same lines as four states
=============================================  ===============  ==================================

The last two rows repeat the bench build command that run R20c recorded for its
mutant netlist, with this branch's bench files in place of the old ones, and
pass ``+signoff_mutant=109`` as that run did. Each run fails at a packet end
that was not held, gate 1 after gate 0 in eleven runs and gate 7 after gate 6
in the stalled workload run.

2 Survivor 101
==============

Mutant 101 reloads the start holdoff of every engine on every start, so
engine 1 waits out its own six-cycle holdoff after each start of engine 0.
A search for an effect at the ports used a copy with mutant 101 and without
the drain assertion ``holdoff_own_engine``, so that every run completes, and
compared the cycle at which each packet starts against the RTL. It covered the
twelve bench runs and 150 further stall runs (``test=stalls`` with seeds 100 to
129 and the cases small, clamps, filters, singular and saturate). All runs
passed on both designs, and no packet started in a different cycle.

The reason is argued from the RTL structure and was not proved. The sweep runs
a fixed schedule, so a gate's packet is ready a fixed time after its load
unless the port stalls it. The mutant delays engine 1's load by at most four
cycles after the start of engine 0, which loads the gate just before. The
reload of engine 0's holdoff by a start of engine 1 has no effect, because
engine 0 is not ready for its next gate until about a gate period later. Packets
leave in gate order, so engine 1's packet waits behind engine 0's, which
takes 12 beats and two idle cycles. The delay is therefore hidden at the
port. No port rule of the interface specification can catch 101, and no port
check was added.

3 Bench kills
=============

``make bench-kills`` writes each listed mutant into a copy of the RTL and
runs the bench run that kills it in the four-state simulator. A kill must be a
``BENCH FAIL`` line or a failed assertion, and the RTL must pass the same runs.
It lists 101 (test=workload) and 109 (test=small). The output of this run,
with four threads, is shown below::

    PASS rtl test=small: BENCH PASS
    PASS rtl test=workload: BENCH PASS
    KILLED 101 test=workload: assertion rim_tb.dut.u_drain.g_holdoff_rule[1].holdoff_own_engine at 41617200 ps
    KILLED 109 test=small: BENCH FAIL: gate 1 follows gate 0 too early (idle cycles: 1 of 2) (15636.0 ns)
    4 passed, 0 failed

It took 5.0 s. The row named none rewrites the ``packet_gap`` line without
changing its function, and ``make bench-kills-negative`` expects it to
survive. It does, and the target fails as it must (``SURVIVED none
test=small: exit 0, BENCH PASS``, 2.4 s).

4 Sign-off mutant run
=====================

Run R21p is ``signoff run signoff/rim_top.toml -j 4 --only
design,bench,mutants`` on this branch. It passed design (14 of 14 items),
bench (16 of 16) and mutants, in 536 s. Mutant 109 is now caught, in
test=short_dwell. The figures before and after are given below.

=================  ==================  ==================
Figure             R20c                R21p
=================  ==================  ==================
all mutants        28 of 30            28 of 30
control mutants    16 of 20            17 of 20
survivors          2, 16, 101, 104,    2, 16, 101, 104,
                   107, 109            107
=================  ==================  ==================

5 Open and unchecked
====================

* Survivor 101 stays a survivor of sign-off's mutant run. It is caught only by
  the drain assertion, which the mutant netlist does not carry, and its port
  effect is argued to be hidden, without a proof.
* The gap rule was added to the interface specification after the behaviour
  was seen in the RTL. It binds any later output merge, and it covers only
  packet ends whose last two beats are not held.
* The RTL's own comment gives a different reason for the idle cycle (a
  ``pkt_ready`` that falls late), which run R19 argued cannot arise. That
  reason was not checked again here.
* The whole sign-off run was not repeated. Coverage and gate-level simulation
  with the new checker were not run.
