Placement within 5% of the period
=================================

Run ``final`` (build/flow/final) placed a frozen copy of the RTL of 1a6e4e2,
which holds the re-timed regression unit (two-stage per-pair multiplies, a
35-bit sum split into two added halves, two cycles for every solver step on
the shared adder) and the fanout clones in capture, buffer, accumulator and
packets. The flow and floorplan are as in run ``ci``.

The detailed placement report gave::

    wns max -16.40
    tns max -66.67
    Design area 18337 um^2 58% utilization.

The five failing endpoints are in ``u_fft/u_split``, at the bin rounding stage,
worst -16.4 ps. Placed WNS is inside 47 ps, the 5% of the period that timing
at placement may miss by.

============== ========== ===================== =====================
figure         run ``ci`` run ``final``         specification
============== ========== ===================== =====================
WNS (ps)       -349.6     -16.4                 no worse than -47
TNS (ps)       -34,876    -66.7
failing        382        5
cells (synth)  99,752     95,723                limit 106,000
core (um)      218.5 x    218.0 x 145.3         3:2
               145.8
utilization    56.0%      56.0% at start, 58%   56% at start
               at start   placed
SLVT share     1.1%       0.0%                  at most 28%
============== ========== ===================== =====================

The own checks on this database (``make fanout slvt scan-sim`` with
``CHECKS_RESULTS`` on its results):

* SLVT share 0.0% of 91,053 standard cells (no timing repair has run yet).
* Control fanout: one flop over 48, ``u_fft/position_split[7]`` at 73, every
  other control flop at 48 or fewer.
* The scan shift simulation flushed all 16 chains.

Not run on this database: the clock tree, hold, routing and sign-off.
