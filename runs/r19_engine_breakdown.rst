..
   ============================================================================
   r19_engine_breakdown.rst
   Engine cells, area and registers by sub-unit
   ============================================================================

================================
R19 Engine area breakdown
================================

1 Run
=====

One engine was synthesized at full size with the block's libraries, cell
exclusions and register policy, as rim_top with NUM_ENGINES = 1 on the RTL
of commit ``9f8b68e``. Every module kept its border but was optimised across
it, and the cells were then grouped back into their modules. The run gave
89,605 cells for the block (the flat run of R14 gave 89,159) and 52,293 cells,
626,854 um2 and 3,484 registers for ``g_engine[0].u_engine``. Its timing
estimate was -1.46 ns on a path in the scan's cosine tables, so gate sizes are
slightly larger than in a flat run.

2 Attribution
=============

A sub-unit that is a module is counted whole: the three sweep multipliers,
the four cosine and sine units, the scan reciprocal with its two products and
seed table, and the packet buffer. Inside the sweep and the scan, registers
are counted by their RTL names. Each combinational cell is split evenly among
the register groups, module outputs and sub-module inputs whose fan-in cone
holds it. Normalising shifters are the cells of the slot cones that lie
behind ``shift_left``. The cross-border optimisation moved the adders of the
diagonal sums into the scan, ahead of ``hold``, where they are the cells that
no register feeds. The power word logic is counted with the scan reciprocal.

3 Breakdown
===========

The sub-units of one engine are listed below. The share is of the engine's
area, registers included.

=======================================  ======  =======  =========  =====
Sub-unit                                 Cells   Area     Registers  Share
                                                 (um2)
=======================================  ======  =======  =========  =====
load, build and normalisation measure       307    3,154         11   0.5%
sweep slots and write-back                5,830   81,889        700  13.1%
normalising shifters                      2,836   26,518          0   4.2%
pivot column (u, b)                       1,684   33,738        480   5.4%
sweep multiplier operand multiplexers       914    7,981          0   1.3%
sweep multipliers                        12,536  141,762        542  22.6%
pivot reciprocal                            980   11,722         79   1.9%
diagonal sums                             2,206   21,735          0   3.5%
sweep control                               173    3,683         54   0.6%
scan values, hold and cut                 1,950   29,791        294   4.8%
scan phases, cosines and sines            3,946   41,127        160   6.6%
scan products                            10,291  102,063         95  16.3%
scan reciprocal and power word            4,731   54,351        250   8.7%
scan control                                457    5,480         28   0.9%
packet buffer                             2,687   54,377        783   8.7%
engine control                              766    7,482          8   1.2%
engine                                   52,293  626,854      3,484
=======================================  ======  =======  =========  =====

The scan pipeline registers (product halves, denominator, valid pipe, table
outputs and the reciprocal's stages) are 481 flops of 23,607 um2, counted in
the rows above.

4 Findings
==========

The sweep holds 52% of the engine and the scan side (scan, packet buffer)
46%. Flops are 27% of the engine area, because the kit's only flop usable
here is a 49 um2 flop with reset, and each flop with an enable adds a
multiplexer. The largest scan items are the eight scan products, which the
48 heights at one a cycle need, the four cosine and sine units, which depend
on the height alone and so can serve every engine, the reciprocal's six
stages, and the packet buffer's 768 data flops with their hold multiplexers.
