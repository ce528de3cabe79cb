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
