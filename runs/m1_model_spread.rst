Runs m1_adaptation and m2_tracking: model figures over mismatch draws
=====================================================================

The adaptation and offset-tracking results of the documents rested on one
draw each, seed 20261222 for the broadband calibration and seed 20261223 for
offset tracking. For the broadband calibration that draw showed the gain and
skew image spurs of the test tone 3.8 dB lower after training. These two runs
repeat both studies over other draws and, for the calibration, other test
tones, to find what holds in general. They ran on a762f27, with the options
of section 1 added to the adaptation study, in three processes at a time.

1 Broadband calibration, run m1_adaptation
------------------------------------------

``model/adaptation.py`` has the options ``--seed``, ``--tone-amplitude`` and
``--tone-cycles``. Without them it prints the same lines as before they were
added, except the run time (checked against a copy of the script without the
options, both at seed 20261222). The tone takes no random numbers, so the
three tones of one seed are judged on the same mismatch and the same training
(run m3_adaptation later found the figures after the training to differ at
the second decimal between the tones of some seeds; ``runs/m3_model_spread.rst``,
section 2).
Each run took 41 to 66 s::

   python3 model/adaptation.py --seed S --tone-amplitude 180 --tone-cycles 301
   python3 model/adaptation.py --seed S --tone-amplitude 100 --tone-cycles 301
   python3 model/adaptation.py --seed S --tone-amplitude 100 --tone-cycles 601
   (S = 1 to 8)

The gain and skew image spurs of the frozen test tone before and after
training, in dBc, and their change in dB are listed in the following table.
The tone of 301 cycles in 32,768 samples is at 82.7 MHz and that of 601
cycles at 165.1 MHz.

====  ========================  ========================  ========================
Seed  180 LSB, 301 cycles       100 LSB, 301 cycles       100 LSB, 601 cycles
====  ========================  ========================  ========================
1     -32.82  -36.68  -3.86     -32.80  -28.98  +3.82     -32.77  -27.18  +5.59
2     -33.15  -38.97  -5.82     -33.15  -32.02  +1.13     -33.15  -30.08  +3.07
3     -34.30  -36.15  -1.85     -34.26  -33.78  +0.48     -34.22  -32.83  +1.39
4     -31.95  -34.54  -2.59     -31.96  -33.46  -1.50     -31.93  -30.85  +1.08
5     -33.17  -35.41  -2.24     -33.17  -30.71  +2.46     -33.09  -29.31  +3.78
6     -35.30  -33.34  +1.96     -35.27  -28.26  +7.01     -35.12  -26.87  +8.25
7     -31.83  -38.60  -6.77     -31.86  -34.07  -2.21     -31.84  -31.82  +0.02
8     -33.77  -38.58  -4.81     -33.82  -33.55  +0.27     -33.79  -32.22  +1.57
====  ========================  ========================  ========================

The weight error of bins 60 to 67 after training (from 0.0 dB before), the
error power against an ideal converter and the change of the offset spurs of
each test tone are listed in the following table.

====  ============  ===============  ==============  ==============  ==============
Seed  Weight error  Error power      Offset spurs    Offset spurs    Offset spurs
                                     180 LSB, 301    100 LSB, 301    100 LSB, 601
====  ============  ===============  ==============  ==============  ==============
1     -4.89 dB      15.86 to 16.06   -13.73 dB       -15.47 dB       -14.73 dB
2     -5.73 dB      14.36 to 14.01   -13.15 dB       -19.15 dB       -17.05 dB
3     -3.42 dB      15.71 to 15.16   -19.40 dB       -14.54 dB       -12.89 dB
4     -4.81 dB      16.07 to 15.65   -19.16 dB       -16.18 dB       -15.06 dB
5     -3.82 dB      17.98 to 17.84   -13.90 dB       -16.13 dB       -16.92 dB
6     -5.11 dB      18.51 to 18.65   -15.25 dB       -14.20 dB       -13.58 dB
7     -4.48 dB      15.16 to 14.29   -18.04 dB       -18.73 dB       -17.05 dB
8     -3.49 dB      14.95 to 14.68   -12.68 dB       -13.26 dB       -12.91 dB
====  ============  ===============  ==============  ==============  ==============

The changes are differences of the printed figures, which have two decimals.
Where a change ends in 5 at the second decimal, the seed was run again through
a wrapper that prints four decimals. It gave -1.8498 dB for the images of seed
3 at 180 LSB, +8.2528 dB for seed 6 at 100 LSB and 601 cycles, and -19.1465,
-17.0455 and -17.0509 dB for the offset spurs of seed 2 at 301 cycles and of
seeds 2 and 7 at 601 cycles.

The offset spurs fell on every draw and tone, by 12.7 to 19.4 dB. The image
spurs fell on 7 of 8 draws at 180 LSB, on 2 of 8 at 100 LSB and 301 cycles
and on none at 100 LSB and 601 cycles, where they rose by up to 8.3 dB. The
documents now say that the broadband calibration corrects the offsets but not
the gain and skew mismatch in general.

2 Offset tracking, run m2_tracking
----------------------------------

The model of release 1.1 was run from the patched copy. Each seed took 8.5 to
10.2 s. Seed 20261223 gave every figure of the table in HDMC Specification,
section 5.5::

   make release-1.1-source
   python3 build/release_1_1/model/tracking.py --seed S    (S = 1 to 11)

The offset spurs of the drift case in the first and the last window, in
dBFS, are listed in the following table with the change over the run with
otrack set, its least margin under the input in the two windows and the line
at 1.125 GHz in the last window of the second case with otrack set. STATUS
was 0 at the end of every case.

====  ===============  ===============  ===============  ========  ======  ===========
Seed  Input            otrack 0         otrack 1         Change 1  Margin  1.125 GHz
====  ===============  ===============  ===============  ========  ======  ===========
1     -54.47  -56.06   -76.53  -56.71   -83.09  -78.54   +4.55     22.48   no line
2     -54.63  -51.79   -71.16  -57.57   -76.25  -78.00   -1.75     21.62   no line
3     -55.76  -53.85   -73.02  -55.35   -78.63  -79.78   -1.15     22.87   -92.07 dBFS
4     -53.93  -49.81   -72.74  -56.77   -78.50  -76.78   +1.72     24.57   no line
5     -54.66  -51.06   -79.09  -53.23   -80.36  -80.04   +0.32     25.70   no line
6     -57.01  -51.34   -71.82  -51.96   -76.45  -74.32   +2.13     19.44   no line
7     -53.42  -51.58   -71.42  -59.77   -77.68  -80.03   -2.35     24.26   no line
8     -55.31  -52.83   -72.05  -56.61   -77.93  -78.12   -0.19     22.62   no line
9     -57.31  -50.35   -74.15  -52.08   -81.40  -78.13   +3.27     24.09   no line
10    -53.71  -51.56   -72.86  -56.16   -76.86  -77.83   -0.97     23.15   no line
11    -53.89  -53.62   -70.54  -55.56   -76.27  -80.32   -4.05     22.38   no line
====  ===============  ===============  ===============  ========  ======  ===========

With otrack set the last window lies between 4.05 dB below and 4.55 dB above
the first, higher for seeds 1, 4, 5, 6 and 9, and at least 19.44 dB under the
input. With otrack clear the spurs grew by 11.65 to 25.86 dB. A wrapper that
calls the functions of ``tracking.py`` and prints four decimals gave -4.0425
dB for seed 11, +4.5541 dB for seed 1 and a growth of 11.6519 dB for seed 7. The sentence of
the specification that the spurs stay below their level at the start held for
seed 20261223 only, and was replaced by these bounds.

3 Not checked
-------------

No run of the block used these draws. The figures are those of the reference
models, and no record in runs/ holds a run of the block with other offset
draws. The tracking margins were measured
in the first and the last window only. The calibration was judged with three
tones, one training length and one pair of step sizes, on eight draws.
