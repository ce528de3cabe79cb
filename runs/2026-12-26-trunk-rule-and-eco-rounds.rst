Run v11 routed: the trunk rule, the SRAM marker and the ECO rounds
==================================================================

Run ``v11`` is the whole flow of 65ada72 at 8 threads: the frozen RTL of
66c196a, the trunk rule of c8417b4, the scan port buffers of f2ced03 and the
``window_sum`` mapping of 65ada72. This record covers its detailed route, the
clock report on that layout, the cause of the low clock slews inside the
tree session, the stacked-macro marker and the first runs of the ECO stage
in rounds.

Clock tree and global route
---------------------------

The tree stage gave 4 trunk registers their own leaf and split 72 trunk nets
(164 buffers). After its repair, setup was +0.39 ps and hold +15.0 ps; at
global route -0.10 ps and +7.6 ps, with no overflow at 19.05% usage.

Detailed route
--------------

The route took 61.8 minutes and 32.8 GB at 8 threads (a busier machine than
for ``v3b``'s 51 minutes). The violations after each iteration were 27,553,
3,257, 2,297, 122 and 9, then 1 to the end:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:u_specbuf/u_bank0/u_ram net:u_specbuf/bank_rdata\[0\]
           bbox = (144.2880, 74.7840) - (144.3120, 74.8320) on Layer M4

It is the marker of ``v3b`` again. The two spectrum banks were stacked with
no gap, so the upper bank's lowest pin (``rd_out[0]``, 0.048 um above its
bottom edge) stood 0.048 um from the lower bank's M4 obstruction. That
obstruction is wide metal, for which the technology's spacing table asks
0.072 um, and no route could mend it. The floorplan script now keeps stacked
macros two M4 tracks apart (76e4ed8), which puts the pin 0.144 um from the
obstruction. The accumulator RAMs had the same stack and get the same gap.

Clock report on the routed layout
---------------------------------

``make clock-report`` on ``v11``'s routed database with its own extraction
(the SPEF of the ECO stage's first extraction):

.. code-block:: text

   CLOCK PASS: SS PASS: worst clock slew 67.7 ps at u_fft/u_split/u_lifo/g_entry[13].word[13]$_DFF_P_/CLK (limit 75 ps), clk 315.8 to 413.6 ps (skew 97.8), ...
   FF PASS: worst clock slew 42.1 ps at u_fft/u_split/u_lifo/g_entry[13].word[13]$_DFF_P_/CLK (limit 75 ps), clk 206.0 to 256.2 ps (skew 50.2), ...

======================== ========================= =========================
figure                   ``v3b`` final, extracted  ``v11`` routed, extracted
======================== ========================= =========================
worst clock slew at SS   76.8 ps (fail)            67.7 ps
worst clock slew at FF   73.3 ps                   42.1 ps
register arrivals at SS  73.0 ps apart             97.8 ps apart
======================== ========================= =========================

The trunk level meets the project's 75 ps at both corners. The register
arrivals spread further, which the sign-off clock checks judge (the closing
run's record has them).

Slews inside the tree session
-----------------------------

The tree session's slews read about half of the placement clock report's.
The cause is the wire model: flow/pre_cts.tcl sets ``set_wire_rc -clock
-layer M5`` (0.0193 ohm/um), while the clock report's placement view takes
the platform's clock wire figure (0.0514 ohm/um). On ``v11``'s clock-tree
database at SS, with placement parasitics:

=============================== =============== ===============
                                M5 clock wires  platform clock
                                                wires
=============================== =============== ===============
``clkbuf_0_clk/A``              43.1 ps         76.0 ps
``clkbuf_trunk_1588318/A``      35.9 ps         61.2 ps
clock pins over 75 ps           0 of 1,334      1 of 1,334
=============================== =============== ===============

A session with both corners loaded reads the slow corner's slew as the
maximum, so the corners are not the cause. The trunk rule counts loads and
does not read slews, so it is not affected.

ECO stage in rounds
-------------------

The stage now works in rounds. Each round extracts its input in a session
of its own, judges and repairs on that view, routes only the nets whose pins
changed or moved and those that the last router report names, and writes its
result for the next round to judge. On ``v11``'s first round:

.. code-block:: text

   eco: worst setup slack 17.795098799007565, worst hold slack 3.4044989186167487 (library time unit), 0 slew and 0 capacitance violations
   eco: 1 nets with router violations: {u_specbuf/bank_rdata\[0\]}
   eco: 9 nets to route again, 1 of them with router violations
   [ERROR DRT-1231] Pin u_fft/u_split/u_lifo/g_entry\[51\].word\[27\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_fft/u_split/u_lifo/g_entry\[2\].word\[5\]$_DFF_P_/D does not have access point

The router stopped about five minutes into its first iteration, on two pins
at once. The first version of the retry took only the first pin named in
the log, so its second attempt stopped on the other pin; it now takes every
pin that the log names. That corrected second attempt was stopped unfinished,
to free the machine for the closing run's detailed route.

The cause of DRT-1231 is not found. On run ``v3c`` (the same stage on a copy
of ``v3b``) the flop named, ``u_xspec/acc_old[0][2]``, neither moved nor got
a new neighbour within 3 um, and its SE net was not among the nets that the
stage routed again. The stage therefore routes the named pins' nets again,
up to two retries, and then falls back to routing every signal net from the
guides, and its log says which it did. The cause was found afterwards: each
of these pins is an M2 bar that crosses an edge of the router's first-pass
boxes, with a kept wire ending on that edge
(runs/2026-12-26-shared-multipliers-and-eco-route.rst).

What was not run
----------------

``v11`` was not finished or signed off; its ECO round was stopped. The
clock report above is its only measurement on the routed layout.
