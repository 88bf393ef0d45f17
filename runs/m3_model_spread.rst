Runs m3_adaptation and m3_tracking: model figures that bound another draw
==========================================================================

Runs m1_adaptation and m2_tracking (``runs/m1_model_spread.rst``) gave the
end-to-end figures of the documents as the range over seeds 1 to 8 and 1 to
11. Those ranges held for those seeds only, so a test that draws its own
mismatch had no figure to be held to; many of the draws below fall outside
them. These two runs repeat both studies over enough draws that another draw
of the same conditions falls inside the stated ranges: seeds 1 to 500 of the
calibration model and seeds 1 to 1,000 of the tracking model. The models ran
unchanged on commit fab79e5, by ``runs/m3_spread.py``, on 14 processes at a
time.

``runs/m3_spread.py`` runs each model once a seed, keeps its whole output,
reads its FIGURE lines (two decimals) and writes one row a draw to
``runs/m3_adaptation.csv`` and ``runs/m3_tracking.csv``. A run that ends with
an error or lacks a figure, a STATUS other than 0x0 or a line of the test tone
stops it with exit status 1; each of these was seen once on a changed copy of
a model's output. Its summary rounds every range outward to one decimal, so a
stated range holds for the printed figures. With ``--reuse`` it reads a seed's
output of the same command from an earlier run instead of running the model
again.

1 Offset tracking, run m3_tracking
----------------------------------

::

   make release-1.1-source
   python3 runs/m3_spread.py --model tracking --seeds 1-1000 --jobs 14 \
       --raw RAW --csv runs/m3_tracking.csv

Each seed took 4.9 to 11.2 s. The columns of the test tone line were added
after the run, and the table was written again from the same outputs with
``--reuse`` by the script as committed. Over the 1,000 draws:

================================================  =====================  ======
Figure                                            Range                  Median
================================================  =====================  ======
growth of the offset spurs, otrack clear          8.5 to 28.8 dB         18.06
last window against the first, otrack set         -7.9 to +9.7 dB        +0.53
margin under the input's spurs, otrack set        at least 11.7 dB       23.16
line at 1.125 GHz in the last window, otrack set  none, or -92.07 dBFS
test tone line, last window, all three cases      -4.5 dBFS
================================================  =====================  ======

With otrack set the last window lay above the first on 578 draws, below it on
421 and equal on one. The margin is the least of the two windows. A line at
1.125 GHz was left on 23 draws (of seeds 1 to 100: 3, 37, 95 and 100), each
at -92.07 dBFS. STATUS was 0x0 at the end of every case of every draw, so no
offset clipped. Over seeds 1 to 100 alone the last window lay between 7.03 dB
below and 7.17 dB above the first; 8 of the 1,000 draws lie more than 7.5 dB
above it.

2 Broadband calibration, run m3_adaptation
------------------------------------------

::

   python3 runs/m3_spread.py --model adaptation --seeds 1-500 --jobs 14 \
       --raw RAW --csv runs/m3_adaptation.csv

It runs ``model/adaptation.py --seed S --tone-amplitude A --tone-cycles C``
for the three tones of run m1_adaptation (180 LSB at 301 cycles, 100 LSB at
301 and at 601 cycles in 32,768 samples, that is 82.7 and 165.1 MHz).

The first attempt stopped at seed 7, since the script then required the
figures after the training to be equal for the three tones of a seed, and
the weight error of seed 7 read -4.48 dB with the tones of 301 cycles and
-4.49 dB with that of 601. The tone is the only input that differs before
the training (read in ``model/adaptation.py``): it is streamed through the
model first and leaves a different pipeline state at the start of the
training. Run
m1_adaptation said that the three tones are judged on the same training; that
holds for the mismatch and the training data, not to the last decimal of the
figures after the training. The script now keeps the figures after the
training for each tone and requires only those before it, and the clean-tone
case, to be equal. The second attempt, the same command with ``--reuse``,
took the outputs of the first 27 seeds from the first and ran the rest; the
table was then written again from all outputs by the script as committed.

Each run took 37 to 104 s. Over the 500 draws the changes after training,
with the median, were:

==========================  =================  =================  =================
Change after training       180 LSB, 82.7 MHz  100 LSB, 82.7 MHz  100 LSB, 165.1 MHz
==========================  =================  =================  =================
offset spurs                -24.7 to -2.4 dB   -23.0 to -4.0 dB   -23.4 to -3.5 dB
  median                    -14.39             -15.05             -14.09
gain and skew image spurs   -8.6 to +4.6 dB    -8.6 to +11.8 dB   -6.2 to +13.0 dB
  median                    -2.92              +1.63              +3.30
draws with lower images     449 of 500         146 of 500         55 of 500
weight error, bins 60..67   -6.5 to -0.2 dB    -6.5 to -0.2 dB    -6.5 to -0.2 dB
error power                 -1.8 to +0.5 dB    -1.8 to +0.5 dB    -1.8 to +0.5 dB
==========================  =================  =================  =================

The offset spurs fell on every draw and tone. The smallest falls are those of
seed 478 (2.44, 4.06 and 3.53 dB), and the next smallest are above 4.8 dB. The
weight error fell on every draw, by 0.25 dB at least (seed 45). On 55 seeds
the weight error, and on 10 the error power, differ between the tones at the
second decimal, as for seed 7 above. The error power against an ideal
converter was 12.15 to 19.28 dB before the training. The clean tone with
freeze clear takes no mismatch, and lost 25.92 dB outside the common component
on every seed. Over seeds 1 to 40 alone the offset spurs fell by 8.43 to 23.51
dB.

3 What the ranges mean
----------------------

Each range is that of the draws run, rounded outward. If the draws are
independent and alike, a further draw lies above the largest or below the
smallest of N draws of one figure with a chance of 2 in N + 1, whatever the
spread of the figure:
0.4% for the 500 calibration draws and 0.2% for the 1,000 tracking draws.
The documents state these ranges and keep the figures of seeds 20261222 and
20261223 as worked examples.

4 Not checked
-------------

No run of the block used these draws. The calibration was judged with three
tones, one training length and one pair of step sizes. The tracking margins
were measured in the first and the last window only. The seeds are
consecutive integers of NumPy's default generator, which the models use as
their only source of randomness.
