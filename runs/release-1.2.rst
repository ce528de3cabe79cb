Release 1.2
===========

Release 1.2 of ``tical`` is a new layout that fixes three faults of release
1.1 together, so that the block is laid out and signed off once.

* Posts came closer than 4,096 cycles when the solve time changed between
  windows. A singular fit skipped four products and two divisions, a quotient
  at its limit skipped 46 cycles, and each normalization shift added one. In
  the failing case (a full fit, then a singular fit, at one frame a slot)
  ``coef_valid`` came 1,238 and 991 cycles after the slot starts, 3,849
  cycles apart. The regression now waits in ``ST_WAIT`` until 562 cycles
  after the moment check, so every window posts 564 cycles after it, 1,244
  cycles after the slot start of its last frame. The longest solve, a full
  fit with four shifts, enters the wait in cycle 561.
* The scan enable was timed in no mode. The shift SDC held ``scan_en`` at 1,
  and a timer starts no path at a port held by case analysis. Shift mode now
  leaves it free and launches it on both clocks with the 4 ns budget, and the
  flow's func reading launches it on ``fab_clk`` too, so that hold to chain
  15 is repaired.
* 18 control flops drove exactly 48 gate inputs, and the fanout report left
  out the scan input that stitching hangs on each flop's output net, so most
  of them reached 49. Every 24-bit register take now has two half copies, and
  the report counts scan inputs.

The sources are release 1.1's (``eco/eco1.patch`` applied to the tree) with
these changes. The outline, floorplan, pin script and flow are unchanged.

Run r12
-------

A clean clone of 13f7b86 ran the flow (``make finish`` at 8 threads) from
14:20 to 15:52. The later commits change no stage input (RTL, flow scripts,
func SDC), so the clone was brought to 38caeab for ``make signoff`` and its
views without a stage running again.

================================ ============================= =============================
stage                            ``rel11b`` (release 1.0/1.1)  ``r12`` (release 1.2)
================================ ============================= =============================
synthesized cells                97,541 (patched RTL)          see below
placement, setup at SS           not recorded                  -6.99 ps, TNS -29.7 ps
clock tree and repair            setup +0.59 ps, hold +15.0    setup +0.62 ps, hold +15.0 ps
global route                     -3.85 ps, no overflow         +0.32 ps, TNS 0, no overflow,
                                                               19.8% usage
detailed route                   28,006 to 0 in 9 iterations,  27,248, 3,181, 2,100, 68, 12,
                                 49.3 min, 32.7 GB             7, 7, 0 in 8 iterations,
                                                               44.8 min, 32.6 GB peak
ECO stage, round 1               nothing to repair (+14.4,     nothing to repair (setup
                                 hold +5.6 ps)                 +9.39 ps, hold +4.53 ps)
================================ ============================= =============================

The synthesized netlist has 97,573 cells, and the placed design 100,192
standard cells with 12,302 registers (60.54% of the core without fill).

First sign-off
--------------

``make signoff`` of 38caeab on this layout gave ``SIGNOFF FAIL tical: 26
passed; failed: crossings, constrained, record``. All three came from shift
mode, which no longer holds ``scan_en`` at 1:

* crossings: with the scan enables free, the reset ports now reach the D
  pins of their synchronizers in shift mode too, and the two reset
  crossings were listed for func alone. They are now listed for every mode.
* constrained: the first shift SDC cut each clock's launch of ``scan_en``
  into the other domain with a false path, and sign-off wants every
  crossing bounded. Those launches are now bounded to 10 ns with
  ``set_max_delay -ignore_clock_latency`` (worst slack +2,087 ps at SS on
  the final database), and hold between the clocks stays cut.
* record: the timed and excepted endpoints, the exception count and the
  wire length (+2.2%) moved past the record of release 1.0, as a new layout
  must.

Everything else passed: setup +9.39 ps at SS, hold +4.53 ps at FF, IR drop
2.31%, power 78.85 mW, clock-pin slew 54.3 ps at TT, func port registers
within 29.7 ps at SS, mutants 27 of 30 and 19 of 20, coverage 98.98% and
98.27%, gate-level simulation 24 of 24, drc and lvs. The own checks passed
on the same database:

================ ================================================================
check            result
================ ================================================================
xcheck           RTL and netlist pass
scan-sim         16 chains (15 of 794 or 795 flops, one of 388) flushed; self-test
                 fails on a swapped and a cut chain
bank-order       11 bench runs (the script's own list, which left out run spacing;
                 it now takes the bench's list)
fanout           no control flop over 48 with scan inputs counted; worst 47
                 (``u_fft/position_cos[7]``, ``position_sin[7]``,
                 ``u_packet/out_estimate``)
fanout-selftest  fails with 49 gate inputs and with 49 scan inputs added; the
                 report of 0dab5e6 passes the copy with 49 scan inputs
slvt             225 of 100,192 cells (0.2%)
stage-report     all 106 stages, 74.6% (``u_fft/u_tw2/ir_negative``) to 97.0%
                 (``u_fft/u_split/pair_data``)
clock-report     74.6 ps at SS (limit 75), 45.5 ps at FF; register arrivals
                 90.2 ps apart at SS
scan-enable      setup +2,087.3 ps (SS), hold +13.2 ps (FF); self-test finds no
                 path with ``scan_en`` held at 1
check-floorplan  56.26% at start, 60.54% final
================ ================================================================

The clock report was also run in shift mode, by hand with the shift SDC on
the final database: 74.6 ps at SS and 45.5 ps at FF, with 0 unclocked
sinks, where release 1.0's shift reading found 9,463 gated sinks unclocked
because the case analysis on ``scan_en`` stopped the clock at the gates.

The worst clock pin at SS (74.6 ps, a LIFO register) is 0.4 ps inside the
own report's limit, where release 1.1 had 9.3 ps to spare. The tree's
rules are unchanged, and we did not trace why this leaf is slower.

Final sign-off
--------------

After the three fixes to the constraints and the sign-off level, and the
bench fix below, the same databases were signed off again. No stage ran
again in any of these.

* ``signoff run signoff/tical.toml --record`` at 0fad134: ``SIGNOFF PASS
  tical: 28 passed`` (record not compared while recording). It renewed the
  level's rows in runs/signoff.csv, among them setup 0.009385 ns, hold
  0.004533 ns, power 78.8545 mW, wire length 493,670 um, 63,187 timed and
  37,639 excepted endpoints and 15 exceptions (14 before: the shift SDC now
  bounds the two cross-domain launches of ``scan_en``).
* ``signoff run signoff/tical.toml --release`` at f1f643c, from a second
  clone whose build/ links to the same cache folder: ``SIGNOFF PASS tical:
  29 passed`` (record 18 of 18).
* ``make signoff`` of f1f643c in the run's clone, beside the release run:
  the flow's stages were up to date (only the GDS merge step ran again), and
  it gave ``SIGNOFF PASS tical: 29 passed`` and every own check passed: floorplan 60.54%, four-state run on RTL and netlist, scan shift of 16 chains and its self-test, bank order over 12 bench runs, fanout worst 47, SLVT 0.2%, stages 74.6% to 97.0%, clock report 74.6 ps (SS) and 45.5 ps (FF), scan enable at both corners. It ended with "make signoff: every check passed".

The bench fix: in sign-off's seed, run ``spacing`` (which now starts with
case ``quarter_reset``) read 1,243 cycles for ``power_r2``. A probe bound
into the design showed that the Verilator build had skipped one falling
clk edge (rising edges at 43,661,930 and 43,662,871 ps with no falling edge
between them in any negedge process), so the bench's negedge cycle counter
ran one behind the design from there. The design's post stayed 220 cycles
after its slot start in every window. Run ``spacing`` now takes its cycle
figures from simulation time, and passes under seeds 1 to 13; release 1.1's
RTL still fails it (posts 3,849 and 4,050 cycles apart).

Not run or not checked
----------------------

* No [frozen] comparison with release 1.1, whose database is not on this
  machine. The ports, pin script, outline and floorplan are unchanged in the
  sources, and views-check read 373 port bits in the LEF and models.
* ``make eco-trial`` was not run on this layout, and round 1 of the ECO
  stage again had nothing to repair.
* The clock report's worst pin at SS is 0.4 ps inside its 75 ps limit.
