===============================
Elbert-RIM Integration Notes
===============================

1 Block
=======

``rim_top`` is one flat hardened block on IHP SG13G2. Its outline is frozen
at 2,900 x 1,760 um (5,104,000 um2). Signals are routed on Metal1 to Metal5,
and the block's supply pins are on TopMetal1. TopMetal2 over the whole block
is left to the chip. The block is not yet signed off.

2 Ports
=======

The port functions are given in the Elbert-RIM interface specification,
section 1. The edges and the timing budgets are given below. Delays count from
the mean clock arrival at the block's port registers, in mode func. The chip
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
scan              ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,  south  mode shift only
                  ``scan_out[7:0]``
================= ============================================== ====== =============================== ======

Every input is registered in the first flop after its pin, and every output
comes from a flop. Pin positions are set by the block's pin script and will be
given by the LEF.

3 Clocks and resets
===================

``clk`` must be 125 MHz (8.0 ns) and ``ring_clk`` 20 MHz (50 ns) in mode func.
The two are asynchronous, and no phase relation between them is assumed. In
mode shift both run at 20 MHz. Neither clock is divided or generated inside
the block.

``rst_n`` and ``ring_rst_n`` are active low. They may be asserted
asynchronously, and each is released inside the block through its own
synchronizer, so the release needs no timing to a clock. Each must be held low
for at least 400 ns (8 ``ring_clk`` cycles), alone or together, in any order
or overlap. The behaviour of each reset is given in the Elbert-RIM
specification, section 4.2.

``scan_en`` and ``scan_mode`` must be tied or driven to 0 in functional
operation. The block has eight scan chains, seven on ``clk`` and one on
``ring_clk``. Their lengths will be recorded after stitching.

4 Register ring
===============

The block's ring node answers to node address 1. The address is a parameter of
the ring node that is fixed when the block is hardened, so a different address
needs a new block. The node adds two ``ring_clk`` cycles of delay to every word
passing through it. After a ring reset the ring master must start at a frame
boundary.

5 Power
=======

The supply nets are VDD and VSS. Both are brought out as vertical TopMetal1
straps across the full height of the block, and these straps are the block's
supply pins. The SRAM supplies (VDD!, VDDARRAY! and VSS!) are joined to VDD and
VSS inside the block.

The chip must run horizontal TopMetal2 straps of both nets over the block at a
pitch of 100 um, with vias to every TopMetal1 strap of the same net that they
cross. The block's analysis places the VDD straps at y = 50 + 100k um and the
VSS straps at y = 100 + 100k um from the block's lower edge. The block's static IR-drop analysis feeds the grid at exactly these
crossings, so the 100 um pitch is the value that analysis assumes, and the
chip's grid must match it or be denser. The block's limit of 3% per rail is
counted from those crossings. The chip's own drop down to TopMetal2 adds to it
and must be budgeted by the chip.

6 Hand-off views
================

The Makefile of the block builds the hand-off views from the final routed
database. They are listed below.

============ ================================================================
View         Content
============ ================================================================
GDS          final layout, merged with the standard cells and SRAM macros
LEF          abstract with pins, TopMetal1 supply pins and obstructions
Liberty      timing views at the slow, typical and fast corners
netlist      final Verilog netlist after routing
SPEF         extracted parasitics, one file per corner
SDC          constraints of modes func and shift
============ ================================================================

None of these views has been built yet.
