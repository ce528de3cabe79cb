The quarter-rate sweep over a fine phase grid
=============================================

The specification (Regression) gave the false skew of single tones near a
quarter of the sample rate from a sweep of 24 phases a bin in steps of 15
degrees: at the reset range (pairs 2 to 117) 19.1 fs over 16 frames and
18.4 fs over 128 frames at bin 118.0, "and no tone from bin 116 to 140 posts
more"; at pairs 2 to 125 151.8 and 151.2 fs at bin 125.5. It named the sweep
by ``make eco1-sweep``, a rule of release 1.1's ECO that runs only at that
release's commit. The 24 phases were a sample, and the sample missed the
extremes, as it had for the clean-tone floor (2026-12-27-clean-tone-floor.rst).

What was run
------------

``python3 model/quarter_report.py`` at 37d8e72, on 15 processes in 137.1
minutes. It takes the sweep of the ECO's ``eco/quarter_sweep.py`` (the same
signal, bins, window lengths and KMAX values from 116 to 125) to the head's
reference model, and leaves out the share rules that the ECO compared, which
the design does not have. Each bin takes 36,000 phases in steps of 0.01
degree, and the report reprints what steps of 15, 1 and 0.1 degree find as
subsets of that grid. The output is runs/reports/model_quarter.txt.

Before it, a run with ``--phases 3600`` (13.1 minutes) gave the same
figures at 15, 1 and 0.1 degree, and the full run at c421b18 (120.2
minutes) wrote the same output below its header line. At 15 degrees these runs equal
runs/reports/eco1_sweep.txt at every KMAX, window length and zone. At
c421b18 the self-check compared the model's judgement with a copy of the
quiet test written inside the check, not with the report's own; 37d8e72
compares the report's own posted flags and false skew.

Frame f of a window that starts at phase p is the first frame of the same
tone at phase p + 2 pi f times the bin. With 36,000 phases a turn and bins
in steps of 0.05 that phase is on the grid, so the report runs the frame
model once per bin and grid phase (17.3 million frames) and forms each
window's sums from those frames. Its self-check recomputes three windows a
bin and window length (2,166 windows) from the frames of ``signals.frames``
through the model's ``process_frame``, ``accumulate``, ``moments`` and
``solve``, compares the sums and, at every KMAX, the posted flag and false
skew with the report's own, and fails the run on a difference; it found
none. No window's 27-bit sums could clamp, so none needed the
frame-by-frame sum that the report keeps for that case. At 37d8e72 the
self-check was seen to fail (exit 1, "QUARTER REPORT SELF-CHECK FAIL") on
bin 118.0 at 100 phases with a one-in-four share rule put into the report's
judgement, with the frame of the next grid phase in place of each frame,
and with 2^20 added to the J1 running sum from pair 120 up; unchanged, it
passed there.

Cause
-----

The reading moves with the phase in steps, as samples round to other codes.
At a whole bin every frame of a window starts at the same phase, so the
window repeats one frame's rounding and a longer window averages none of it
away. The reset range's worst at 0.1 and 0.01 degree steps comes from such
a tone, at bin 118.0, and reads 32.6 fs over 16 and over 128 frames.

Results
-------

Worst false skew in fs of the figures that the specification stated, at
each phase step of the sweep (``none``: no window posted):

=================================== ======= ======= ======= =======
figure                              15      1       0.1     0.01
=================================== ======= ======= ======= =======
2 to 125, bins 120 to 136, 16       151.8   157.8   157.8   161.2
2 to 125, bins 120 to 136, 128      151.2   158.2   158.3   160.8
2 to 125, bins 118-120/136-138, 16  12.6    17.3    20.8    24.2
2 to 125, bins 118-120/136-138, 128 12.3    17.1    20.4    23.8
2 to 117, bins 120 to 136           none    none    none    none
2 to 117, bins 118-120/136-138, 16  19.1    21.4    32.6    32.6
2 to 117, bins 118-120/136-138, 128 18.4    22.5    32.6    32.6
2 to 117, bins 116 to 140, either   19.1    22.5    32.6    32.6
=================================== ======= ======= ======= =======

From 0.1 to 0.01 degree, 39 of the report's 52 posted figures (10 KMAX
values, two window lengths, three zones) grew by more than their rounding,
by up to 6.2 fs (KMAX 123, bins 120 to 136, 16 frames: 39.0 to 45.2 fs). The
13 that held include the reset range's four. At KMAX 116 to 118 no window of
a tone within 8 bins posted at any phase, and the largest fitted share of any
of them was 0.0005, against the 0.125 that a window needs to post. At the
reset range every window of the tones at bins 116 to 118 and 138 to 140
posted, and a probe at 100 phases found that tones at bins 118.05 and 137.95
post (fitted share 0.143) while tones at 118.10 and 137.90 stay quiet
(largest fitted share 0.121).

Fix
---

The specification (Regression) now gives the worst that the sweep found at
each KMAX from 116 to 125, both window lengths and three zones, names the
command and its steps, says that the figures are not bounds and how far the
last tenfold step moved them. The sentences that compared KMAX values to
explain the choice of the reset range, and the share rules that the design
does not have, left the specification; run record
2026-12-26-eco1-reset-range.rst keeps them. The integration notes and the
README point to the specification for the figures, the design review names
the new command, and the README lists it.

What was not checked
--------------------

* No sweep bounds the figures, and the steps of 0.01 degree did not settle
  most of them. A sweep at 0.001 degree was not run (about 20 hours on 15
  processes at this speed).
* Bins between the grid's steps of 0.05 (16 frames) and 0.1 (128 frames),
  and other amplitudes, SCALE settings, converter mismatches and two-tone
  signals near the quarter rate, were not swept.
* The self-check recomputes 2,166 of the 26.0 million windows through the
  model's own path. The other windows rest on the frame reuse and the numpy
  moments, which agree with the model on those 2,166.
* The report's frame-by-frame sum for windows whose 27-bit sums could clamp
  was never taken, since no window of this sweep could clamp; it is untried.
* The figures are the reference model's. The RTL was not simulated at these
  phases; the bench compares it with the model bit for bit on its own cases
  only.
