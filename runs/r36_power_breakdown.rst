..
   ============================================================================
   r36_power_breakdown.rst
   Power of release 1.1 by unit, clock branch and window
   ============================================================================

===============================
R36 Power breakdown of 1.1
===============================

1 Run
=====

The layout of release 1.1 was rebuilt from commit ``6597315`` (the 1.1 RTL,
and a clock tree script that takes SRAM taps only from free-clock leaves) with
``make gds THREADS=8``. Its final DEF has the MD5 of run R34
(``88cd1817...``), so this is the signed-off layout. Sign-off's power check
was run on it in both windows, and the per-instance power and the activity of
each run were grouped by ``scripts/power_breakdown.py``::

    signoff run signoff/rim_top.toml -j 4 --out build/signoff/base_acc --only power
    signoff run signoff/rim_top.drain.toml -j 4 --out build/signoff/base_drain --only power
    python3 scripts/power_breakdown.py build/flow/final.def \
        accumulation=build/signoff/base_acc/power/instances.tsv \
        drain=build/signoff/base_drain/power/instances.tsv \
        --activity accumulation=build/signoff/base_acc/activity/activity.tcl \
                   drain=build/signoff/base_drain/activity/activity.tcl \
        --branches runs/r36_clock_branches.tsv > runs/r36_power_breakdown.tsv

``make power-breakdown`` runs the same steps. Both power runs passed (1,005 s
each, side by side) with 42.095 mW and 115.106 mW, the figures of R34 and
R34d, and the grouped instances add up to the same totals. Cells named by
synthesis after a register belong to the unit in the first part of their name.
Cells with made-up names go to the unit of the nearest named register that
they feed. Clock cells are traced from the clock ports through buffers and
clock gates.

2 Power by unit
===============

The table below gives register, logic and macro power by unit in each window,
in mW. Registers are the flip-flops, logic every other cell outside the clock
network.

====================  =====  =========  =======  ======  =========  =======  ======
Unit                  Flops  Accumulation                  Drain
--------------------  -----  ----------------------------  ----------------------------
..                    ..     Registers  Logic    Macros  Registers  Logic    Macros
====================  =====  =========  =======  ======  =========  =======  ======
engines 0 to 2        7,779  0.66       1.90     --      34.22      33.23    --
drain                 41     0.22       0.01     --      0.21       0.02     --
scan phase unit       332    3.02       1.81     --      3.02       1.83     --
accumulator           1,796  9.75       1.88     --      9.48       0.19     --
store slices          702    3.42       0.39     0.66    3.72       0.56     0.34
demodulator           643    3.13       0.59     --      3.47       0.00     --
demodulator store     250    1.26       0.25     1.88    1.35       0.00     0.00
sample input          94     0.45       0.06     --      0.51       0.00     --
profile output        164    0.88       0.00     --      0.99       0.37     --
ring, crossings,      475    1.10       0.00     --      1.10       0.01     --
resets
====================  =====  =========  =======  ======  =========  =======  ======

The clock network is split below, in mW. The trunk is every buffer of ``clk``
that no clock gate feeds. It drives the 4,178 register leaves that are clocked
in every cycle (the count of the tree script's log), the three engine gates and
the SRAM taps.

===========================================  =====  ============  =======
Part                                         Cells  Accumulation  Drain
===========================================  =====  ============  =======
``clk`` trunk                                624    8.09          8.09
SRAM taps (buffers that drive SRAM clocks)   11     0.57          0.57
engine 0 branch, below its gate              253    0.00          3.64
engine 1 branch                              257    0.00          3.71
engine 2 branch                              256    0.00          3.62
packet buffer words and scan sums (147)      --     0.00          0.46
``ring_clk`` tree                            53     0.11          0.11
===========================================  =====  ============  =======

``runs/r36_clock_branches.tsv`` lists every clock gate's branch.

3 Toggle rates
==============

Transitions per cycle of cell outputs, averaged over a unit's cells, are
listed below. They come from the activity of the two sign-off runs.

====================  ================  ============  =======
Unit                  Outputs           Accumulation  Drain
====================  ================  ============  =======
engine 0              registers         0.0000        0.1032
engine 0              logic             0.0025        0.1974
scan phase unit       registers         0.3140        0.3140
scan phase unit       logic             0.1711        0.1713
accumulator           registers         0.0554        0.0107
accumulator           logic             0.0498        0.0044
store slices          registers         0.0229        0.0322
demodulator           registers         0.0387        0.0000
demodulator store     registers         0.0250        0.0000
====================  ================  ============  =======

The SRAM pins were counted per macro, per 1,000 cycles:

==================  ======  ========  =========  ==========  ========  =========  ==========
Store               Macros  Accumulation                      Drain
------------------  ------  --------------------------------  --------------------------------
..                  ..      Accesses  Addr bits  Data bits   Accesses  Addr bits  Data bits
==================  ======  ========  =========  ==========  ========  =========  ==========
covariance          10      49.9      49.7       1,591.9     63.9      63.4       29.7
demodulator         4       250.0     248.8      1,507.7     0.2       0.1        0.0
==================  ======  ========  =========  ==========  ========  =========  ==========

4 Findings
==========

The gated engines are quiet during accumulation. Their registers do not
toggle, and their logic toggles 0.0025 times a cycle or less, from the drain
data and the scan phases at their inputs. They draw 0.66 mW in registers and
1.90 mW in logic, most of the logic power in engine 0, whose input logic lies
next to the drain.

Almost all the rest of the accumulation window is the clock of about 3,800
registers that are loaded in few of the cycles in which they are clocked. The
accumulator's 1,796 flops are loaded in the 12 phases after each record,
every 40 cycles in the workload. Its output and pipeline registers toggle
0.055 times a cycle, yet they draw 5.4 uW a flop, against 0.09 uW for a flop
behind a closed gate. The store slices, the demodulator, its store and the
sample input are alike, with one load in 8 cycles at most. The trunk spends
8.09 mW to bring the clock to these registers.

The scan phase unit runs its round of 48 heights in every cycle, so its
registers toggle 0.31 times a cycle and its logic 0.17, in both windows, while
during accumulation no engine takes its output.

The SRAM pins are already quiet: the address pins change once per access, and
the data pins only at writes. Nothing is to be gained there.

The logic of the accumulator toggles 0.05 times a cycle, the rate at which its
operand registers change while a record is updated. With its operands held at
zero between records, its multipliers and adders draw power only when they
work, so operand isolation adds nothing.

The specification's power section (section 11.3) turns these figures into
the targets of release 1.2.
