===========================
Elbert-RIM Memory Plan
===========================

1 Memories
==========

``rim_top`` keeps its demodulator sums and its covariance records in fourteen
single-port SRAM macros of one shape, ``RM_IHPSG13_1P_256x64_c2_bm_bist``
from the IHP SG13G2 kit. Each macro holds 256 words of 64 bits and is reached
only through the wrapper ``rim_sram_256x64``. Every write is a full word, so
the bit-mask inputs are tied high, A_DLY is tied high and the BIST inputs are
tied inactive. The bit layout of each array is given in the Elbert-RIM
Specification, section 9.

2 Macro view
============

The macro's size below is read from the kit's LEF and its area from the
kit's Liberty at the slow corner.

.. include:: generated/macro_view.rst

3 Logical arrays
================

Both stores are addressed by the range gate, so each array is 256 words deep.
A demodulator word holds an I and a Q sum of 24 bits for each of the five
carriers, which is 240 bits in four macros. A covariance record holds the 25
real terms of 24 bits and one saturation flag for each of its two rows. Row 0
takes terms 0 to 12 and its flag (313 bits), and row 1 takes terms 13 to 24
and its flag (289 bits). Each row lies in a bank of its own, five macros
wide. The arrays are listed below, with the macro area at 0.0932 mm2 a
macro.

===================  ======  =====  ==========  ==========  ======  =========
Logical array        Shape   Count  Bits used   Bits held   Used    Area (mm2)
===================  ======  =====  ==========  ==========  ======  =========
demodulator store    256x64  4      61,440      65,536      93.8%   0.373
covariance bank 0    256x64  5      80,128      81,920      97.8%   0.466
covariance bank 1    256x64  5      73,984      81,920      90.3%   0.466
total                        14     215,552     229,376     94.0%   1.305
===================  ======  =====  ==========  ==========  ======  =========

The 256x64 shape is used rather than 512x32 because its read access at the
slow corner is 1.2 ns shorter, which the one-cycle bank read needs (Elbert-RIM
Specification, section 9). The macros take 26% of the die area of
5.104 mm2.

4 Placement
===========

The demodulator store lies on the west edge as two pairs of turned macros.
The covariance store forms a column of five facing pairs, in which macro k of
bank 0 lies below macro k of bank 1, so that each pair holds bit slice k of
both rows. The floorplan is given in the Elbert-RIM Specification, section
10.2. The placed macros of the routed layout are listed below, with the
corners of each outline in block coordinates.

.. include:: generated/macro_positions.rst

The table is generated from the final DEF by ``make hand-off-tables`` and
names the run that made the layout. Orientations follow DEF: N is upright,
FS is mirrored about the x axis, and W and E are turned by 90 degrees to
the left and to the right.
