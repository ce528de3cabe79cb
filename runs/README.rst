Runs
====

Every run of the flow that decided something is listed here, newest last.
Timing is setup at SS in ``func`` with placement parasitics and ideal clocks,
from the flow's detailed placement report, before any timing repair. Area is
the placed design area (cells, taps and macros) and its share of the core.

========== ====================== ========= ========= ============ ====== ======== ====== ======================
run        RTL                    stage     WNS (ps)  TNS (ps)     hold   overflow DRC    area
========== ====================== ========= ========= ============ ====== ======== ====== ======================
lvt        876c21f                placement -762.1    -566,169     n/a    n/a      n/a    19,374 um^2, 59%
ci         ac8b37d with FFT edits placement -349.6    -34,876      n/a    n/a      n/a    18,424 um^2, 58%
fftt       d905c53                placement -360.0    -24,654      n/a    n/a      n/a    19,311 um^2, 59%
route1     3288b79                global    -308.5    -238,141     n/a    0        n/a    20,361 um^2, 64%
                                  route
final      1a6e4e2                placement -16.4     -66.7        n/a    n/a      n/a    18,337 um^2, 58%
cts3       1a6e4e2                clock     +0.6      0            +12.9  n/a      n/a    19,705 um^2, 62%
                                  tree
cts4       1a6e4e2                clock     +0.22     0            +15.0  n/a      n/a    19,162 um^2, 61%
                                  tree
r2         1a6e4e2                global    -0.86     -0.97        n/a    0        n/a    19,831 um^2, 63%
                                  route
base       66c196a                placement -19.7     -852.2       n/a    n/a      n/a    18,345 um^2, 58%
base       66c196a                clock     +0.39     0            +15.0  n/a      n/a    19,159 um^2, 60%
                                  tree
base       66c196a                global    -0.21     -0.21        +7.5   0        n/a    19,246 um^2, 61%
                                  route
base       66c196a                detailed  n/a       n/a          n/a    n/a      4,668  stopped after 3 of 64
                                  route                                                   iterations
drt3       66c196a                detailed  +11.5     0            +8.1   n/a      978    19,246 um^2 before
                                  route,                                                  fill; signoff: 718
                                  signoff                                                 checker violations
ctstest    66c196a                clock     +0.47     n/a          +15.0  n/a      n/a    on base placement: LIFO
                                  tree                                                    gates without subtrees,
                                                                                          150.6 ps clock slew
v2         66c196a                placement -11.97    -113.4       n/a    n/a      n/a    18,359 um^2, 58%
v2         66c196a                clock     +0.12     n/a          +15.0  n/a      n/a    18,765 um^2, 59%
                                  tree
v2         66c196a                global    -21.6     -80.3        -22.8  0        n/a    19,159 um^2, 60%
                                  route
v2         66c196a                detailed  n/a       n/a          n/a    n/a      314    stopped after 7 of 64
                                  route                                                   iterations
v3         66c196a, array map     placement -799.9    -35,028      n/a    n/a      n/a    stopped after the tree
v3b        66c196a, widened       global    +4.8      0            n/a    n/a      n/a
           arrays mapped          placement
v3b        same                   placement 0         0            n/a    n/a      n/a    18,425 um^2, 58%
v3b        same                   global    +0.57     0            +14.9  0        n/a    19,155 um^2, 60%
                                  route
v3b        same                   detailed  n/a       n/a          n/a    n/a      1      51 min, 32.7 GB at 8
                                  route                                                   threads
v3b        same                   ECO,      +19.0     0            -1.05  n/a      1      third ECO pass; one
                                  signoff                                                 hold endpoint at FF
v4         same                   clock     n/a       n/a          +14.9  n/a      n/a    trunk registers on
                                  tree,                                                   own leaves; global
                                  global                                                  route -0.35 ps
                                  route
v8         same                   clock     +0.81     n/a          +15.0  n/a      n/a    trunk level added;
                                  tree                                                    4 clock pins > 75 ps
v8         same                   global    -2.6      n/a          +15.0  0        n/a    detailed route stopped
                                  route                                                   in its first iteration
v11        66c196a, window_sum    global    -0.10     n/a          +7.6   0        n/a    the whole flow of
           mapped too             route                                                   65ada72
v11        same                   detailed  n/a       n/a          n/a    n/a      1      61.8 min, 32.8 GB; the
                                  route                                                   SRAM stack marker;
                                                                                          clock report PASS,
                                                                                          67.7 ps at SS; ECO
                                                                                          round stopped on
                                                                                          DRT-1231
v12        cf143f3, regression    placement 0         0            n/a    n/a      n/a    18,419 um^2, 58%;
           of a931647                                                                     fanout PASS, worst
                                                                                          48; trial of the
                                                                                          fanout copies and
                                                                                          the stacked-macro
                                                                                          gap
v12r       same as v12            clock     +0.50     n/a          +15.0  n/a      n/a    19,170 um^2, 61%;
                                  tree                                                    v12's tree rebuilt
                                                                                          with the shared load
                                                                                          grouping, database
                                                                                          identical
v12r       same as v12            global    -0.14     -0.14        +14.7  0        n/a    19,194 um^2, 61%;
                                  route                                                   database identical
                                                                                          to v12's
v13        8d9b4f9                placement -37.9     -572.8       n/a    n/a      n/a    18,348 um^2, 58%;
                                                                                          fanout FAIL, 1 flop
                                                                                          (u_regress/a_valid,
                                                                                          62)
v13        same                   clock     +0.17     n/a          +15.0  n/a      n/a    19,117 um^2, 60%;
                                  tree                                                    stage report PASS,
                                                                                          106 of 106
closing    ab2863f (44a8b02       placement -60.0     -2,914.5     n/a    n/a      n/a    18,373 um^2, 58%
           netlist-equal)
closing    same                   clock     +0.59     n/a          +15.0  n/a      n/a    19,140 um^2, 60%
                                  tree
closing    same                   global    -3.85     -5.02        n/a    0        n/a    19.7% usage
                                  route
closing    same                   detailed  n/a       n/a          n/a    n/a      0      52.7 min, 32.7 GB,
                                  route                                                   9 iterations
closing    same                   ECO,      +14.4     0            +7.3   n/a      0      ECO round 1 nothing
                                  signoff                                                 to repair; stage,
                                                                                          fanout, clock reports
                                                                                          PASS
release    b27cb1f (RTL of the    every     as        as           +7.3   0        0      one make signoff from
           closing run)           stage     closing   closing                             a clean clone, SIGNOFF
                                            run       run                                 PASS on its first
                                                                                          sign-off; databases
                                                                                          byte-identical to the
                                                                                          closing run's
shared     b5310d4, regression    placement -767.7    -69,159.4    n/a    n/a      n/a    18,190 um^2 after
           on the FFT's modules                                                           synthesis (+515)
shared     same                   clock     -225.6    n/a          +15.0  n/a      n/a    253 endpoints left by
                                  tree                                                    the repair; stopped in
                                                                                          global route
merge      6430b34 (branch        placement -72.9     -1,353.5     n/a    n/a      n/a    17,673 um^2 after
           shared-multipliers)                                                            synthesis; 4 threads
merge      same                   clock     +0.33     n/a          +15.0  n/a      n/a    5,335 hold buffers
                                  tree
merge      same                   global    -0.62     -0.97        n/a    0        n/a    19.46% usage
                                  route
ecox       the closing run's      ECO trial +14.38    0            +9.82  n/a      0      round 1 with one net
           routed input                                                                   named: 1 hold buffer,
                                                                                          18 nets, 5 passes,
                                                                                          24.5 min, 35.7 GB;
                                                                                          round 2 nothing to
                                                                                          repair
eco1dev    patched RTL of a835b9e ECO 1     +14.39    0            +7.66  n/a      0      first plan, 6 cells,
           (unproved plan)        layout,                                                 102 nets; equiv FAIL
                                  signoff                                                 on reg_kmax[3]
rel11      3056386                every     as        as           +7.3   0        0      byte-identical to the
                                  release   release   release                             release run; tical
                                  stage     run       run                                 SIGNOFF PASS again
rel11      patched RTL, proved    ECO 1     +14.39    0            +7.66  n/a      0      20 added, 6 removed,
           plan (c541f9f)         layout,                                                 132 nets; tical_eco1
                                  signoff                                                 SIGNOFF PASS
rel11b     5a2c73e, one clean     every     as        as           +7.3,  0        0      byte-identical to
           make signoff           stage,    release   release      +7.66                  rel11 in both
                                  both      run       run                                 releases; both SIGNOFF
                                  releases                                                PASS, every own check
                                                                                          passed; tical_eco1
                                                                                          record renewed
r12        13f7b86 (release 1.2)  placement -6.99     -29.7        n/a    n/a      n/a    clone, make finish
                                                                                          at 8 threads
r12        same                   clock     +0.62     0            +15.0  n/a      n/a    after the tree and
                                  tree                                                    repair
r12        same                   global    +0.32     0            n/a    0        n/a    19.8% usage
                                  route
r12        same                   detailed  n/a       n/a          n/a    n/a      0      44.8 min, 32.6 GB;
                                  route                                                   8 iterations
r12        same                   ECO,      +9.39     0            +4.53  n/a      0      ECO round 1 nothing
                                  signoff                                                 to repair; see
                                                                                          release-1.2.rst
========== ====================== ========= ========= ============ ====== ======== ====== ======================

Hold is not judged before the clock tree. After the tree, WNS and hold are
the flow's own figures at placement or global-route parasitics, after its
repair, with hold at FF; the DRC column is the router's violation count.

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
* 2026-12-25-scan-by-leaf.rst: run ``cts4``, the scan chains stitched again by
  clock leaf after the tree.
* 2026-12-25-first-route.rst: runs ``r2``, ``base`` and ``drt3``, the frozen
  RTL through global and detailed routing.
* 2026-12-25-lifo-and-grid.rst: runs ``ctstest``, ``v2``, ``v3`` and ``v3b``,
  the LIFO clock subtrees, the grid and the register names.
* 2026-12-26-first-clean-route.rst: run ``v3b`` through detailed routing,
  the ECO stage and sign-off, and the clock-tree trials ``v4`` to ``v9``.
* 2026-12-26-stage-window.rst: trial ``v13``, the rebalanced FFT and
  cross-product ranks in the stage window at the clock tree.
* 2026-12-26-closing-run.rst: the closing run, ``make signoff`` on a clean
  checkout, and its sign-off.
* 2026-12-26-trunk-rule-and-eco-rounds.rst: run ``v11`` routed, the clock
  report on it, the cause of the low slews in the tree session, the stacked
  SRAM marker and the first ECO round.
* release-1.0.rst: the release run, its verdicts and views.
* 2026-12-26-shared-multipliers-and-eco-route.rst: runs ``shared`` and
  ``merge``, the regression on the FFT's multiplier modules, the cause of the DRT-1231
  stops, trial ``ecox`` of the incremental ECO route, and the FFT units east
  of their column.
* 2026-12-26-eco1-reset-range.rst: the quarter-rate sweep of KMAX 116 to 125
  and the share rules, and the choice of the reset range of release 1.1.
* 2026-12-26-eco1-layout.rst: run ``eco1dev``, the first ECO layout, its
  failed equivalence on ``reg_kmax[3]`` and the proved plan.
* release-1.1.rst: runs ``rel11`` and ``rel11b``, both releases' sign-off,
  the record of ``tical_eco1``, the ECO against release 1.0, and the views.
* 2026-12-27-power-by-unit.rst: the power and area of release 1.1 by unit
  on run ``rel11b``'s databases, and the power-recovery plan, now for
  release 1.3.
* release-1.2.rst: run ``r12``, the new layout of release 1.2 (fixed post
  time, timed scan enable, fanout with scan inputs) and its sign-off.
* 2026-12-27-clean-tone-floor.rst: the clean-tone skew floor from a sweep
  of 36,000 phases on the reference model, where 24 phases had missed its
  extremes.
* 2026-12-28-quarter-rate-sweep.rst: the quarter-rate sweep at the head
  (``python3 model/quarter_report.py``) over 36,000 phases a bin, where 24
  phases had missed the extremes of the false skew at every KMAX.
