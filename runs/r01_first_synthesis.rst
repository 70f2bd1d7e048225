..
   ============================================================================
   r01_first_synthesis.rst
   First full-size synthesis, three engines
   ============================================================================

=====================================
R1 First full-size synthesis
=====================================

The whole RTL with three engines was synthesized at the slow corner with
registers kept by name. The counts came out far above the plan::

    [FLOW-040] 271077 cells, 20735 of them registers, area 4682986.4;
    the clock of 8.00 ns is met with 0.33 ns to spare

A trial synthesis of the gate engine alone gave 69,959 cells against the
planned 27,000. By submodule, the sweep (inversion) was 35,876 cells and the
scan 32,127, about half of it in the eight 32 x 16 products of the
trigonometric sum.

Fix. The diagonal sums are cut to 18-bit mantissas with one shared shift
before the scan (specification, section 8.9), so the products are 18 x 16.
The model and the expected data followed, and the model still agrees with a
double-precision Capon power within 0.5%. The scan fell to 22,699 cells and
the engine to 57,919. A rewrite of the sweep around a fixed-slot register
file and three multipliers was tried and gave no saving (32,014 cells against
32,079), so it was not taken.

=========  ===========  ==========
Unit       Before       After
=========  ===========  ==========
sweep      35,876       31,100
scan       32,127       22,699
engine     69,959       56,883
=========  ===========  ==========

Not checked: the engine's own timing after placement at three engines.
