..
   ============================================================================
   r28_accuracy.rst
   Power word accuracy of the 1.0 and 1.1 arithmetic
   ============================================================================

==========================
R28 Power word accuracy
==========================

1 Requirement and method
========================

The specification's accuracy requirement (section 8.11) bounds each power word
of an unflagged gate to 0.1 dB of the Capon power evaluated in double
precision on the same record, at the exact steering phase of its height. The
measurement is ``model/accuracy.py``. It draws records as the accumulator forms
them (1 to 64 snapshots of one or two layers, or of up to three layers in
noise, at amplitudes from 1 to 2^22), takes a random SCAN_START and a scan step
of 0x0400, 0x0555 or a random value, and compares all 48 words of every record
whose loaded matrix meets the requirement's domain. It then runs directed
records at every LOADING (one carrier alone at every trace up to 4096 and 64
traces an octave above, a record with an eigenvalue near half the loading, and
a record at the condition limit at 66 scan starts), and every record of the
bench cases. The run used 8,000 random records for each LOADING value and 12
processes::

    python3 model/accuracy.py --jobs 12 --records 8000
    python3 model/accuracy.py --jobs 12 --records 8000 --model OLD

OLD is a folder holding ``model/rim_model.py`` and ``model/gen_cases.py`` of
release 1.0 (commit ``f0ed51b``). The 1.1 arithmetic is that of the model with
the formats of section 8 (LOADING at least 4096, Q7.13, 16-bit scan sums, Q10
scan cosine interpolated from six bits of the table, 12-bit reciprocal). The run with OLD ends with exit code 1, which
is the check failing on a model that misses the bound.

2 Results
=========

The error distribution over random records is given below, in dB. A height
counts where the reference power lies in the word's range or the word is
finite. "Outside" counts the records left out by the domain (an eigenvalue of
the loaded matrix below half the loading), for the 1.1 run.

=======  ========  =======  ========  ========  ========  ========  ========  ========
LOADING  Heights   Outside  1.0 max   1.0       1.0 99%   1.1 max   1.1       1.1 99%
                                      99.9%                         99.9%
=======  ========  =======  ========  ========  ========  ========  ========  ========
0        156,838   382      83.07     63.75     47.87     0.0397    0.0224    0.0127
1024     153,262   369      0.517     0.217     0.094     0.0416    0.0225    0.0127
2047     151,310   415      0.227     0.116     0.062     0.0481    0.0225    0.0129
2048     153,303   378      0.341     0.117     0.061     0.0442    0.0238    0.0129
4096     151,299   363      0.110     0.062     0.041     0.0455    0.0227    0.0128
16384    165,928   125      0.050     0.026     0.019     0.0117    0.0073    0.0052
65535    168,684   1        0.018     0.011     0.009     0.0070    0.0046    0.0035
=======  ========  =======  ========  ========  ========  ========  ========  ========

The directed records give the worst errors below, in dB. With 1.1 every
LOADING below 4096 gives the figures of 4096.

==========================  ==========  ==========  ===========  ===========
Record                      1.0, L 0    1.0, 2048   1.1, 4096    1.1, 65535
==========================  ==========  ==========  ===========  ===========
one carrier, 4,735 traces   36.1        0.0023      0.0147       0.0038
eigenvalue near delta/2     outside     0.0016      0.0077       0.0013
condition limit             outside     0.0151      0.0237       0.0063
==========================  ==========  ==========  ===========  ===========

The worst error of each bench case is listed below, in dB.

===========  =======  =======  =======
Case         Heights  1.0 max  1.1 max
===========  =======  =======  =======
workload     12,288   0.0046   0.0187
small        288      0.1378   0.0156
one_gate     48       0.0016   0.0049
saturate     96       0.0019   0.0128
filters      480      0.0034   0.0157
short_dwell  731      0.0022   0.0194
clamps       192      0.0021   0.0057
singular     1,152    none     0.0142
stale        384      0.0022   0.0231
scan_table   288      0.0045   0.0244
sum_clamp    96       0.0044   0.0038
===========  =======  =======  =======

The 1.0 arithmetic does not meet the requirement. It misses by up to 0.34 dB
at LOADING 2048 and 0.11 dB at the default of 4096, and at LOADING 0 its
loading of one LSB leaves near-singular records, one carrier alone among them,
with errors of tens of dB. Its largest error source at ordinary loadings is
the scan's steering phase, which the 10-bit index of the sine table rounds by
up to 1/1024 of a turn. Near a sharp Capon peak that moves the power by tenths
of a dB. Most bench cases use scan steps that are multiples of 64 phase units,
which fall on the table's grid, so their 1.0 figures are small. The ``small``
case starts at 0x1234 and shows the error. In the singular case every record
lies outside the domain with 1.0.

The 1.1 arithmetic meets it with a worst error of 0.048 dB, under half the
bound, over 1,100,624 random heights, 0.024 dB over the directed records and
0.024 dB over the bench cases. The worst errors lie at the peak of a strong
layer with the loading at its floor, where D is a small difference of
diagonal sums about a hundred times larger.

3 Formats
=========

Each format was then made one step narrower alone, with ``--set``, on the same
random and directed records. A format is kept if no narrower one keeps the
worst error at or below 0.05 dB, half the bound, which is left as margin for
records that the measurement did not draw. The results are listed below.

======================================  ==================  ===========
Trial                                   Worst error (dB)    Outcome
======================================  ==================  ===========
1.1 formats                             0.048               kept
sweep Q7.12 (WORD 19, FRACTION 12)      0.089               over 0.05
sweep Q6.13 (WORD 19, FRACTION 13)      0.259               over bound
scan sums 15 bits                       0.071               over 0.05
scan cosine Q9                          0.077               over 0.05
interpolation on 5 table bits           0.065               over 0.05
trace cut to 14 bits                    0.048               no effect
LOADING at least 2048                   0.862               over bound
======================================  ==================  ===========

The reciprocal is at its narrowest: 12 bits are the implied leading one and
the 11 mantissa bits of the power word. The interpolation takes the top six
bits of the other table value (``STEP_CUT`` 10); with the whole 16-bit value
the worst error was 0.043 dB, and the shared phase unit was 30,000 um2
larger (runs R29). The trace cut is set by the sweep
multiplier's operand, not by accuracy, and costs nothing at 20 bits.

4 Review and earlier versions
=============================

The first version of the formats had LOADING at least 2048, a 15-bit
reciprocal and a Q12 scan cosine, and a random measurement gave 0.054 dB. The
design review of the new arithmetic (design review, section 3, A1 and A2)
then showed with directed records that one carrier alone clamps the inverse at
LOADING 2048 (0.13 dB, and 0.86 dB at the domain's edge), and that a record at
the condition limit reached 0.077 dB. The directed records were added to the
measurement, the floor was raised to 4096, and the formats were chosen again.
At the floor of 4096 the one-carrier record that had failed gives 0.0147 dB.

A still earlier version rounded the loading product down. One record of 60
LSBs of trace then got a loading of 1 where 1.9 was asked for, its condition
number rose to 61, and its peak was 0.082 dB off. The product is now rounded
up (section 8.4).

5 Not run
=========

The measurement covers the model only. The RTL is held to the model bit for
bit by the engine unit bench and the twelve bench runs, recorded with the RTL
changes (runs R29). Records with more than three layers, and records made by
the demodulator from samples, were drawn only through the bench cases.
