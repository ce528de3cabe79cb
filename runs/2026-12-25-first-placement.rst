First placement of the full design
==================================

Run ``lvt`` (build/flow/lvt), RTL of commit 876c21f, ORFS through detailed
placement on the generated floorplan (226.6 x 152.3 um die), LVT mapping with
SLVT open to repair, scan flops swapped in after floorplan. Timing is at SS
with placement parasitics, ideal clocks, 28 ps uncertainty and 5% derate, and
no timing repair, because the flow repairs timing only after the clock tree.

The detailed placement report gave::

    wns max -762.07
    tns max -566168.69

Two causes were found by reading the worst paths and by grouping every
failing endpoint by unit.

* The flow's SDC leaves ``scan_en`` free so that shift paths get hold repair,
  but it also gave ``scan_en`` its functional budget of 40% of the 941 ps
  period. Its buffer tree to the 10,479 scan enables then took 450 to 850 ps,
  and 2,000 of the failing endpoints were SE pins. Sign-off holds ``scan_en``
  at 0 in ``func`` and times it at 10 ns in ``shift``, so these paths are not
  real. The next placement (run ``ci``, density 0.70 in place of 0.62) built a
  shorter tree and had no failing SE pin, so the flow SDC keeps the budget.
* With those paths removed the worst register paths are in the FFT twiddle
  multipliers. ``u_fft/u_tw2`` runs its angle register, cosine table, octant
  fold and Booth recoding in one cycle (1,150 ps), and ``u_fft/u_tw3`` drives
  its Booth digit registers into 70 gate pins through buffer trees (300 ps)
  before a 16-row carry-save tree (1,480 ps in all). The regression unit's
  per-pair multiplies miss by 50 to 185 ps.

================================ ========== =========
endpoints (setup, SS)            worst (ps) failing
================================ ========== =========
u_fft/u_tw3                      -762       135
u_fft/u_tw2                      -375       46
u_regress (per-pair terms)       -185       400
u_fft/u_input (window)           -130       11
u_fft/u_pack0, u_fft/u_split     -108       40
================================ ========== =========

The fix is in the RTL: the twiddle is registered after the fold and Booth
recoded a cycle later, the digit registers are cloned per row set, and the
compression is split over two stages. The regression unit is being rebuilt
with operands sized to their range.

The layout picture of this run shows the regression unit, at 30,766 cells,
spread over the whole north-east quarter, which pushes the accumulator to the
east edge. Not checked in this run: hold, the clock tree, routing.
