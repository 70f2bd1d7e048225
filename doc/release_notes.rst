..
   ============================================================================
   release_notes.rst
   Release notes of rim_top 1.2, 1.1 and 1.0
   ============================================================================

==========================================
Elbert-RIM Release Notes, 1.2, 1.1 and 1.0
==========================================

1 Contents
==========

Release 1.2 of ``rim_top`` is release 1.1 with its idle
registers' clocks stopped: 24 clock gates (Elbert-RIM Specification, section
11.4) clock the wide register banks of seven units only in the cycles that
load them. The profile is bit-exact, and the outline, the macros and their
placement, the ports, the clocks, the modes and the specification's limits
are those of 1.1. The layout of run R37 is signed off by the whole run R40,
which ended SIGNOFF PASS on the final commit, and the release hands over the
items below.

==============================  =================================================
Item                            Where
==============================  =================================================
RTL, one module per file        ``rtl/``
specification and interface     Elbert-RIM Specification, Interface
abstract, timing models, SDC    ``views/``, compared with a rebuild by sign-off
GDS, netlist, SPEF              rebuilt by ``make views`` from committed files
memory plan                     Elbert-RIM Memory Plan
integration notes               Elbert-RIM Integration Notes
sign-off record                 ``runs/signoff.csv``, the record of run R40
==============================  =================================================

2 Power
=======

The power of both windows of the sustained workload, from sign-off on the
routed block, is listed below in mW (1.1: runs R34 and R34d; 1.2: runs R40
and R40d, equal to R39 and R39d on the same layout). The targets are those of
the specification, section 11.3.

==============  ========  ========  ========  =========  ==========
Window          1.1       1.2       Target    Clock 1.1  Clock 1.2
==============  ========  ========  ========  =========  ==========
accumulation    42.1      16.7         28        8.8        3.3       
drain           115.1     92.2      110       20.2       15.4
==============  ========  ========  ========  =========  ==========

By unit, from ``scripts/power_breakdown.py`` on the same runs (runs R36 for
1.1, R39 for 1.2), registers and logic together:

=====================  ==============  ==============  ===========  ===========
Unit                   Accumulation    Accumulation    Drain 1.1    Drain 1.2
                       1.1             1.2
=====================  ==============  ==============  ===========  ===========
engines 0 to 2         2.56            0.37            67.45        65.59
clock network          8.78            3.32            20.21        15.41
accumulator            11.63           4.13            9.67         0.38
store slices           4.47            1.72            4.61         2.78
demodulator            3.71            1.20            3.47         0.20
demodulator store      3.39            2.34            1.35         0.06
scan phase unit        4.83            1.92            4.85         5.00
sample input           0.51            0.34            0.51         0.28
profile output         0.88            0.08            1.36         0.97
drain                  0.23            0.22            0.23         0.21
ring, crossings,       1.10            1.08            1.40         1.35
resets, ports
=====================  ==============  ==============  ===========  ===========

The accumulator, the store slices, the demodulator, its store and the sample
input now draw clock power only in the cycles that load them, and the scan
phase unit's pipeline and the profile output's slice stop while no engine can
use them. The free clock reaches 454 register leaves instead of 4,178, so the
trunk draws a quarter of its 1.1 power. In the drain the accumulator, the
demodulator and its store are idle, and their gates stay closed.

3 Changes from 1.1
==================

The changes are listed below.

==================================  ==================================================  ==========
Change                              Reason                                              Runs
==================================  ==================================================  ==========
24 clock gates on wide register     registers clocked in every cycle and loaded in      R36, R39
banks (specification, section       few drew most of the accumulation window
11.4)
read register of a store slice      loaded in every cycle; clocked after a read or a    R39
gated by a pending read             drain view, with its hold kept as a multiplexer
scan phase pipeline gated while     ran in every cycle; its height round and valid      R39
no engine can sample it             flags stay on the free clock (design review, P3)
SRAM taps on the free clock only,   a tap behind a gate would stop the macro; a tap     R37, R38
tap drivers raised to buf_8         on a buf_1 broke the macro's clock slew limit
packet buffer region in each        the placer put the packet buffers at the east       R37
engine's band                       edge and their buses overflowed global routing
weak-driver rounds in the timing    a nand3_1 with 1.6 ns of slew held setup at         R37
ECO                                 -0.087 ns through the repair rounds
bench case scan_fraction            the top bench reaches the scan interpolation on     --
                                    a second case (four-state bench)
CI in lanes under make -j 8         41 minutes sequential                               --
==================================  ==================================================  ==========

No port, register address or behaviour changes. Every bench case gives the
same profile in every cycle, and the expected profiles are those of 1.1.

4 Sign-off
==========

The whole sign-off run R40 (``signoff run signoff/rim_top.toml -j 8
--record``) judged the layout of run R37 on commit ``12fc7f3`` and ended
SIGNOFF PASS after 2 h 14 min: 31 checks passed, among them setup and hold in
both modes at every corner (+0.134 ns and +0.121 ns), power and IR drop in
the accumulation window, LVS, the faults, the rtl check and every DRC deck
with no marker. The drain window's run R40d passed power and IR. The release
is tagged ``v1.2`` (commit ``387d562``), and its release run R41 (``signoff
run --release``, 1 h 9 min) ended SIGNOFF PASS: 32 checks passed, and the
record check found all 18 figures within 2% of those R40 wrote. Release 1.2
replaces 1.1 as the released design.

The whole run R39 before it, on the same layout, had ended SIGNOFF FAIL on
two checks. The rtl check found 14 of the accumulator's clamp-flag and
write-data registers moved by synthesis on the gated lane clock; the
project's equivalence job proves the routed netlist equal to the RTL, and
the registers are listed under ``[[retimed]]`` (R39b passed rtl alone). The
fault patch ``bank_read_two_cycles`` no longer applied to the store after
its hold multiplexer changed, and was written again (R39c passed faults
alone). The runs are recorded in run records R37, R39, R40 and R41.

5 Listed misses
===============

signoff/pending is empty. The engine budget of 0.42 mm2 of cells with scan
flops, which is the project's own, is exceeded by engine 2 at 0.4208 mm2
(0.2%); engines 0 and 1 take 0.4193 and 0.4184 mm2 (runs R37).

6 Known weaknesses
==================

The weaknesses below were found by tests, probes or reasoning and are not
covered by a failing check.

* A mutant that holds a clock gate's enable high changes power alone, so no
  top bench run can kill it. Each gate's enable is checked by an assertion in
  its unit bench against the bench's own reference, and the negative targets
  show each assertion failing on a broken copy. Sign-off's mutant run of 1.2
  drew no mutant of the new enables, and left the eight survivors of 1.1.
* The unit benches' load references are written from the same schedule as
  the RTL's enables, so a misreading of the schedule would be shared. The
  record checks, the read register's shadow and the top bench guard against
  it.
* The scan phase pipeline relies on the drain waking an engine only while
  ``drain_active`` is high and at least three cycles after it rose. The drain
  asserts it, and the shortest lead in the covariance bench is 7 cycles.
* CI took 25 minutes with eight threads for the layout on a clean clone of
  commit ``7ac5c52`` and rebuilt the final DEF of run R39.
* The VDD drop rose from 0.023% in 1.1 to 0.148% (accumulation) and 0.162%
  (drain) at one row, where a clock buffer of the trunk (buf_16, 80.8 uW)
  sits on the west stub of a Metal1 rail, about 25 um from the rail's first via
  to the grid. Every other node drops at most 0.24 mV (0.02%). The limit is
  3%, and the layout is left as it is (run record R40, section 4).
* The clock tables of the integration notes were first generated from a
  measurement of the layout taken before its last rebuild; ``make
  hand-off-tables`` now takes the measurement again (run record R40,
  section 6).
* The weaknesses of 1.1 that remain are listed in section 8.6, except that
  the top bench now reaches the scan interpolation on a second case.

7 Hold at the SRAM inputs
=========================

The flow keeps 0.1 ns of hold in hand at the SRAM inputs as in 1.1, and the
ECO of the final layout ended with hold at +0.121 ns in the flow. In run R40
sign-off's fast-corner timing gives the least hold slack at an SRAM input as
+0.155 ns, at ``A_DIN[0]`` of store slice 2, bank 0 (1.1: +0.149 ns), and
+0.488 ns at the slow corner at the same pin. The block's worst hold,
+0.121 ns, is at the ring input port's register.

8 Release 1.1
=============

The notes of release 1.1 follow as they were written for it.

8.1 Contents
------------

Release 1.1 of ``rim_top`` (tag ``v1.1``) is the block with three gate
engines in the outline frozen for 1.0 (2,900 x 1,760 um), on the layout of
run R29 signed off by the whole run R34 and the release run R35. The release
hands over the items below.

==============================  =================================================
Item                            Where
==============================  =================================================
RTL, one module per file        ``rtl/``
specification and interface     Elbert-RIM Specification, Interface
abstract, timing models, SDC    ``views/``, compared with a rebuild by sign-off
GDS, netlist, SPEF              rebuilt by ``make views`` from committed files
memory plan                     Elbert-RIM Memory Plan
integration notes               Elbert-RIM Integration Notes
sign-off record                 ``runs/signoff.csv``, the excerpts of runs R34
                                and R35
==============================  =================================================

8.2 Changes from 1.0
--------------------

Release 1.0 was not signed off: with two engines its profile took 12,524
cycles against 8,300, and three engines with its arithmetic did not fit the
outline (runs R19). Release 1.1 sets the engine's arithmetic from an accuracy
requirement, which 1.0 lacked, so that three engines fit. The changes are
listed below.

==================================  ==================================================  ==========
Change                              Reason                                              Runs
==================================  ==================================================  ==========
accuracy requirement of 0.1 dB      the profile is used in dB and resolved to 0.1 dB;   R28
(specification, section 8.11)       the formats are the narrowest within half of it
engine matrix in 20-bit Q7.13,      28-bit Q9.18 carried range that the scan did not    R28
16-bit scan sums, 12-bit            keep; each narrower format misses half the bound
reciprocal, Q10 scan cosine
LOADING below 4096 acts as 4096     at 2048 one carrier alone clamps the inverse        R28
                                    (design review, A1)
scan cosine interpolated to the     the 10-bit table index moved the steering phase     R28
full 16-bit phase                   by up to 1/1024 turn, 0.34 dB at LOADING 2048
loading product rounded up          keeps the promised condition number for small       R28
                                    records
one scan phase unit for all         four cosine and sine units an engine become one     R29
engines, packet buffer written by
height on clock gates
sweep area steps                    18,000 um2 an engine, bit-exact                     R30
drain fetches each gate ahead       gate period 97 to 93 cycles in the profile          R31
NUM_ENGINES = 3, engine regions     the profile goal                                    R29
placement repair after              a bank read select moved 160 um by legalization     R29
legalization
==================================  ==================================================  ==========

The interface changes in one place: LOADING values below 4096 act as 4096,
and the register still reads back the value written. The power word, the
packet and every port are as in 1.0. The profile's values change with the
arithmetic, within the accuracy requirement.

8.3 Accuracy
------------

Over 1,100,624 random heights at seven LOADING values, the directed worst
cases and every bench case, the power words of 1.1 lie within 0.048 dB of the
double-precision Capon power, against the requirement of 0.1 dB (runs R28).
A single-layer record that the measurement did not draw reaches 0.067 dB
(Elbert-RIM Specification, section 8.11), so the margin left to the
requirement is 0.033 dB.
The 1.0 arithmetic missed it by up to 0.34 dB at LOADING 2048 and 0.11 dB at
the default of 4096, mainly through the steering phase of its 10-bit table
index. The loading floor bounds a gate's Capon nulls to about 12.3 dB below
its largest power.

8.4 Sign-off
------------

The whole sign-off run R34 on the final layout ended SIGNOFF PASS: 31 checks passed, and frozen, levels and record had
nothing to judge.
Setup is +0.110 ns and hold +0.126 ns over both modes and every corner, and
the profile takes 8,094 cycles. The drain-window run R34d checked power and
IR drop in the second window (0.036% and 0.030%, 115.1 mW). The release
run R35 (``signoff run --release``) on the tagged commit ``88f56f6`` ended
SIGNOFF PASS with 32 checks passed, and its record check found all 20
figures within 2% of runs/signoff.csv. A clean-clone CI run rebuilt the
layout from the committed files with the same final DEF. The runs are
recorded in runs R34 and R35.

8.5 Listed misses
-----------------

signoff/pending is empty. The engine budget of 0.42 mm2 of cells with scan
flops, which is the project's own, is exceeded by engine 2 at 0.4227 mm2
(0.6%); engines 0 and 1 take 0.4196 and 0.4200 mm2 (runs R29). The block
places at 65.1% utilization and routes clean.

8.6 Known weaknesses
--------------------

The weaknesses below were found by tests, probes or reasoning and are not
covered by a failing check.

* Sign-off's mutant run leaves eight mutants alive within its bars. Four are
  killed only by the project's unit benches on a mutant copy (3, 13, 25, 90),
  not by a top bench run. 13 needs a LOADING above 8192, which no top bench
  case sets, and 90 is argued, not proved, to be equivalent in the whole
  block, because a configuration lands only while no scan runs. 3 differs at
  the profile port only by a packet ready a cycle early inside the block.
* The proofs of 15, 100, 107 and 110 are property checks by an open checker,
  at register level with zero delays and no metastability. The gating cell
  model is compared with the kit's cell in simulation only. The proof of 100
  assumes that a free engine clock covers the gated one and that the profile
  output reads the packet's gate number only while the packet is ready, and
  does not cover scan mode.
* The accuracy requirement is measured on the model over random and directed
  records. The RTL is held to the model bit for bit, but records with more
  than three layers are drawn only through the bench cases.
* Most bench cases use scan steps that are multiples of 64 phase units, so
  the top bench reaches the scan's interpolation only in ``test=small`` and
  the scan unit bench, which drives every phase fraction.
* The drain's load enable is formed from the engines' ``load_ready`` within
  the cycle and reaches the store's read registers and every engine's slot
  registers without a register stage. It met timing in R34, with no margin
  rule of its own.
* The timing models differ from flat timing by up to about 5% of the path
  inside the block, as in 1.0, and the views check allows for it with a
  stated margin.
* DRC density is not checked by sign-off, and the block carries no metal
  fill. The chip's fill must meet the kit's density rules over the block.

8.7 Hold at the SRAM inputs
---------------------------

The flow repairs hold with 0.1 ns in hand after the tree, after global
routing and in each ECO round, because the SRAMs' data inputs need 1.05 ns of
hold at the slow corner and 0.41 ns at the fast one (specification, section
12.1), and extraction after routing moves their short paths by some tens of
picoseconds. In 1.0 the ECO's last round ended at +0.016 ns at these pins. In
1.1 the ECO ended with hold at +0.128 ns (runs R29), and sign-off reads
+0.149 ns at the SRAM data inputs at the fast corner (``A_DIN[53]`` of slice
0, bank 0, R34). The block's worst hold, +0.126 ns, is at the ring input
port's register. Sign-off extracts as the flow does, so the 0.1 ns that the
flow keeps in hand is what sign-off finds, less the small change that
detailed routing and the last extraction bring.

9 Release 1.0
=============

The notes of release 1.0 follow as they were written for it.

9.1 Contents
------------

Release 1.0 of ``rim_top`` (tag ``v1.0``) is the frozen block: the RTL of
commit ``12c641e`` with two gate engines, the store assertions armed from the
first reset and a drain assertion added, and the layout of runs R16 and R18
in the frozen outline of 2,900 x 1,760 um. The bench holds the profile
port's idle-cycle rule of the interface specification, section 5, since run
R21p. The release hands over the items below.

==============================  =================================================
Item                            Where
==============================  =================================================
RTL, one module per file        ``rtl/``
specification and interface     Elbert-RIM Specification, Interface
abstract, timing models, SDC    ``views/``, compared with a rebuild by sign-off
GDS, netlist, SPEF              rebuilt by ``make views`` from committed files
memory plan                     Elbert-RIM Memory Plan
integration notes               Elbert-RIM Integration Notes
sign-off record                 ``runs/signoff.csv``, the excerpts of runs R20, R22
==============================  =================================================

9.2 Sign-off
------------

The whole sign-off run R20 on the final layout ended SIGNOFF OPEN. Thirty
checks passed, among them setup and hold in both modes at every corner
(+0.179 ns and +0.016 ns), LVS, every DRC deck with no marker, IR drop in
both power windows (0.037% and 0.039% at most) and the block's three faults.
The only open item is the profile goal, so the block is not signed off. The
checks that read the bench and the text of the RTL were run again on the
final commit as run R20b, because the bench and the store assertions changed
after R20 started, and the bench and mutant checks again as R21p after the
profile checker gained the idle-cycle rule (bench 16 of 16, mutants 28 of 30
and 17 of 20 in control logic). The runs are recorded in run records R20
and R21.

9.3 Listed misses
-----------------

Each miss stands in signoff/pending with its figure and cause.

==========================  ==================================================  ==========
Item                        Figure and cause                                    Run
==========================  ==================================================  ==========
profile cycles (goal)       12,524 cycles against 8,300 with two engines.       R14, R19
                            Three engines did not fit the frozen outline in
                            three attempts: an engine takes about 0.61 mm2 of
                            cells where three would need about 0.45 mm2 each,
                            and the attempts that reached global routing
                            overflowed it by 45,776 and 35,001 tracks.
mutant survivors            Sign-off's mutant run leaves five alive. 16 is      R19, R21
                            proved in part and argued for the rest, and 2 and
                            104 are argued equivalent, their equivalence
                            proofs ending with no verdict. 107 is proved by a
                            property check under every legal reset, and 101
                            is killed in RTL simulation by a drain assertion
                            that the mutant netlist does not carry.
==========================  ==================================================  ==========

9.4 Known weaknesses
--------------------

The weaknesses below were found by tests, probes or reasoning and are not
covered by a failing check.

* The clamp branches of the normalising shifter are reached by the bench only
  on idle cycles, whose result is not written. A real clamp needs an
  off-diagonal term more than 512 times the largest loaded diagonal.
* The store assertions are switched off while the sweep-done flag is unknown.
  It is reset and never unknown after reset, but a fault that made it unknown
  later would switch them off in the four-state runs.
* The profile port's idle-cycle rule was written into the interface after
  the behaviour was seen in the RTL, to catch mutant 109. It covers only
  packet ends whose last two beats are not held.
* The proofs of survivors 16 and 107 are property checks by an open checker
  on the unit that holds each mutant, because the equivalence checker found
  no relation between the registers there. The synchronizers are taken at
  register level, without metastability. Part of the case for 16 is an
  argument from the RTL, not a proof.
* Survivor 101 delays engine 1's load by up to four cycles. It changed no
  packet's start cycle in 162 bench and stall runs, which is argued, not
  proved, to hold for every input.
* The timing models differ from flat timing by up to about 5% of the path
  inside the block: setup and output hold read more optimistic through the
  model, input hold more pessimistic. The views check allows for this with a
  stated margin. Clocks and resets are not compared in the wrapper, and the
  model writer leaves out the bounds between the two clocks (their only
  exceptions).
* The shift constraints of the views take their reference registers from the
  functional mode's scenes. This is argued, not proved, to be equivalent.
* The SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library
  whose unit is 1 pF. Sign-off reads it as 64 fF, and the flow's own report
  reads it as 0 pF and lists every loaded A_DOUT pin. The 64 fF reading is
  the physical one (the worst load is 4.5 fF, R20), so the flow's listing is
  not a violation.
* DRC density is not checked by sign-off, and the block carries no metal
  fill. The chip's fill must meet the kit's density rules over the block.
* The release run checks 590 DRC rules and leaves out the kit's extra rules,
  which R20 ran on the same GDS with no marker.
* Sign-off's comparison of the routed netlist with the RTL leaves 1,638 of
  37,462 compare points to random simulation (R22). The project's own
  equivalence job proves the routed netlist equal to the RTL with ``scan_en``
  at 0, but with the reference free to power up in any state.
* Hold at the SRAM data inputs holds by a small margin at the fast corner
  (+0.016 ns, R20).

9.5 Release run
---------------

The release run R22 (``signoff run --release``) was made once on the tagged
commit ``f0ed51b``, on a build that ``make ci`` had made from the committed
files on a new machine. It ended SIGNOFF FAIL: 31 checks passed and goals
failed on bench_profile_cycles (12,524 cycles against 8,300), because a
release run allows nothing open. Release 1.0 is therefore not signed off.
The run's figures equal those of R20, and the record check found all 20
within 2% of the sign-off record. The GDS of that build is 211,870,284 bytes
with SHA-256 ``186799f6cada326e67012e859765b1f08663c1e7fd2be3464785e5bfeb363a79``.
A first release run (R21, on commit ``10d7a24``) was lost with its machine
before its verdict.

9.6 After 1.0
-------------

The commits after the tag change no design file, constraint or layout
script. They settle the five mutants that sign-off's mutant run leaves alive
and add their checks to ``make ci`` (runs R23 and R24), so the mutant row of
section 3 is closed and signoff/pending holds the profile goal alone.

The mutants are settled as listed below.

======  ================================================  ==================================
Mutant  Result                                            Check
======  ================================================  ==================================
2       not equivalent: the packets of two flagged        ``make bench-beats``, run R24
        gates of ``+test=saturate`` leave two cycles
        late with the same beats, because the scan's
        shift phase depends on the held values
16      equivalent, by property checks on engine 1's      ``make unit-proofs-16``, runs
        reset and clock gate and structure checks of      R21 and R24
        the engine and of rim_top on the RTL
101     not equivalent, killed by the drain assertion     ``make bench-kills``, run R21
        ``holdoff_own_engine`` in RTL simulation
104     equivalent, by property checks in rim_top with    ``make unit-proofs-top``, run R24
        the real drain and engine 1 on its gated clock
107     equivalent under every legal reset, by a          ``make unit-proofs-formal``,
        property check on the crossing unit               run R21
======  ================================================  ==================================

The equivalence checker gave no verdict on any of them, so the property
checks stand in for it. Run R23 had argued that 2 leaves every packet in the
same cycle. That argument was wrong, and the accumulator claims of R23 are
now proved with the range of the squares checked over every operand value.
Sign-off still counts the five as survivors within its bars, because its
mutant netlist carries no assertion and the top bench checks what the
profile port sends but not in which cycle, which the interface specification
does not fix.

The following stay unchecked by a tool. The last step of 16, that an engine
which sees no clock edge keeps its reset state, rests on flip-flop semantics.
The gating cell model of the property checks is compared with the kit's cell
in simulation only (``make gate-cell-compare``). The step from equal reads to
equal outputs of 104 rests on how its miter is built, which a script guards.
