First clock tree and global route
=================================

Run ``route1`` (build/flow/route1) took a frozen copy of the RTL of 3288b79
through the stock ORFS clock tree (``post_cts.tcl`` sources the SDC again and
repairs), then global routing, on 8 threads. It was run to learn what the
clock and routing stages need, not as a candidate: the regression unit was
still being re-timed.

Global routing found no overflow, with the lower layers lightly used::

    M2   40.66%   M3   33.89%   M4   17.85%
    M5   12.21%   M6    7.41%   M7    3.99%
    Total 21.14%, overflow 0 / 0 / 0
    Design area 20361 um^2 64% utilization.

The clock tree is the problem. The stock builder gave ``clk`` 341 ps of setup
skew, with flops 524 ps from the root and the split's clock gate at 202 ps::

    523.60 source latency u_fft/gate_enable[2]$_DFF_P_/CLK ^
   -201.74 target latency u_fft/u_gate_split/u_icg/CLK ^
    341.01 setup skew

Hold repair then inserted 15,290 hold buffers, most of them in chains on scan
inputs (``SI``) where neighbouring chain flops sit on different gated branches.
``fab_clk`` had 47 ps of skew. Setup after the tree read WNS -309 ps, mostly on
scan enable paths into the fabric domain that the flow timed at 941 ps, which
led to cutting setup from ``scan_en`` in the flow's reading of the SDC.

What the next clock tree needs, from these figures: SRAM clock pins hung on
the register tree, the 64 cascaded LIFO word gates balanced against the free
branches (or the LIFO gated as one), a wire model on the upper layers, and
chains ordered within each gated branch so that shift paths see little skew.
Detailed routing, extraction and sign-off were not run.
