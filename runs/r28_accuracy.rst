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
whose loaded matrix meets the requirement's domain. It then does the same for
every record of the bench cases. The run used 8,000 records for each LOADING
value and 12 processes::

    python3 model/accuracy.py --jobs 12 --records 8000
    python3 model/accuracy.py --jobs 12 --records 8000 --model OLD

OLD is a folder holding ``model/rim_model.py`` and ``model/gen_cases.py`` of
release 1.0 (commit ``f0ed51b``). The new arithmetic is that of commit
``bfbf054``.

2 Results
=========

The error distribution over random records is given below, in dB. A height
counts where the reference power lies in the word's range or the word is
finite. "Outside" counts the records left out by the domain (an eigenvalue of
the loaded matrix below half the loading).

=======  ========  =======  =========  =========  =======  ========  =======  =========  =========
LOADING  Heights   Outside  1.0 max    1.0        1.0 99%  1.1 max   1.1      1.1 99%    1.1
                                       99.9%                         99.9%               median
=======  ========  =======  =========  =========  =======  ========  =======  =========  =========
0        149,348   526      83.07      63.75      47.87    0.0490    0.0297   0.0205     0.0025
1024     146,350   496      0.517      0.217      0.094    0.0540    0.0299   0.0203     0.0024
2047     144,524   548      0.227      0.116      0.062    0.0533    0.0306   0.0201     0.0025
2048     146,252   508      0.341      0.117      0.061    0.0530    0.0299   0.0200     0.0025
4096     151,297   363      0.110      0.062      0.041    0.0280    0.0166   0.0113     0.0016
16384    165,928   125      0.050      0.026      0.019    0.0103    0.0070   0.0050     0.0009
65535    168,684   1        0.018      0.011      0.009    0.0068    0.0048   0.0035     0.0008
=======  ========  =======  =========  =========  =======  ========  =======  =========  =========

Heights and outside counts are those of the 1.1 run. With 1.0 the domain
left out 2,699 records at LOADING 0, because its loading there is a single
LSB. The worst error of each bench case is listed below, in dB.

===========  =======  =======  =======
Case         Heights  1.0 max  1.1 max
===========  =======  =======  =======
workload     12,288   0.0046   0.0133
small        288      0.1378   0.0167
one_gate     48       0.0016   0.0058
saturate     96       0.0019   0.0118
filters      480      0.0034   0.0093
short_dwell  731      0.0022   0.0123
clamps       192      0.0021   0.0044
singular     1,152    none     0.0333
stale        384      0.0022   0.0314
scan_table   288      0.0045   0.0118
sum_clamp    96       0.0044   0.0044
===========  =======  =======  =======

The 1.0 arithmetic does not meet the requirement. It misses by up to 0.34 dB
at LOADING 2048 and 0.11 dB at the default of 4096, and at LOADING 0 its
loading of one LSB leaves near-singular records with errors of tens of dB. Its
largest error source is the scan's steering phase, which the 10-bit index of
the sine table rounds by up to 1/1024 of a turn. Near a sharp Capon peak that
moves the power by tenths of a dB. Most bench cases use scan steps that are
multiples of 64 phase units, which fall on the table's grid, so their 1.0
figures are small. The ``small`` case starts at 0x1234 and shows the error.
In the singular case every record lies outside the domain with 1.0.

The 1.1 arithmetic meets it with a worst error of 0.054 dB over 1,072,382
heights, and 0.033 dB over the bench cases. The 99.9th percentile stays at 0.031
dB. The worst errors lie at the peak of a strong layer with the loading at
its smallest, where D is a small difference of diagonal sums about a hundred
times larger.

3 Formats
=========

Each format was then made one step narrower alone, with ``--set``, on the same
records. A format is kept if no narrower one keeps the worst error at or below
0.06 dB, which leaves 40% of the bound for records the measurement did not
draw. The results are listed below.

======================================  ==================  ===========
Trial                                   Worst error (dB)    Outcome
======================================  ==================  ===========
1.1 formats                             0.054               kept
sweep Q7.12 (WORD 19, FRACTION 12)      0.107               over bound
sweep Q6.13 (WORD 19, FRACTION 13)      0.317               over bound
scan sums 15 bits                       0.103               over bound
scan cosine Q11                         0.067               over 0.06
reciprocal 14 bits                      0.063               over 0.06
trace cut to 14 bits                    0.054               no effect
LOADING at least 1024                   0.331               over bound
======================================  ==================  ===========

The trace cut is set by the sweep multiplier's operand, not by accuracy, and
costs nothing at 20 bits. A smaller LOADING floor needs integer bits that the
20-bit word does not hold (section 8.4), which is why 2048 is the floor.

A first version rounded the loading product down. One record of 60 LSBs of
trace then got a loading of 1 where 1.9 was asked for, its condition number
rose to 61 against the 33 that LOADING 2048 promises, and its peak was 0.082
dB off. The product is now rounded up (section 8.4), and that record's error
fell below 0.05 dB.

4 Not run
=========

The measurement covers the model only. The RTL is held to the model bit for
bit by the engine unit bench and the twelve bench runs, which are recorded
with the RTL changes. Records with more than three layers, and records made
by the demodulator from samples, were drawn only through the bench cases.
