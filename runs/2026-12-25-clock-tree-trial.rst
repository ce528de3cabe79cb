Clock tree trial
================

We built the clock tree on the placed database of run ``final`` (RTL of
1a6e4e2) with three changes to the stock flow. Clock nets are estimated on M5
(``set_wire_rc -clock -layer M5``, 19 ohm/um against the platform's 51). The
twelve SRAM clock pins are taken off their nets before the tree is built and
each is put on the nearest leaf of the register tree of its former net
afterwards (``clk``, or ``u_fft/gclk_front`` for the delay RAMs), so that no
macro tree is built. The trunk is BUFx24 and the leaves BUFx12, in clusters of
at most 20 sinks and 30 um. Timing repair after the tree is unchanged (SDC read
again, hold margin 15 ps).

Three runs were made on 4 to 6 threads:

* ``cts1``: wire model, SRAM pins, BUFx12 and BUFx24 in the buffer list. The
  builder still picked BUFx24 for the leaves.
* ``cts2``: as ``cts1`` with ``-balance_levels``. The tool answered
  ``[WARNING CTS-0132] -balance_levels is obsolete.`` and built the same tree,
  so the run was stopped during repair.
* ``cts3``: as ``cts1`` with ``-root_buf BUFx24`` and
  ``-sink_clustering_buffer BUFx12``. This is the committed setting.

``cts1`` took 7.5 minutes and ``cts3`` 6.5, of which timing repair took 241 and
191 s.

Figures
-------

Latencies are register clock pins at the slow (SS) and fast (FF) corner, read
from the written database in a session with one corner loaded, clocks
propagated before the parasitics are estimated. The stock column on this
placement is a scratch tree with no repair. Run ``route1`` was an earlier
placement and RTL, so its hold figures are a guide only.

====================================== ============ ============ ============ ============
figure                                 ``route1``   stock tree   ``cts1``     ``cts3``
====================================== ============ ============ ============ ============
clk setup skew, SS (ps)                341.0        343.7        334.4        328.5
clk latency, SS (ps)                   n/a          415 to 583   352 to 487   350 to 496
clk latency, FF (ps)                   n/a          280 to 416   224 to 319   222 to 315
hold endpoints before repair           7,586        n/a          7,148        6,991
worst hold before repair (ps)          -113.8       n/a          -66.2        -71.7
hold buffers in the database           15,290       n/a          13,402       13,794
of them ending on a scan input         5,354        n/a          5,543        5,410
worst hold after repair (ps)           -80.2        n/a          -18.1        +12.9
setup WNS after repair (ps)            -297.4       n/a          +0.36        +0.63
design area after repair (um^2)        n/a          n/a          19,801 (63%) 19,705 (62%)
clock buffers                          1,021 x24    n/a          998 x24      433 x24,
                                                                              565 x12
====================================== ============ ============ ============ ============

The ``route1`` setup WNS was taken before setup from ``scan_en`` was cut.

Lines from the ``cts3`` log::

    [INFO CTS-0050] Root buffer is BUFx24_ASAP7_75t_L.
    [INFO CTS-0051] Sink buffer is BUFx12_ASAP7_75t_L.
    [INFO CTS-0036]  inserted 19 delay buffers
    u_fft/u_delay1/u_ram/rclk on clknet_leaf_15_u_fft\/gclk_front, 17.328 um from its driver
     441.26 source latency u_fft/gate_enable[2]$_DFF_P_/CLK ^
    -133.51 target latency u_fft/u_gate_split/u_icg/CLK ^
     328.54 setup skew
    [INFO RSZ-0046] Found 6991 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7934 hold buffers.
    worst slack max 0.63
    worst slack min 12.88
    Design area 19705 um^2 62% utilization.

What it gained
--------------

Insertion delay at SS fell by 87 ps at the latest register and 65 ps at the
earliest against the stock tree on the same placement. The SRAMs now hang on
register leaves instead of a macro tree, and the latest sink in ``cts1`` is an
SRAM (486.6 ps late at ``u_specbuf/u_bank0``). In the ``cts1`` tree at SS the
mean latency (midway between early and late) of every gated branch lies
between 411 and 428 ps, so the builder's latency balancing holds the gated and
free branches together.

The reported setup skew is still over 300 ps because it is measured at the
split's clock gate, whose clock pin must arrive one gate and one subtree ahead
of its registers. It is the gating check on ``gate_enable``, and that path
meets setup after repair.

Both runs ended hold repair with RSZ-0064 (not every check within the 15 ps
margin). In ``cts3`` the worst hold slack is +12.9 ps, so hold is met, while
``cts1`` stopped at -18.1 ps on ``u_regress/in_cr[24]`` (SI). The BUFx12 leaves
also saved 96 um^2, with setup unchanged (+0.6 against +0.4 ps). They cost 392
hold buffers (3%) over ``cts1``.

The hold buffer count barely moved. Note that RSZ-0032 undercounts it here:
``cts3`` reports 7,934 but writes 13,793 BUFx2 and one BUFx8 named ``hold``,
which matches the growth in placed cells (92,352 to 106,163). About 5,400
chains end on a scan input in every run. A scratch timing of the ``cts1`` tree
at FF shows why. Of the scan inputs driven straight from a flop on the same
leaf, 76 of 5,587 are under the 15 ps margin, and of those driven from a flop
on another leaf, 5,430 of 6,761 are. The chains are stitched before the tree,
so more than half of the links cross leaves. A link on one leaf had 22 ps of
hold slack at FF (35 ps clock-to-Q, 8 ps uncertainty), so a link across leaves
misses the margin once its two clock paths differ by a few picoseconds, from
real skew or from the 5% derates on their unshared part.

Not checked
-----------

* No routing, extraction or sign-off was run on these trees, so clock slew and
  skew are placement estimates.
* The stock tree on this placement was not repaired, so its hold figures are
  missing. The ``route1`` figures come from another placement.
* Within a branch the latency spread was not broken down further. The SS range
  includes the 5% derates.
* The guard in ``post_cts.tcl`` that stops the run when an SRAM pin finds no
  register leaf was seen to fire on a net with no flop below it. In ``cts3``
  the twelve pins found leaves 3.2 to 25.7 um from their drivers.

The next step is to stitch the scan chains by clock leaf after the tree and
before repair, so that most links stay on one leaf, and then to count the hold
buffers again.
