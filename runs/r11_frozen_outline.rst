..
   ============================================================================
   r11_frozen_outline.rst
   Frozen outline, extraction and clock tap trials
   ============================================================================

==============================================
R11 to R13 Frozen outline and sign-off timing
==============================================

The outline was frozen at 2,370 x 1,760 um from the routed cell area of R10
(1.445 mm2) at 66% by the specification's definition. Three trial layouts in
it were taken to routing, each from the same synthesized netlist.

R11 routed clean and measured 65.9% utilization, but sign-off's slack check
still failed by 0.094 ns on the sweep-to-scan paths where the flow read
+0.198 ns. The flow had already put back the LEF's via resistance, which the
platform's RC script leaves at 2 mohm in the technology. Comparing both SPEF
files showed the rest: sign-off writes the slow corner with ``*C_UNIT 1.12 PF``
and the fast one with 0.88. The flow now scales its own extraction the same
way, and on the same path reads -0.157 ns against sign-off's -0.095 ns, so it
errs on the safe side.

R12 added that scaling, the SRAM clock tap and a cell blockage in the strips
beyond the column's ends, where slice logic had overflowed global routing at
the column's corners in R11. Sign-off then met setup (the stale pending row was
the only item left in its slack check), and electrical passed. The first
global route overflowed by 846 tracks on Metal2 and Metal4 over the engine's
slot register logic instead. R13 cut the Metal2 and Metal4 reserves to 0.3
and 0.05, which brought the first overflow down to 208 tracks, but its last
detailed route left -0.175 ns on the sweep's preparation path. The repair
after routing then became a stage of its own (``flow/eco.tcl``), which gave
+0.067 ns on R13's database in three rounds with no router violation.

============================  ===========  ===========  ===========
Figure                        R11          R12          R13
============================  ===========  ===========  ===========
Placed setup slack (ns)       +0.087       +0.303       +0.303
First global-route overflow   349          846          208
Router violations             0            0            0
Flow setup slack, finish      +0.198       +0.090       -0.175
Sign-off setup slack (ns)     -0.094       met          not run
Sign-off electrical           pass         pass         not run
SRAM tap advance, slow (ns)   0.171        0.372        0.372
Utilization (specification)   0.659        0.660        not run
============================  ===========  ===========  ===========

R11's flow slack is on unscaled extraction, R12's and R13's on the scaled
one. Sign-off's figures are from ``signoff run --only slack,electrical`` on
each layout. The layouts were built in trial folders and are not kept.

Not settled by these runs: the global route before detailed routing of R13
was not recorded apart (the flow now keeps it), and DRC, LVS and IR drop were
not run on them.
