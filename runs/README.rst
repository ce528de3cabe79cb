Runs
====

Every run of the flow that decided something is listed here, newest last.
Timing is setup at SS in ``func`` with placement parasitics and ideal clocks,
from the flow's detailed placement report, before any timing repair. Area is
the placed design area (cells, taps and macros) and its share of the core.

========== ====================== ========= ========= ============ ====== ======== === =====================
run        RTL                    stage     WNS (ps)  TNS (ps)     hold   overflow DRC area
========== ====================== ========= ========= ============ ====== ======== === =====================
lvt        876c21f                placement -762.1    -566,169     n/a    n/a      n/a 19,374 um^2, 59%
ci         ac8b37d with FFT edits placement -349.6    -34,876      n/a    n/a      n/a 18,424 um^2, 58%
fftt       d905c53                placement -360.0    -24,654      n/a    n/a      n/a 19,311 um^2, 59%
route1     3288b79                global    -308.5    -238,141     n/a    0        n/a 20,361 um^2, 64%
                                  route
final      1a6e4e2                placement -16.4     -66.7        n/a    n/a      n/a 18,337 um^2, 58%
cts3       1a6e4e2                clock     +0.6      0            +12.9  n/a      n/a 19,705 um^2, 62%
                                  tree
========== ====================== ========= ========= ============ ====== ======== === =====================

Hold is not judged before the clock tree. Run ``route1`` stopped after global
routing, so no run has a DRC count yet, and its hold was repaired by the flow
but not reported at sign-off corners.

Records:

* 2026-12-25-sizing.rst: the first synthesis by unit and the width decision.
* 2026-12-25-first-placement.rst: run ``lvt``, the scan enable budget and the
  FFT twiddle stages.
* 2026-12-25-fft-and-regression-timing.rst: runs ``ci`` and ``fftt``.
* 2026-12-25-first-clock-tree.rst: run ``route1``, the clock skew and the hold
  buffers.
* 2026-12-25-placement-met.rst: run ``final``, placed WNS within 5% of the
  period.
* 2026-12-25-mutants.rst: the surviving mutants, their new checks, and the
  ones that no port shows.
* 2026-12-25-clock-tree-trial.rst: runs ``cts1`` to ``cts3`` on the placement
  of run ``final``, SRAM clocks on the register tree.
