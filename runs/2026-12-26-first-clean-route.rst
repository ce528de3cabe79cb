Run v3b routed, the ECO stage and sign-off
==========================================

Run ``v3b`` is the RTL of 66c196a with the synthesis of da02d3e (the widened
arrays mapped one register a word) and the flow of 8996224 (LIFO subtrees
sized down, density 0.65, the new grid). This record covers its global and
detailed routing, three passes of the ECO stage, the sign-off runs on the
second and third, and the clock-tree trials ``v4`` to ``v9`` on its
placement.

Global route
------------

The global-route stage left 109 pins over the 320 ps slew limit, all on the
cosine-table inputs of the second and third twiddle multipliers. Their
drivers are fold-index gates with one input tied low, so no timing path runs
through them, and repair_design skips such a constant net. A hook after the
stage (flow/post_grt.tcl, a5b3ec7) now splits any net of more than 16 loads
whose worst load exceeds the limit less SLEW_MARGIN:

.. code-block:: text

   tical: splitting u_fft/u_tw3/u_fold/index\[3\] (61 loads, worst 362.1 ps, box 20.3 x 3.8 um) into 4 groups
   tical: after splitting, 0 slew violations, worst setup slack 0.57, worst hold slack 14.89

Setup and hold at global route did not move (+0.57 ps and +14.9 ps, no
overflow, 19.3% usage).

Detailed route
--------------

At 8 threads the router took 51 minutes and 32.7 GB. The LIFO no longer
holds it back:

========= ======== ======== ======== ===== ===== ===== ==========
iteration 0        1        2        3     4     5     6 to 60
========= ======== ======== ======== ===== ===== ===== ==========
``v2``    30,526   5,020    3,813    949   480   354   314 (6)
``v3b``   27,612   3,288    2,212    81    4     4     1
========= ======== ======== ======== ===== ===== ===== ==========

The one violation left is an M4 spacing between the spectrum bank
``u_specbuf/u_bank0/u_ram`` and its own pin net ``u_specbuf/bank_rdata[0]``
at (144.29, 74.78) um, on the macro's left edge. Every later route of this
placement ends on the same marker.

ECO stage
---------

The routed layout extracted at +13.9 ps setup and +5.6 ps hold, with no
slew or capacitance violation. The stage still had work: six registers hung
straight on trunk nets (flow/clock_sinks.tcl gives each its own leaf
buffer), and the router's marker.

* First pass: only the 12 changed nets were routed again. The router's
  first iteration reported 1.6 million violations on nets it had not
  touched and was stopped.
* Second pass: every signal wire was removed and the router worked from the
  guides (45 minutes, 34.9 GB). It ended on the same SRAM marker, and hold
  moved from +5.6 to -0.8 ps.
* Third pass: the fixes that the sign-off of the second pass asked for
  (below), with hold always repaired to 10 ps before the reroute. It
  inserted 36 hold buffers and a BUFx2 on ``scan_in[15]``.

Sign-off of the second pass
---------------------------

``signoff run`` on the second pass (checkout at ae949e1), 34 minutes
at ``-j 4``: SIGNOFF FAIL, 20 checks passed. IR drop and clocks now meet
their limits, and failed only because their pending rows from ``drt3`` had
nothing left to cover.

============ ================================ ================================
check        ``drt3``                         ``v3b``, second pass
============ ================================ ================================
ir           4.31% VDD, 4.09% VSS             2.27% (15.9 mV)
clocks       52 pins over 60 ps at TT,        pass: clock slew 48.4 ps at TT,
             port skew 57 ps                  port skew 29.5 ps, skew 66.4 ps
setup (SS)   +11.5 ps                         +13.9 ps
hold         +8.1 ps                          -4.7 ps at FF, 3 endpoints
lvs          48 shorts                        no short; 17 M2 shapes of the
                                              database missing from the GDS
routing      718 checker violations           8,400 checker violations, most
                                              Corner_Spacing on M2 to M4
drc          66 markers                       21,444 V1.M2.EN.2, 1,524
                                              M3.S.6 and 5 more rules
electrical   slew at the LIFO gates,          ``scan_in[15]`` on a flop with
             13 ``scan_out`` ports bare       no buffer
rtl          276 registers                    17 registers
============ ================================ ================================

The causes, each fixed in the flow:

* The ECO stage wrote its database after extract_parasitics, which drops
  the router's patches. The routed input held 156,899 RECT patches and the
  result none, which explains the GDS trace, the routing checker's corner
  spacing and the V1 enclosure markers. The database is now written before
  the extraction (2cec096).
* The hold miss is ``adc_data[118]`` into ``u_capture/beat[118]``, one of
  the registers that got its own leaf buffer in the ECO, so it now clocks
  later. The third pass repairs hold to 10 ps.
* The restitch after the tree pruned the placement's input buffer with the
  old chain head. Fifteen chains got a hold buffer there anyway, the
  ``fab_clk`` chain did not. The restitch now adds a BUFx2 at every chain
  head (f2ced03), and the ECO stage buffers any bare input port.
* Synthesis still packed the FFT input's two ``window_sum`` words into one
  row. It is now mapped one register a word too (65ada72). The 17 registers
  are that array and the 16 ``data_out`` bits behind it. This is not in the
  netlist of ``v3b``.

Clock-tree trials
-----------------

The tree of ``v3b`` ends its trunk early: BUFx24s drive 9 to 21 leaf
buffers over 40 to 60 um, and leaf-buffer inputs see up to 163 ps at SS.
That passes sign-off (60 ps is judged at the register pins) but not the
project's own 75 ps on every clock-network pin. The trials rerun the
clock-tree stage on the placement of ``v3b`` (clock report at SS, placement
parasitics):

======= ================================================ ======== ======== ======== =========
run     change                                           pins     worst    register hold
                                                         > 75 ps  (ps)     skew     buffers
======= ================================================ ======== ======== ======== =========
``v3b`` none                                             69       163.4    96.2     5,337
``v4``  trunk registers on own leaves, trunk split by    54       120.4    62.2     5,226
        in-session slew (1 net)
``v6``  split every trunk net of more than 6 buffers     28       120.4    80.3     5,478
``v7``  clock gates and dummy loads counted as loads     20       120.4    81.6     5,427
``v8``  CKINV dummy loads counted too                    4        99.5     63.3     5,472
======= ================================================ ======== ======== ======== =========

The slews read inside the clock-tree session came out at about half of the
clock report's on the same nets, which is why ``v4`` split one net only.
The reason was not found, so the rule counts loads. ``v8`` reached global
routing at -2.6 ps setup and +15.0 ps hold with no overflow. Its detailed
route was stopped in its first iteration to free memory for the third ECO
pass of ``v3b``. ``v9`` is ``v8`` with the new scan restitch, run through
the clock-tree stage only.

Sign-off of the third pass
--------------------------

``signoff run`` on the third pass (checkout at 65ada72), 33 minutes at
``-j 4``: SIGNOFF FAIL. The patches survive (GDS of 136 MB against 124),
and lvs, drc, electrical, ir and clocks meet their limits, failing only on
their stale pending rows. What is left:

=========== ================================================================
check       result
=========== ================================================================
slack       setup +19.0 ps at SS, +270 ps at TT, +340 ps at FF; hold
            -1.05 ps at FF on one endpoint, ``u_regress/work[36]`` into the
            scan input of ``u_regress/u_work_clear/g_copy[1]``
routing     one violation, the SRAM pin marker above
rtl         the 17 registers behind ``window_sum``
ir          2.27% (15.9 mV)
clocks      clock-pin slew 48.1 ps at TT, port registers within 29.2 ps of
            their mean, skew 68.1 ps
=========== ================================================================

``g_copy[1]`` is one of the six registers that the ECO stage gave a leaf of
its own. The stage repairs hold before the reroute, when the new nets have
no extracted parasitics yet, so that register's later clock was not fully
seen. A fresh run gets those leaves in the clock-tree stage, ahead of its
hold repair.

The own checks on the final layout: scan shift passes on all 16 chains, the
SLVT share is 0.2%, the stage report finds 110 of 162 stages outside the
window, the clock report fails at SS (76.8 ps on one leaf-buffer input
against 75 ps) and passes at FF, and the control fanout check finds seven
flops at 56 to 59 sinks, which the synthesis of ``drt3`` did not have.

Incremental ECO route
---------------------

The 1.6 million violations of the first pass most likely came from the
same cause as the lost patches: the stage had extracted parasitics in the
same session before routing. A version with the extraction in a session of
its own and only the changed nets routed ran on a copy of ``v3b`` (run
``v3c``). The router's first iteration reported no violation through its
first 20%, then stopped on DRT-1231, a pin without an access point
(``u_xspec/acc_old[0][2]/SE``). That version is not committed.

Not run
-------

No run has the whole current flow through routing. Run ``v11`` (synthesis
with ``window_sum`` mapped, the new tree and restitch) reached global
routing at -0.10 ps setup and +7.6 ps hold, with no overflow, and has not
been routed. With the new pending rows, ``signoff run --only
slack,routing,rtl,lvs,electrical,clocks,ir`` on the third pass reads lvs,
electrical, ir and clocks PASS and slack, routing and rtl OPEN. The whole
sign-off was not run again with those rows, and drc not at all.
