===============================
Elbert-RIM Integration Notes
===============================

1 Block
=======

``rim_top`` is one flat hardened block on IHP SG13G2. Its outline is frozen
at 2,900 x 1,760 um (5,104,000 um2), with the core 10 um inside the outline.
Signals are routed on Metal1 to Metal5, and the block's supply pins are
TopMetal1 straps. TopMetal2 over the whole block is left to the chip. The
block holds three gate engines and is signed off: the whole sign-off run R43
on its layout ended SIGNOFF PASS. It has the ports, the outline, the pins and
the port budgets of release 1.1, and stops the clocks of idle registers, which
lowers its power.

The generated tables in these notes are written by ``make hand-off-tables``
from the hand-off views of one layout and name the run that made it. The
tables now in place are from run R43 on the final layout (run R42e), with the
drain window's run R43d.

2 Hand-off views
================

``make views`` writes every view from the final routed database into the
``views`` folder of the layout build (``build/flow/views``). The views are
listed below. The abstract, the timing models and the mode constraints are
also committed under ``views/``, and sign-off compares each committed copy
with a rebuild. The netlist, the GDS and the parasitics are rebuilt and not
committed, because the project commits no netlists, layouts or parasitics.

============ =================================== ==========================================
View         File                                Content
============ =================================== ==========================================
GDS          ``rim_top.gds``                     final layout, merged with the kit's cell
                                                 and SRAM layouts
LEF          ``rim_top.lef``                     abstract: outline, signal pins, TopMetal1
                                                 supply pins, obstructions
Liberty      ``rim_top_slow_1p08V_125C.lib``,    timing model of mode func, one for each
             ``rim_top_fast_1p32V_m40C.lib``     corner, with the outline's area
netlist      ``rim_top.v``                       Verilog netlist of the routed layout,
                                                 without fillers
SPEF         ``rim_top.slow.spef``,              extracted parasitics, maximum RC at the
             ``rim_top.fast.spef``               slow corner and minimum RC at the fast one
SDC          ``rim_top.func.sdc``,               constraints of modes func and shift,
             ``rim_top.shift.sdc``               written flat
scan order   ``scan/chain_order.txt``            every flop of each chain in shift order
============ =================================== ==========================================

Each timing model is written in a session with only its corner loaded, from
the functional constraints without their driving cells, so that no driving
cell is counted into the model's arcs. The sizes and SHA-256 checksums of the
views are given below.

.. include:: generated/views.rst

``make check-views`` checks that the pins of the LEF, the DEF and the GDS
agree in name, layer and place, that every RTL port has its Liberty pin and
the arcs its interface needs, and that a wrapper holding the block as its LEF
and Liberty meets the port budgets with the block's own slack (section 6).
It also reads each hand-off SDC alone, with one corner's libraries, as a chip
would, and requires the worst slack of mode func to be within 5 ps of that
under the committed constraints. The driving cells of the hand-off SDC name
no library, so that either corner's library serves.
Its own test damages a copy of each view and times the wrapper with the slow
model in place of the fast one, and each of these must fail.

3 Pins
======

Signal pins lie on the outline, on Metal2 at the north and south edges and
on Metal3 at the east and west edges. Samples and strobes enter on the west
edge, the profile stream leaves at the centre of the east edge, the ring
ports with ``ring_clk`` and ``ring_rst_n`` are on the north edge, and
``clk``, ``rst_n`` and the scan ports are on the south edge. The pins are
listed below by edge, with the centre of each pin shape in block coordinates.
Each pin shape reaches 0.8 um into the block from its edge.

.. include:: generated/pins.rst

Every pin carries its antenna areas in the LEF (gate area for inputs,
diffusion area for outputs). Every input is registered in the first flop
after its pin, and every output comes from a flop, except ``prof_tready``,
which passes the profile output's ready logic first. The port functions are
given in the Elbert-RIM Interface Specification, section 1.

4 Supply pins
=============

The supply nets are VDD and VSS. Both are brought out as vertical TopMetal1
straps across nearly the full height of the block, and these straps are the
block's supply pins. The SRAM supplies (VDD!, VDDARRAY! and VSS!) are joined
to VDD and VSS inside the block. The straps are given below.

.. include:: generated/supply_pins.rst

The chip must run horizontal TopMetal2 straps of both nets over the block at
a pitch of 100 um, with vias to every TopMetal1 strap of the same net that
they cross. The block's static IR-drop analysis takes the VDD straps at
y = 50 + 100k um and the VSS straps at y = 100 + 100k um from the block's
lower edge, which gives 1,292 feed points on each net. The block's limit of
3% per rail is counted from those crossings, so the chip's grid must match
that pitch or be denser. The chip's own drop down to TopMetal2 adds to the
block's and must be budgeted by the chip.

5 Clocks
========

``clk`` must be 125 MHz (8.0 ns) and ``ring_clk`` 20 MHz (50 ns) in mode func.
The two are asynchronous, and no phase relation between them is assumed. In
mode shift both run at 20 MHz. Neither clock is divided or generated inside
the block. Each clock has its own tree inside the block, and the engines'
three clock gates lie below the ``clk`` tree, with the clock gates of each
engine's packet buffer and held sums below them. The 25 clock gates of the
Elbert-RIM Specification, section 11.4, clock the wide register banks of the
accumulator, the store slices, the demodulator, its store, the sample input,
the scan phase pipeline and the profile output. All of them are open in scan
shift. Registers behind a gate are counted with the others below.

The insertion delay from each clock pin is given below for the routed
layout at both corners, measured midway between the early and late arrival.
The SRAM clock pins are tapped ahead of the registers on purpose, to give the
macros' input hold its margin.

.. include:: generated/clocks.rst

The port budgets count from the mean arrival of the clock at the block's
registers. The mean and the arrivals at the reference register that the
hand-off constraints name are given below, with the skew among the
registers behind the ports. The chip balances its own port registers to the
block's clock pin plus the mean.

.. include:: generated/clock_reference.rst

6 Port budgets
==============

The budgets below are those of the Elbert-RIM Specification for mode func.
Delays count from the mean clock arrival at the block's registers. The chip
side is expected to drive each input as strongly as an ``sg13g2_buf_2`` and to
load each output with no more than the listed load.

================= ============================================== ====== =============================== ======
Interface         Ports                                          Edge   Budget                          Load
================= ============================================== ====== =============================== ======
samples           ``smp_valid``, ``smp_i[15:0]``,                west   input 3.2 ns on ``clk``         20 fF
                  ``smp_q[15:0]``, ``smp_gate[7:0]``,
                  ``smp_carrier[2:0]``
dwell strobes     ``dwell_start``, ``dwell_end``                 west   input 3.6 ns on ``clk``         20 fF
profile stream    ``prof_tdata[63:0]``, ``prof_tvalid``,         east   output 4.0 ns and               30 fF
                  ``prof_tlast``, ``prof_tuser[7:0]``,                  ``prof_tready`` input 4.0 ns,
                  ``prof_tready``                                       on ``clk``
register ring     ``ring_in_valid``, ``ring_in_data[15:0]``,     north  input and output 22 ns on       20 fF
                  ``ring_out_valid``, ``ring_out_data[15:0]``           ``ring_clk``
ring clock, reset ``ring_clk``, ``ring_rst_n``                   north
core clock, reset ``clk``, ``rst_n``                             south
scan              ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,  south  mode shift, section 9           20 fF
                  ``scan_out[7:0]``
================= ============================================== ====== =============================== ======

The worst slack that the routed block achieves against these budgets is
given below for each interface, at both corners, in ns. It is the block's own
slack on the extraction of ``make views``, with the budgets' driving cell and
loads. The last column gives the largest difference from the slack of the
wrapper that holds the block as its LEF and Liberty. The scan ports are
timed in mode func at the budgets that the constraints give them.

.. include:: generated/port_slack.rst

The timing models are those of mode func. In them ``scan_en`` and
``scan_mode`` are held at 0 and have no arcs, and each reset has a setup arc
for its release only, because its assertion is asynchronous. Through the
models the wrapper reads port slack up to 5% of the path inside the block
apart from the block's own timing, which puts 5% on-chip variation on every
path. The models read setup and output hold more optimistically and input
hold more pessimistically. The views check allows 5% of the period less the
budget, and 30 ps more. The largest difference on the final layout is 150 ps, on
``scan_out[4]`` at the slow corner, against its allowance of 270 ps. Timing
of mode shift at the chip level uses the netlist, the parasitics and
``rim_top.shift.sdc``.

7 Resets
========

``rst_n`` and ``ring_rst_n`` are active low. They may be asserted
asynchronously, and each is released inside the block through its own
synchronizer, so the release needs no timing to a clock. Each must be held low
for at least 400 ns (8 ``ring_clk`` cycles), alone or together, in any order
or overlap. The behaviour of each reset is given in the Elbert-RIM
Specification, section 4.2. The block bounds each raw reset to every flop at
one ``clk`` period inside the block, which covers the scan bypass of the
synchronizers in mode shift.

8 Modes
=======

The block has two modes, which its two mode pins select.

======= =========== ============= =================== ============================================
Mode    ``scan_en`` ``scan_mode`` Clocks              Behaviour
======= =========== ============= =================== ============================================
func    0           0             8 ns and 50 ns      normal operation
shift   1           1             50 ns and 50 ns     every flop shifts from its chain neighbour,
                                                      the clock gates are held open and the reset
                                                      synchronizers pass their raw reset pins
======= =========== ============= =================== ============================================

Mode shift is entered by driving both mode pins to 1 and running both clocks
at 50 ns. Both mode pins must be tied or driven to 0 in functional
operation, and a reset of both domains returns the block to a known state
after shifting.

9 Scan chains
=============

The block has eight scan chains, seven on ``clk`` and one on ``ring_clk``,
which hold all 12,276 flops. The chains were stitched by flop location after
the first placement, and none of them inverts. The chains are given below
with their first flop (next to ``scan_in``) and their last flop (next to
``scan_out``). The full order is in the scan order file of the views.

.. include:: generated/scan_chains.rst

In mode shift the scan ports are timed at 20 ns against their chain's clock
(40% of the period). In mode func the chain ends keep the functional budgets
that the constraints give them (3.2 ns on ``clk``, 20 ns on ``ring_clk``).

10 Register ring
================

The block's ring node answers to node address 1. The address is a parameter of
the ring node that is fixed when the block is hardened, so a different address
needs a new block. The node adds two ``ring_clk`` cycles of delay to every word
passing through it. After a ring reset the ring master must start at a frame
boundary.

11 Power
========

Power and IR drop are given below for the two windows of the sustained
workload, accumulation and drain, as the sign-off runs of the same layout
report them. The workload and its windows are described in the Elbert-RIM
Specification, section 11.2. The drop is counted from the TopMetal2 crossings
of section 4.

.. include:: generated/power.rst

The drain window runs the engines at full rate and draws the most power, so
the chip's supply must be sized for the drain.
Activity comes from a simulation without cell delays, so glitch power is not
included.

12 Keep-outs and halos
======================

The abstract obstructs every layer that the block uses, Metal1 to TopMetal1,
over the whole outline, as given below. The chip therefore routes nothing on
those layers over the block and reaches each signal pin from outside the
outline on the pin's own layer. TopMetal2 over the block belongs to the
chip, which must run the supply straps of section 4 there.

.. include:: generated/obstructions.rst

The block's rows and macros lie at least 10 um inside its outline, so the
block needs no placement halo of its own. The chip keeps its cells outside
the outline and leaves room at the four edges for its wires to reach the
pins at their pitch, which is as small as 2.94 um on the west edge.
