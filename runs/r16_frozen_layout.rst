..
   ============================================================================
   r16_frozen_layout.rst
   Layout of the frozen design and its sign-off run
   ============================================================================

===================================================
R16 to R18 Frozen design, layout and sign-off runs
===================================================

R16 is ``make ci`` on the frozen RTL (two engines) and the frozen outline of
2,900 x 1,760 um, from an empty build folder. Every stage ran once, in order,
with six threads. The figures below are from its reports.

=====================================  ===================================
Figure                                 R16
=====================================  ===================================
Synthesized cells                      143,888 (11,160 registers)
Placed setup slack, ideal clocks       +0.368 ns
Setup and hold after the tree          +0.586 ns, +0.110 ns (slow)
First global-route overflow            117 tracks, Metal2 and Metal4
Overflow before detailed routing       0
Router violations                      0
ECO rounds                             1 (setup +0.136 ns, hold +0.030 ns)
Cells placed (fillers excluded)        159,742, 2.077 mm2
Utilization (specification)            66.6%
SRAM tap advance                       0.34 ns slow, 0.14 ns fast
Port-register skew, clk                0.118 ns slow, 0.058 ns fast
Metal5 straps over turned macros       0
Gate-level benches                     24, 5 + 5, 27 + 27 items pass
=====================================  ===================================

The ECO stage found setup and hold met at its first extraction, so the
routed database went to the finish stage unchanged. The congestion map of
the first global route (``runs/pictures/r16_congestion_first.png``) shows
the covariance channels and the pin gap free of overflow. The 117 tracks lay
over the engines' slot register logic, and the repair rounds before detailed
routing cleared them.

.. image:: pictures/r16_density.png
   :width: 500

The density map of the placed design (20 um bins) shows the engines' logic
at up to 94% in places, with lighter areas where the placer spread the
engines' wide multiplexers for routing.

R17 was the first whole sign-off run on R16. It failed one electrical item,
``port_buffers``: ring_rst_n met its reset synchronizer and the scan bypass
multiplexer directly, because timing repair after the tree had removed its
buffer. It was stopped while the DRC decks ran. The ECO stage now puts back
a buffer on any port that lacks one; on R16 it buffered ring_rst_n alone,
rerouted it with no router violation and left the slack as it was. R18 is the
ECO and the whole sign-off run on its result.

R18 passed 27 checks, among them slack (setup +0.179 ns at the slow corner,
hold +0.016 ns at the fast one, both modes), electrical, equivalence,
gate-level simulation, routing, LVS and IR drop. The DRC decks (862 rules,
extra rules included) found no marker, NW.b1 included: the wider row cut
cured it. The drc check still failed on one item, because the pending row
for NW.b1 had nothing left to cover, and sign-off reads the rows when a run
starts. The row was removed after the run; a new run of the drc check (about
two hours, mostly the extra decks) was not made before the stop. The goals
check stays open on the profile, as listed.

=====================================  ============================  ===========================
Figure                                 Accumulation (rim_top.toml)   Drain (rim_top.drain.toml)
=====================================  ============================  ===========================
Window (ns of the workload run)        6,389 to 415,997              415,997 to 516,196
Power                                  34.4 mW                       109.8 mW
IR drop, VDD                           0.037% (0.45 mV)              0.039% (0.47 mV)
IR drop, VSS                           0.020% (0.24 mV)              0.029% (0.35 mV)
=====================================  ============================  ===========================

Both windows are fed at the 1,292 TopMetal2 crossings of each net. With
that many feed points the block's own drop is small; the chip's drop down to
TopMetal2 adds to it. The verdict lines and main items are kept in
``runs/r18_signoff_excerpt.txt``, and the main figures in runs/signoff.csv
(written by the run's --record). The DRC density check was not run (sign-off
notes it as not checked).

Mutants: the bench caught 27 of 30 drawn mutants and 17 of 20 in control
logic. A new check in the core_reset run (core resets on both sides of a ring
edge during a commit must end alike) catches the lost reset of the core's
acknowledge, which had survived. The survivors are listed below with what is
known of them. The arguments are reasoning only, not proofs.

=====  ==============================================  ==========================================================
No.    Mutant                                          Status
=====  ==============================================  ==========================================================
2      negative pair-term clamp never fires            argued equivalent: a clamp needs a diagonal of at least
                                                       2^39 in the same update, which flags the row, and a
                                                       flagged gate sends 0xFFFF either way
15     clamp limit of sweep multiplier 2 lowered       open: the engine unit bench catches it (two records near
                                                       the clamp); no top-level case reaches it yet
16     engine 1 reset released one cycle early         argued equivalent: engine 1's gated clock is off in
                                                       that cycle
101    every engine's start holdoff reloaded           argued equivalent at the ports: a later start still
                                                       queues behind the previous burst (12,524 cycles either
                                                       way)
104    reciprocal mantissa loaded every cycle          argued equivalent: slot 0 does not change between its
                                                       write and both reads
107    status word reloaded while its request is high  argued equivalent for resets of at least 400 ns
109    no idle cycle after a packet                    open: timing only (12,523 against 12,524 cycles); the
                                                       specification does not fix the gap between packets
=====  ==============================================  ==========================================================

Known weakness: in the four-state simulator every top-level bench run logs
five RTL assertion failures before the first reset (``no_read_with_write`` of
the demodulator store and ``ports_exclusive`` of the covariance store), because
the bench starts with both resets high and the state unknown. The runs still
print BENCH PASS, but the simulator's exit code is 1. Sign-off runs the bench
in Verilator, where the state is never unknown. It is listed in
signoff/pending.

