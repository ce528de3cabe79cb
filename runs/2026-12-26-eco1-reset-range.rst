ECO 1: the reset fit range
==========================

Release 1.0 resets FIT to pairs 2 to 125. A single tone at bin 125.5 or
130.5, within the 8 bins of a quarter of the sample rate that the
integration notes rule out, keeps half its power in the fitted pairs and
posts its own leakage as skew, with no flag. We looked for the smallest
change that makes every single tone within 8 bins either quiet or no worse
than the worst tone 8 to 10 bins away.

Sweep
-----

``eco/quarter_sweep.py`` runs each tone through the frame model once and
judges every candidate on the same window sums: KMAX 116 to 125, and the
share rule at one quarter and one half in place of one eighth, at pairs 2 to
125 and 2 to 117. Tones are at 0.7 of full scale with 100 fs of skew
injected, SCALE 0x0FF, bins 116 to 140 in steps of 0.05 over 16 frames and
0.1 over 128 frames, 24 phases each. The full output is in
runs/reports/eco1_sweep.txt. Worst false skew in fs (none: every tone quiet):

========== ======= ======= ======= ======= ======= =======
candidate  within 8 bins   8 to 10 bins    10 to 12 bins
---------- --------------- --------------- ---------------
frames     16      128     16      128     16      128
========== ======= ======= ======= ======= ======= =======
KMAX 125   151.8   151.2   12.6    12.3    12.6    12.3
KMAX 124   59.3    59.7    12.6    12.3    12.6    12.3
KMAX 123   32.2    32.1    12.6    12.3    12.6    12.3
KMAX 122   23.7    24.0    12.6    12.3    12.6    12.3
KMAX 121   18.2    17.9    12.6    12.3    12.6    12.3
KMAX 120   17.2    17.1    12.6    12.3    12.6    12.3
KMAX 119   29.8    29.8    29.8    29.8    12.6    12.3
KMAX 118   none    none    20.8    21.4    13.0    12.8
KMAX 117   none    none    19.1    18.4    19.1    18.4
KMAX 116   none    none    none    none    23.6    23.5
125, 1/4   151.8   151.2   12.6    12.3    12.6    12.3
125, 1/2   151.8   151.2   12.6    12.3    12.6    12.3
117, 1/4   none    none    none    none    14.0    12.1
117, 1/2   none    none    none    none    12.3    12.1
========== ======= ======= ======= ======= ======= =======

The worst tone near each edge of the fit is the one a whole bin above KMAX.
It puts one sixth of its power into pair KMAX, the bin next to its main
lobe's peak, which clears the one-eighth rule, and pair KMAX then holds
little but that tone's own leakage. KMAX 119 leaves that tone (bin 120.0)
exactly 8 bins from the quarter rate.

Choice
------

KMAX 118 and lower hold every tone within 8 bins. 118 keeps one pair more
than 117, but 117 posts less for the tone above KMAX (19.1 and 18.4 fs
against 20.8 and 21.4 fs). 117 is 1110101 in binary and 125 is 1111101, so only bit
3 changes its reset value, in the fabric register ``reg_kmax`` and in its
core copy ``cfg_kmax``. 118 would change three bits of each.

The share rule at one quarter with KMAX 117 would hold the tone above KMAX as
well (14.0 fs at the worst), but it changes the regression's quiet test,
which every configuration uses, and moves the expected results of release
cases. With pairs 2 to 125 a stricter share rule holds neither half-bin
tone, whose fitted share is one half. A fixed exclusion of pairs 118 and up
was not swept: it changes the regression's pair selection, and it takes the
range from software.

What it costs
-------------

* Pairs 118 to 125 (bins 118 to 125 and 131 to 138) leave the reset fit.
* The tone at bin 118 reads up to 19.1 fs of false skew, against 12.6 fs at
  pairs 2 to 125.
* Model tests at pairs 2 to 117: a tone inside the range gives the same sums
  and results as at pairs 2 to 125, and the 60-tone multitone of case
  ``noise_mismatch`` loses 3.0% of its fitted power and moves its skew
  reading by up to 1.7% against the old range.

Not run: tones at other amplitudes or SCALE settings, two-tone signals near
the quarter rate, and converters with gain or bandwidth mismatch in the
sweep.
