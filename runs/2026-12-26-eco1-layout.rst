ECO 1: the layout stage
=======================

The patch of release 1.1 changes one constant of the RTL, the reset value of
FIT.KMAX (runs/2026-12-26-eco1-reset-range.rst). Its synthesis (variant
``eco1``, the release's flow and settings) differs from the release's in one
module, ``tical_packet``, but there ABC chose other gates for much of the
logic. A plan that copied each register whose input cone differs in
structure named 180 registers and 635 cells. ``eco/cones.py`` therefore
compares function: it simulates both netlists of the module on the same
65,536 random vectors of the state-cell outputs, ports and submodule outputs,
and only two register inputs differ, bit 3 of ``reg_kmax`` and of
``cfg_kmax``. Their new cones are copied from the patched netlist down to the
first nets that match a release net.

First layout (dev run on the release run's database)
------------------------------------------------------

The first plan took every net whose vector equalled a release net's as a
match, and added 6 cells. ``eco/eco1.tcl`` put them into the release's final
database, swept the six gates that then drove nothing, placed the new cells
with every other cell locked, and routed the 24 changed nets and 3 box-edge
nets incrementally:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 233.
   [INFO DRT-0199]   Number of violations = 92.
   [INFO DRT-0199]   Number of violations = 88.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:38:30, elapsed time = 00:22:03, memory = 32841.53 (MB), peak = 35439.64 (MB)

Its sign-off (level ``tical_eco1``, dev run) failed on the logic:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 927 s
           fail registers: 1 of 12267 registers' next states differ from the synthesised netlist: u_packet.reg_kmax[3]
   FAIL  gatesim      23 of 24 items passed, 1603 s
           fail final/test=config,cases=cases: fails from seed1, seed2, seed3, ones: BENCH FAIL config: response to 20190003 (1 words): value 00001c3c, expected 0000143c (cycle 529)
   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 102 (at most 54)

The bench's ``config`` run caught the same fault in the final netlist: a FIT
write of 0x143C read back with bit 11 (KMAX bit 3) set. Timing, power, IR
drop, DRC, LVS and the own checks passed on that layout, and the frozen
figures were 6 cells added, 6 removed, none moved or resized.

Cause
-----

With 2^20 vectors, three of the matches in the cone of ``reg_kmax[3]`` differ
from the patched nets: ``_1491_`` against release ``_1439_`` on 32 vectors,
and ``_1524_`` against ``_0331_`` on 3. All are nearly constant over random
inputs (a wide decode and its complement), so 65,536 vectors did not tell
them apart.

Fix
---

``eco/cones.py`` now proves each proposed match with z3 on the two cones,
back to the shared leaves, and takes it only if the proof succeeds; a
complement match, which adds an inverter, is proved the same way. The plan
log shows the three rejected candidates:

.. code-block:: text

   cones:   _1491_ agrees with release net _1439_ on every vector but is not proved equal
   cones:   _1404_ agrees with release net _1439_ on every vector but is not proved equal
   cones:   _1524_ agrees with release net _0331_ on every vector but is not proved equal
   cones: 2 register inputs change, 20 new cells, plan in /work/main/build/eco1/plan.tcl.new

The proved plan adds 20 cells (7 of them inverters at proved complement
matches). The frozen goals were set again from that plan before its layout
run, with the bound on rerouted nets taken from the neighbours that the
router took up in the first layout (signoff/tical_eco1.toml). Two more
settings came from the first sign-off: the frozen check counts no fill
cells, so its except list names only the removed gates, and the bank order
check now runs the patched bench.

============================ ============================ ============================
figure                       first layout (dev run)       proved plan
============================ ============================ ============================
cells in the plan            6                            20
equiv, gatesim, rtl          fail on ``reg_kmax[3]``      see runs/release-1.1.rst
nets_rerouted                102                          see runs/release-1.1.rst
============================ ============================ ============================
