Release 1.0
===========

Release 1.0 of ``tical`` is the final database of the release run: ``make
signoff`` on a clean clone of b27cb1f with an empty build folder, every stage
at 8 threads and no commit pulled in. The run repeats the closing run of
7e70c86 (runs/2026-12-26-closing-run.rst). Its RTL is the same, and its
placed, routed and final databases and its final netlist are byte-identical
to that run's, while the GDS and SPEF differ only in their dates. Its ECO
round 1 judged the routed layout on its own extraction and found nothing to
repair (setup +14.4 ps, hold +5.6 ps, no router violation).

Verdict
-------

The one ``make signoff`` of the release run:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tical: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   STAGE PASS: all 106 stages within 70% to 100% of 941.0 ps (lowest u_fft/u_tw2/real_rows 73.9%, highest u_fft/u_split/pair_data 97.0%)
   CLOCK PASS: SS PASS: worst clock slew 65.7 ps at clkbuf_sram_6/Y (limit 75 ps), ...; FF PASS: worst clock slew 49.1 ps at u_regress/u_gate/u_icg/CLK (limit 75 ps), ...
   make signoff: every check passed

``signoff run signoff/tical.toml --release -j 4`` on the same database:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tical: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is signed off at the requirements' targets, from one ``make
signoff`` on a clean checkout. The own checks of that run were the
four-state run on RTL and netlist, scan shift through all 16 chains and its
self-test, spectrum bank order, control fanout, SLVT share, the stage report,
the clock report at SS and FF and the floorplan check. Their reports are the
same as the closing run's in runs/reports/.

Targets
-------

========================================== ============================== ======================================
target                                     specification                  measured
========================================== ============================== ======================================
clock                                      941 ps at SS, every mode       setup +14.4 ps at SS, hold +7.3 ps at
                                           and corner                     FF
stage window                               70 to 100% of the period       all 106 stages, 73.9 to 97.0%
static IR drop                             under 3% per rail              2.30%
clock-pin slew at TT                       at most 60 ps                  46.6 ps
port registers                             within 5% of the period        26.7 ps of their mean
own clock report at SS and FF              75 ps                          65.7 and 49.1 ps
control fanout                             at most 48 sinks               48 at most
SLVT share                                 at most 28%                    0.4% of cells
frame rate                                 512 / width cycles             256 cycles at width 2
die area                                   at most 33,262.5 um^2          33,262.4 um^2 (frozen outline)
cells                                      limit 106,000                  99,989 placed
power on the workload                                                     78.6 mW (SRAMs 46.8 mW, an estimate)
========================================== ============================== ======================================

Views
-----

``make views`` on the release run's final database built, and ``make
views-check`` read back, the following (sizes in bytes). Every view but the
GDS and the two SPEF files is byte-identical to the one built from the
closing run, and those three differ only in their dates.

================== =========== ==============================================
view               size        made by
================== =========== ==============================================
tical.gds          137,485,286 copy of the run's GDS
tical.lef          78,393      abstract, signal pins and obstructions M1 to
                               M7, supply pins M8 and M9
tical_SS.lib       275,750     write_timing_model at SS
tical_FF.lib       275,278     write_timing_model at FF
tical.v            19,654,655  copy of the final netlist
tical_SS.spef      147,480,541 extraction in a session of its own
tical_FF.spef      147,480,541 the same rules, so the same parasitics
tical_func_SS.sdc  160,650     write_sdc of func at SS
tical_func_FF.sdc  161,985     write_sdc of func at FF
tical_shift_SS.sdc 162,735     write_sdc of shift at SS
tical_shift_FF.sdc 162,880     write_sdc of shift at FF
================== =========== ==============================================

The read-back check passed: every RTL port bit with its direction in the LEF,
both models and the netlist; 48 model arcs a corner within 4.44 ps (SS) and
2.06 ps (FF) of the block's own paths; each SDC view's 1,515 constraints read
back alike. No port path touches an SRAM. The models leave out derates and
have no early clock-to-output arc, and the power and the SRAM paths rest on
typical-only SRAM views, so they are estimates. ``make views-check-selftest``
rejected every bad copy of the closing run's views, which are the same. ``make
views-top`` placed four instances in a 2x2 array and timed them from the LEF
and the SS model alone (VIEWS TOP PASS, worst setup +268.8 ps and hold
+53.6 ps with ideal top clocks, -15.7 ps of hold with the model's whole
clock-tree spread taken off). No view is committed.

What was not run
----------------

No view was tried in a top-level tool other than OpenROAD, and the top-level
trial read only the SS model. The FF model was not tried at the top. The
own clock report ran in func mode in the make signoff, and in shift mode
only by hand, where OpenSTA leaves the gated sinks unclocked.
