Scan chains stitched by clock leaf
==================================

The clock tree trial (run ``cts3``) needed thousands of hold buffers, most of
them on scan links. The chains are stitched by place after global placement,
before any clock leaf exists, so more than half of the links joined flops on
different leaves, and such a link misses the 15 ps hold margin once its two
clock paths differ by a few picoseconds.

Run ``cts4`` repeats ``cts3`` on the same placement (run ``final``, RTL of
1a6e4e2) with one change. After the tree is built and the SRAM clock pins are
hung on their leaves, ``post_cts.tcl`` stitches the chains again. The flops of
each leaf are kept together in a serpentine of their own, and the leaves are
taken in a serpentine of their centroids. Chain lengths stay balanced (826 or
827 flops on ``clk``, 384 on ``fab_clk``) and no chain ends on a synchronizer's
first stage. Lines from the ``cts4`` log::

    [INFO FLW-0937] 12388 scan units ordered over 802 clock leaves
    [INFO FLW-0937] 380 scan units ordered over 20 clock leaves
    [INFO RSZ-0046] Found 2161 endpoints with hold violations.
    worst slack max 0.22
    worst slack min 15.00
    Design area 19162 um^2 61% utilization.

Hold buffers are counted here as instances whose names begin with ``hold`` in
the written ``4_cts.odb``.

============================== ========== ==========
figure                         ``cts3``   ``cts4``
============================== ========== ==========
hold endpoints before repair   6,991      2,161
hold buffers                   11,034     2,812
instances                      110,644    103,189
setup WNS after repair (ps)    +0.63      +0.22
worst hold after repair (ps)   +12.9      +15.0
design area (um^2)             19,705     19,162
============================== ========== ==========

Both runs are at placement parasitics. The restitch took under a minute of
the run. The scan shift simulation was not run on ``cts4``; it runs on every
final database through ``make signoff``.
