Release 1.1
===========

Release 1.1 of ``tical`` is release 1.0 with one functional ECO: FIT resets
to pairs 2 to 117 (0x00007502) where it reset to pairs 2 to 125
(specification, Regression). At the reset configuration every single tone
within 8 bins of a quarter of the sample rate now gives quiet windows, where
release 1.0 posted up to 151.8 fs of false skew (runs/2026-12-26-eco1-reset-range.rst).
The release is the final database of level ``tical_eco1``. Run ``rel11``
signed it off first, with commits pulled in during the run. Run ``rel11b``,
one ``make signoff`` of one commit from a clean clone, rebuilt both releases
byte for byte and signed them off again; it is the release's run of record.

Run rel11b
----------

* A clean clone of 5a2c73e6719d90e5e986ba4fde47a2d40cfe7170 (main at the
  time), with build/ a link to an empty cache folder of its own, ran
  ``make signoff`` once at 8 threads, from 00:29 to 05:13 (4 hours 44
  minutes). Nothing was pulled into it.
* Release 1.0: the placed, clock-tree, routed and final databases and the
  final netlist are byte-identical to those of ``rel11`` and so to the
  release run's, so the flow's own figures at the tree and global route are
  too. Detailed routing gave 28,006, 3,275, 2,353, 103, 13, 3, 2, 2 and 0
  violations in 49.3 minutes (32.7 GB), and round 1 of the ECO stage again
  found nothing to repair.
* Release 1.1: the ECO's start, fill and final databases and its final
  netlist are byte-identical to those of ``rel11``. The incremental route
  gave 315, 97, 89 and 0 violations in 29.8 minutes (35.2 GB).
* Sign-off: ``SIGNOFF PASS tical: 29 passed`` and ``SIGNOFF PASS
  tical_eco1: 30 passed``. Every own check passed on both layouts, and the
  run ended with "make signoff: every check passed".
* Figures: of the 95 figures of level ``tical`` and the 100 of
  ``tical_eco1``, every one equals that of ``rel11`` but the bench's wall
  time (``rtl_simulation_s``, 6.6 to 10.4 s), which follows the machine's
  load. The own checks read the same as well: floorplan 60.43% and 99,989
  cells (1.0), 60.44% and 100,003 (1.1), 354 of them SLVT; scan shift on
  16 chains and its self-test; bank order over 11 and 12 bench runs; no
  control flop over 48 sinks; all 106 stages from 73.9% to 97.0%; clock
  report 65.7 ps at SS and 49.1 ps at FF, register arrivals 91.5 and 91.4
  ps apart at SS.
* Record: ``signoff run signoff/tical_eco1.toml --record -j 4`` ran on this
  run's ECO database, from a second clone of 5a2c73e whose build/ links to
  the same cache folder, beside ``make signoff``'s own sign-off of the
  level, so that the latter read the old record. It gave SIGNOFF PASS (29
  passed; record not applicable while recording) with the same figures as
  ``make signoff``'s sign-off but the wall time, and rewrote three rows of
  ``tical_eco1`` in runs/signoff.csv:

  ==================== ====================== ======================
  figure               old row (first layout) new row (``rel11b``)
  ==================== ====================== ======================
  ``cell_area_um2``    14,143.7               14,144.9
  ``hold_slack_ns``    0.007655               0.007656
  ``wire_length_um``   492,106                492,160
  ==================== ====================== ======================

  runs/signoff.csv is no stage input, so the databases stand.
* ``signoff run signoff/tical_eco1.toml --release -j 4`` on the same
  database, against the new rows: ``SIGNOFF PASS tical_eco1: 30 passed``,
  with the record 18 of 18, frozen 7 of 7 and goals 6 of 6. Every figure
  equals that of ``make signoff``'s sign-off of the level but the wall time.
* Views: ``make views``, ``make views-check-selftest`` and ``make
  views-top`` ran in the same checkout on both final databases while
  ``make signoff`` went on with later steps (they read only the finished
  databases). Both gave VIEWS PASS, VIEWS SELFTEST PASS and VIEWS TOP PASS
  (release 1.0: worst setup 268.8 ps, hold 53.6 ps, -15.7 ps less the
  clock-tree spread; release 1.1: 268.6 ps, 53.6 ps, -15.6 ps). The LEF
  of 1.1 is byte-identical to 1.0's, and the LEF, both timing models and
  the netlist view of 1.1 are byte-identical to ``rel11``'s.

Run rel11
---------

* A clean clone of 3056386 with an empty build folder built the release
  stages with ``make finish`` at 8 threads. Its placed, routed and final
  databases and its final netlist are byte-identical to those of the release
  run of 1.0; the GDS differs only in its dates.
* The commits up to b860484 were then pulled in, and ``make signoff`` ran
  once. It signed off release 1.0 again, then built the ECO and signed it
  off. Five more commits were pulled in while it ran: 9f9509a, 1695997,
  40f5fe3 and c541f9f while it signed off release 1.0, before the ECO's
  synthesis started, and 49b3150 during the ECO's layout stage, before its
  sign-off read its settings. None of them touches a release 1.0 stage. They bring the views'
  supply pins, the bank order check's bench, the frozen table's except list,
  the proved plan of ``eco/cones.py`` (runs/2026-12-26-eco1-layout.rst), and
  the level's record with the bound on rerouted nets.
* The level's record in runs/signoff.csv was written by the dev sign-off of
  the first ECO layout (6 cells, failed equivalence). The figures of
  ``rel11`` lie within 0.05% of it, and the record check passed on them.

Verdicts
--------

``make signoff`` of ``rel11``:

.. code-block:: text

   SIGNOFF PASS tical: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tical_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   BANK ORDER PASS: spectrum_bank_order held in every frame of 12 bench runs
   STAGE PASS: all 106 stages within 70% to 100% of 941.0 ps (lowest u_fft/u_tw2/real_rows 73.9%, highest u_fft/u_split/pair_data 97.0%)
   CLOCK PASS: SS PASS: worst clock slew 65.7 ps at clkbuf_sram_6/Y (limit 75 ps), ...; FF PASS: worst clock slew 49.1 ps at u_regress/u_gate/u_icg/CLK (limit 75 ps), ...
   make signoff-eco1: every check passed
   make signoff: every check passed

``signoff run signoff/tical_eco1.toml --release -j 4`` on the same database:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 133 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tical_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 is signed off at the requirements' targets.

The own checks ran on both layouts: the four-state run on RTL and netlist
(the patched ones for the ECO), scan shift through all 16 chains and its
self-test, spectrum bank order (the patched bench, 12 runs), control
fanout, SLVT share, the stage report, the clock report at SS and FF and the
floorplan check. The stage, clock and fanout reports of the ECO's layout are
in runs/reports/ (``eco1_*.txt``).

The ECO against release 1.0
---------------------------

================================ ===================== =====================
figure                           release 1.0           release 1.1
================================ ===================== =====================
cells added                                            20 (at most 20)
cells removed                                          6 (at most 6)
cells resized, moved                                   0, 0 (at most 0 moved)
nets rerouted                                          132 (at most 213)
placed standard cells            99,989                100,003
setup slack, func SS             +14.41 ps             +14.39 ps
hold slack, func FF              +7.33 ps              +7.66 ps
hold slack, func SS              +12.27 ps             +13.98 ps
static IR drop                   2.30% (16.1 mV)       2.30% (16.1 mV)
power on the workload            78.64 mW              78.64 mW
clock skew, port skew            85.8 ps, 26.7 ps      85.7 ps, 26.4 ps
mutants, coverage                27/30, 19/20;         27/30, 19/20;
                                 98.96%, 98.18%        98.96%, 98.18%
================================ ===================== =====================

The frozen check kept ports, pin shapes, pin order, outline, the clock tree
and the placement of every start cell but the six removed gates, which its
except list names. The netlist, logic and base layers change, and the table
says why (signoff/tical_eco1.toml).

The ECO stage
-------------

``eco/cones.py`` found two register inputs whose function changed, bit 3 of
``reg_kmax`` and of ``cfg_kmax``, and planned 20 cells, 7 of them inverters
at proved complement matches. ``eco/eco1.tcl`` removed the fillers, added
the cells, moved the two D pins, swept the six gates that then drove
nothing, placed the new cells with every other cell locked, and routed the
50 changed nets and the 3 box-edge nets incrementally:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 315.
   [INFO DRT-0199]   Number of violations = 97.
   [INFO DRT-0199]   Number of violations = 89.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:34:05, elapsed time = 00:21:28, memory = 32875.43 (MB), peak = 35260.22 (MB)

It then refilled the gaps and wrote ``6_1_fill.odb``, from which the flow's
final report and GDS steps wrote the ECO's final database and GDS. On the
placement estimate the new paths had at least 30.8 ps of hold and 395 ps of
setup slack.

Views
-----

``make views VARIANT=eco1`` on the ECO's final database built the 11 views
and views-check passed (doc/integration.rst, Release 1.1). The LEF is
byte-identical to release 1.0's, and both models now declare VDD and VSS as
power and ground pins. ``make views-check-selftest VARIANT=eco1`` on these
views passed: the read-back failed on each bad copy, and the supply check
failed on a model with plain supply pins. ``make views-top VARIANT=eco1``
placed four instances from these views and timed them in one session:

.. code-block:: text

   VIEWS TOP PASS: 4 instances placed, 373 of 373 block pins in tical.lef, 496 reg clk to q, 964 setup, 956 hold arcs, 2912 model pins timed, worst setup 268.6 ps, hold 53.6 ps (172.3 ps and -15.6 ps less the clock-tree spread)

Not run
-------

* The ECO trial target (``make eco-trial``) was not run on ``rel11``.
