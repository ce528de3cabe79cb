The clean-tone skew floor over a fine phase sweep
=================================================

The specification (Results and constants) gave the skew floor of a clean tone
at bin 40.3 as the lowest and highest reading of 24 phases in steps of 15
degrees: -17.6 to -5.9 fs at 0.7 of full scale, -36.1 to 0.0 fs at 0.4,
-120.3 to +24.1 fs at 0.2, and -54.1 to +12.0 fs at 0.4 with frames 320
cycles apart. Read as "depending on its phase", these looked like the range
over every phase. They were a sample, and the sample missed the extremes.

What was run
------------

The model's floor report (``python3 model/floor_report.py``) at 82950d9, on
15 processes in 18.6 minutes. It runs one window of 16 frames of the tone,
with no mismatch, at SCALE 0x0FF and FIT 2 to 117, for 36,000 phases in steps
of 0.01 degree at each level and frame timing that the specification names,
and compares frames at the sustained rate with frames back to back at every
phase. Before it, two probes built from the same functions took 360 and 3,600
phases. The report reprints what those coarser steps find, as subsets of its
own sweep, and they equal the probes' figures. The output is
runs/reports/model_floor.txt.

Cause
-----

The reading changes only when a sample rounds to another code, so it steps
within hundredths of a degree. At 0.7 of full scale the lowest reading of the
fine sweep came at 4 of its 36,000 phases and the highest at 2, so a coarse
sweep finds such readings only by landing on them. There each tenfold finer
sweep found readings further out::

    level 0.7, frames 512 samples apart (back to back)
      central 99%  -25.5 to    2.0  (99.48% of phases inside)
      lowest   -33.3 at 4 phases, first at 6.45 degrees
      highest    9.8 at 2 phases, first at 31.14 degrees
      360 of these phases (1 degree steps)  -23.5 to    3.9
      3600 of these phases (0.1 degree steps)  -27.5 to    3.9
      floating-point fit up to 6.18

The floating-point fit of the same quantized samples also moved, from 2.2 fs
over the 24 phases to 6.2 fs over the fine sweep at 0.7 of full scale.

Fix
---

The specification now gives, for each level and frame timing, the range that
holds 99% of the 36,000 phases, the extremes that the sweep found, and the
floating-point figure, and says that the extremes are not bounds. The floor
report produces exactly those figures. It no longer reports the levels that
the specification does not name (0.1, 0.3, 0.5, 0.6, 0.8 and 0.9 of full
scale), and the specification's sentence on other levels went with them.

=========================== ================= ================ ===========================
level, frame starts         stated (24        1 degree steps   0.01 degree steps: 99% of
                            phases)                            phases, extremes
=========================== ================= ================ ===========================
0.7, back to back           -17.6 to -5.9     -23.5 to +3.9    -25.5 to +2.0, -33.3 to +9.8
0.4, back to back           -36.1 to 0.0      -36.1 to +6.0    -36.1 to +6.0, -42.1 to +12.0
0.2, back to back           -120.3 to +24.1   -144.4 to +48.1  -120.3 to +48.1, -144.4 to
                                                               +96.3
0.4, 320 cycles apart       -54.1 to +12.0    -54.1 to +30.1   -66.1 to +42.1, -84.2 to
                                                               +72.1
=========================== ================= ================ ===========================

All figures are in fs. Frames at the sustained rate (4,096 samples apart)
read the same as back-to-back frames at 36,000 of 36,000 phases at 0.7, 0.4
and 0.2 of full scale, so that sentence of the specification stands.

What was not checked
--------------------

* No sweep bounds the extremes. At 0.4 of full scale back to back, steps of
  0.1 and 0.01 degree found the same extremes. At the other three settings
  the finer sweep widened them.
* The figures are the reference model's. The RTL was not simulated at these
  phases. The bench compares it with the model bit for bit on its own cases
  only.
* At 0.2 of full scale the readings step by about 24 fs, so the 99% range
  moves by a whole step between sweeps (-144.4 fs at the lower edge over
  3,600 phases, -120.3 fs over 36,000).
* The quarter-rate sweep of the specification (Regression) takes 24 phases
  a bin in the same way, so its worst false skew is the worst of a sample
  too. It was not swept more finely.
