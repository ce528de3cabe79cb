Mutant survivors
================

The first mutant run with a passing bench (signoff ``mutants`` on 03dbe3d)
met both bars and left seven survivors. Each was reproduced by hand in a copy
of the RTL with the mutant switched on, and three got new checks in the bench:

======== ==================================================== =====================================
survivor mutant                                               new check
======== ==================================================== =====================================
105      ``u_fft.u_input.slot_copy[0]`` stuck at 1 in the     run ``window``: a FIT write inside a
         logic of ``tag_kmax``                                window leaves its fit range alone
                                                              and makes the next window quiet
22       ``u_regress`` divisor select copy 3 stuck at 0       case ``band_singular`` in run
                                                              ``singular``: a singular threshold
                                                              between 2^51 and 2^52
97       ``u_regress.acc_clear[0]`` inverted                  case ``power_t4`` in run
                                                              ``saturation``: T4 above 2^31
======== ==================================================== =====================================

Each new check was seen to fail on its mutant (``estimate flags: expected 3,
seen 1`` for 22, ``flags expected 1, seen 3`` for 97, ``flags expected 0, seen
4`` for 105) and to pass on the RTL.

The run in the CI rehearsal of 2398d48 met both bars again and left five
survivors. None of them changes a port under any legal input, so no test can
catch them, and the design is left as it is:

* 6, ``u_fft.last_one`` inverted: the inversion also hits its hold path, so the
  flop toggles between loads, and loads come every 256 cycles, an even count.
* 16, ``u_fft.u_pack1.out_next[7]`` hold inverted: the register is loaded on odd
  words and read on the next gated edge, before a toggle can show.
* 13, ``u_xspec.pipe_enable`` stuck at 1, and 95, ``u_xspec.u_acc0.ren`` stuck
  at 1: a clock gate held open and extra accumulator reads, which cost power
  only. The extra read data is masked by the first-frame flag or never used.
* 101, ``phase == 2`` inverted in ``u_capture.frame_valid``: it differs only if
  the enable changes between slot phases 1 and 2, while snapshots arrive 10 to
  30 cycles into a slot.

A weakness remains for mutant 108 of the first draw (bit 32 of the R2 sum not
shifting), which left the draw when the regression was re-timed: it shows only
for a magnitude of R2 at or above 2^32, about 88% of the largest R2 any input can give, and
a seeded search reached 2^30.9. No case reaches it.
