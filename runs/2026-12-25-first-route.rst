First routing of the full design
================================

Run ``base`` took the frozen RTL (66c196a) from synthesis through global
routing with the committed flow, at 8 threads. Synthesis gave 95,700 cells
(12,872 um^2), and the floorplan script derived the core of 218.052 x
145.260 um that was then frozen. The chains were stitched by place after
global placement and again by clock leaf after the tree.

=================== ================= ================= ===================
stage               setup WNS (ps)    hold (ps)         area (um^2)
=================== ================= ================= ===================
detailed placement  -19.7 (ideal      not judged        18,345 (58%)
                    clocks)
clock tree, repair  +0.39             +15.0             19,159 (60%)
global route,       -0.21             +7.5              19,246 (61%)
repair
=================== ================= ================= ===================

Lines from the logs::

    [INFO FLW-0937] 12403 scan units ordered over 798 clock leaves
    [INFO RSZ-0046] Found 2123 endpoints with hold violations.
    worst slack max 0.39
    worst slack min 15.00
    Total          4296194        841878           19.60%             0 /  0 /  0
    [INFO RSZ-0046] Found 726 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1096 hold buffers.

Global routing had no overflow, with 19.6% of the derated resources used (M2
40%, M3 33%). The tree and repair left 2,721 hold buffers in the clock-tree
database, against 11,034 in the trial tree of run ``cts3``.

Detailed routing
----------------

Detailed routing did not converge in the time of this pass. At 8 threads the
router's iterations went as follows:

========= ============ ==================
iteration minutes      violations after
========= ============ ==================
0         31.8         32,640
1         41.0         5,658
2         29.2         4,668
========= ============ ==================

Most of the violations were end-of-line keep-out, spacing and shorts on M2 to
M4, spread over the core. Peak memory was 35 GB. At this rate the 64
iterations would not end within the session, so the run was stopped in
iteration 3, and no routed database came out of it. An earlier routing of the
RTL of 1a6e4e2 (run ``r2``, trial tree of ``cts3``) was stopped in iteration 1
for the same reason, after global routing at -0.86 ps with no overflow.

Run ``drt3`` then repeated detailed routing on the global-route database of
``base`` at 14 threads with ``DETAILED_ROUTE_END_ITERATION=3``, so that the
layout could be finished and the full sign-off run made on it however dirty.
The router ran iterations 0 to 3 and gave the same counts as ``base`` for the
first three, so the thread count did not change the result:

========= ============ ==================
iteration minutes      violations after
========= ============ ==================
0         17.4         32,640
1         25.3         5,658
2         21.5         4,668
3         about 30     978
========= ============ ==================

Peak memory was 45 GB of the machine's 47. The flow then filled the rows,
extracted the parasitics and wrote the final database, netlist, SPEF and GDS.
Its own final report, at SS with its extraction::

    finish report_wns
    wns max 0.00
    finish report_worst_slack
    worst slack max 11.52

The flow's drop analysis at SS, with its own activity (370 mW in all) and fed
over every top strap, gave a worst drop of 70.3 mV on VDD (11.2%) and 65.3 mV
on VSS (10.4%), with averages of 1.1%. That is far over the 3% of the
specification, and it is not the sign-off figure, which uses the workload's
power at TT and the bumps of the configuration as sources.

Sign-off on the dirty layout
----------------------------

``signoff run signoff/tical.toml -D flow=drt3 -j 6 --record`` (at e1f6010,
26 minutes) read the final database, GDS and SPEF of ``drt3`` and wrote
runs/signoff.csv. Its lines::

    PASS  placement    4 of 4 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  crossings    8 of 8 items passed, 236 s
    FAIL  lvs          6 of 7 items passed, 274 s
    FAIL  electrical   6 of 13 items passed, 452 s
    PASS  slack        36 of 36 items passed, 459 s
    PASS  power        4 of 4 items passed, 815 s
    FAIL  clocks       11 of 16 items passed, 839 s
    FAIL  ir           0 of 2 items passed, 1004 s
    FAIL  routing      4 of 32 items passed, 1226 s
    PASS  gatesim      22 of 22 items passed, 1234 s
    PASS  macros       19 of 19 items passed, 1293 s
    FAIL  drc          3 of 11 items passed, 1418 s
    FAIL  rtl          5 of 6 items passed, 1429 s
    PASS  mutants      2 of 2 items passed, 1520 s
    SIGNOFF FAIL tical (not signed off): 21 passed; failed: rtl, routing, ir, drc, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing is met at every corner in both modes on the extracted layout, and the
final netlist is proved equal to the synthesized one. The failures, each a row
of signoff/pending:

* ``routing`` and ``lvs``: 718 checker violations and 48 shorts. 643 of the
  violations lie in one 30 x 17 um window (x 90 to 120 um, y 78 to 95 um)
  over the pair LIFO, whose 64 entries each have a clock gate, a gated clock
  net and a wide select. That hot spot is why the router does not converge, and
  the next pass must spread it (a placement density or padding for the LIFO,
  or a region) before routing again.
* ``electrical``: the SE pins of the LIFO's clock gates see up to 361 ps of
  slew at SS on ``scan_en``, which the flow leaves free and so never buffers,
  and 13 ``scan_out`` ports have no port buffer, because the stitch pruned it
  with the RTL's tie.
* ``clocks``: 52 register clock pins over 60 ps at TT (worst 84.6 ps) and two
  port registers 57 ps from the mean arrival against 47 ps.
* ``ir``: 4.31% on VDD and 4.09% on VSS, worst in the capture channel midway
  between bumps.
* ``drc``: 66 markers in eight rules, all over the same LIFO window.
* ``rtl``: 276 of 13,111 registers' next states differ from the RTL
  (``u_regress.moment[1]`` first), with 75 RTL and 178 netlist registers left
  without a partner. This was not analysed in this pass. ``equiv`` proves the
  final netlist equal to the synthesized one, and ``gatesim`` passes every
  bench run on both netlists, in the same run.

Power on the workload was 77.3 mW, and the worst setup and hold slacks were
+11.5 ps and +8.1 ps.

The own checks on the same database: the control fanout report passes (no
control flop of 12,790 over 48 sinks), and the scan shift simulation flushes
all 16 chains (828 or 827 flops on ``clk``, 384 on ``fab_clk``).

Not run
-------

* The ECO stage (SRAM clock leaf buffers) was run only up to incremental
  global routing, on the global-route database of ``r2``. Its detailed route
  and the finish after it have not run.
* No detailed route has converged, so no clean layout exists yet.
* The stage and clock reports were not run on the routed database.
