Shared multipliers, the ECO route and the FFT east of its column
================================================================

Regression multipliers on the FFT's modules
-------------------------------------------

The regression unit kept its own Booth rows and carry-save tree in
``tical_regress_booth`` beside the FFT's ``tical_fft_booth``,
``tical_fft_booth_rows`` and ``tical_fft_csa``. Commit b5310d4 made the
regression use the FFT's three modules, with a digit-select copy count added
to the rows module so that each regression row kept one copy of its selects
for every 18 bits. The unit kept its digit and output registers under the
same names and next states.

Before the flow it passed what an RTL change needs:

- Yosys ``equiv_simple -seq 2`` proved the new unit equal to the old one for
  all four parameter sets (94 of 94 equivalence cells at 28/7/35), and failed
  with 12 unproven cells on a copy with the negate bit shifted by one.
- The FFT's rows module with one copy was combinationally equal to the old
  one for its three parameter sets.
- Bench 15 of 15, design 14 of 14, coverage 98.96% and 98.17%, mutants 90%
  and 95% with the same four survivors, and the RTL four-state run.
- Sign-off's ``rtl`` check of this RTL against the released netlist flagged
  the 631 partial-sum and carry registers of the regression. That check
  compares next states with the digit registers free, and the two row forms
  differ only when a digit's single and double selects are both set, which
  the recoder never produces. The two-cycle proof above starts at the
  recoder and covers it.

The full run of that commit did not keep the result:

=================================== ============ ============
figure                              closing run  b5310d4
=================================== ============ ============
regression area after synthesis     2,885.6 um^2 3,430.4 um^2
design area after synthesis         17,674 um^2  18,190 um^2
setup at placement, before repair   -59.0 ps     -767.7 ps
setup after the tree and its repair +0.59 ps     -225.6 ps
=================================== ============ ============

Each shared module stays a hierarchy of its own in synthesis
(``SYNTH_HIERARCHICAL`` with a keep size of 0), so the constant sign row and
the zero top digit no longer fold into the carry-save tree, and the
regression grew by 19%. The worst path after the tree ran through a twiddle
product with long-wire buffers (``u_fft/u_tw3/u_csa_imag``), in a core that
had become fuller. The run was stopped in global routing and the change was
reverted (50e3623), so the regression's own rows and tree stay. The
cross-product unit keeps its own tree for the same reason.

Trial ``merge`` took the same RTL with one synthesis rule more: each
regression product flattens the shared modules into itself before the
hierarchy is fixed (``flatten tical_regress_booth*`` in flow/synth_keep.tcl).
It ran at 4 threads, from synthesis to global route:

=================================== ============ ============ ============
figure                              closing run  b5310d4      ``merge``
=================================== ============ ============ ============
regression area after synthesis     2,885.6 um^2 3,430.4 um^2 2,929.1 um^2
design area after synthesis         17,674 um^2  18,190 um^2  17,673 um^2
setup at placement, before repair   -59.0 ps     -767.7 ps    -72.9 ps
setup after the tree and its repair +0.59 ps     -225.6 ps    +0.33 ps
hold buffers of the tree stage      5,369        4,250        5,335
setup at global route               -3.85 ps     not reached  -0.62 ps
=================================== ============ ============ ============

Global route had no overflow at 19.46% usage. The change is kept on the
branch ``shared-multipliers`` (6430b34) and not on main, because replacing
the release RTL takes a full run of about three hours through sign-off at 8
threads, which did not fit beside the release run.

Cause of the DRT-1231 stops in the ECO route
--------------------------------------------

We read the router's worker set-up in OpenROAD's source
(``FlexDRWorker::initNet_term_helper`` and ``initNets_searchRepair``). In the
first pass of a route on a routed database, a worker box takes a pin into a
net through the ends of the net's kept wires that lie inside the box. It
then keeps only the pin's access points inside the box, and raises DRT-1231
when none is left. The first pass uses boxes of seven global-routing cells
(3.99 um here).

Each pin that stopped a route is an M2 bar of a scan flop (``SDFHx1``, pins D
and SE, 0.15 and 1.02 um long). Each such bar crossed a box edge, and its
net's kept wire ended on that edge, on the bar. A search of the three ECO
inputs for such pins gave:

============================ ================ ================= ==================================
input                        M2 bars across   with a wire end   pins that stopped the route
                             a box edge       on the edge
============================ ================ ================= ==================================
``v3c``, 5_3_fillcell        5,605            1                 ``u_xspec/acc_old[0][2]/SE``
``v11``, round 1             5,385            4                 ``g_entry[2].word[5]/D``,
                                                                ``g_entry[51].word[27]/SE``
                                                                (route stopped before the other
                                                                two were reached)
closing run, ECO trial       5,302            1                 ``g_entry[38].word[0]/SE``
============================ ================ ================= ==================================

The flops had not moved and had no new neighbour, which matches. The
placement only decides which bars cross an edge. What decides the failure
is a wire that the first route ended exactly there.

The ECO stage now searches every pin for this before the route (b27cb1f). It
takes pin shapes on any layer, so it also flags two SRAM pins on each input
(for example ``u_capture/u_bank0/u_ram/rd_out[120]``). Each flagged net loses
its wires and is routed from its guides, together with the nets that the
repair changed. The search takes about 20 s. The retry on the pins named by
DRT-1231, and the full reroute after two retries, stay as fallbacks.

ECO trial on the released database
----------------------------------

The closing run's round 1 found nothing to repair, so the incremental route
had never finished. The trial reruns round 1 on a copy of that run's
``5_3_fillcell.odb`` and its extraction, with a router report that names one
net (tests/cases/eco/trial_drc.rpt, ``u_specbuf/bank_rdata[0]``). That makes
the round repair: it inserted 1 hold buffer, resized 1 cell and routed 15
nets again.

- Before the search, at 4 threads: DRT-1231 at
  ``u_fft/u_split/u_lifo/g_entry[38].word[0]/SE`` after 80% of the first
  pass (15.5 min, 32.5 GB). The retry on that net was stopped so that the
  release run could use the memory.
- With the search (b27cb1f), at 8 threads: the round flagged three nets
  (``net8337`` of that SE pin and two SRAM pin nets) and routed 18 nets
  again. The route ended clean after five passes, with no DRT-1231 stop:

  .. code-block:: text

     eco: 3 nets end on a router box edge over a pin and are routed again
     [INFO DRT-0199]   Number of violations = 173.
     [INFO DRT-0199]   Number of violations = 87.
     [INFO DRT-0199]   Number of violations = 87.
     [INFO DRT-0199]   Number of violations = 3.
     [INFO DRT-0199]   Number of violations = 0.
     [INFO DRT-0267] cpu time = 02:52:56, elapsed time = 00:24:32, memory = 33293.56 (MB), peak = 35714.41 (MB)

- Round 2 judged the routed result on its own extraction and found nothing
  to repair: setup +14.38 ps and hold +9.82 ps (from +5.56 ps), no slew or
  capacitance violation and no router violation.

``make eco-trial`` runs this round on any finished run and passes only on a
route that ends with no DRT-1231, no fallback and no router violation. The
two trials above were run by hand with the same commands, before the target
was written, and the first of them, with the stage of 50e3623, is the case
that the target must fail on. ``make eco-trial`` on the release run's input
(the same database) then gave the same five passes and ``ECO TRIAL PASS: 15
nets routed again, no DRT-1231 and no router violation`` (23.7 min; the
count left out the three nets of the edge search, and the target's message
now gives both counts). The
incremental route costs about half a full route (24.5 against 52.7 min),
because every pass still visits the whole die, and the same memory.

FFT cells east of the FFT column
--------------------------------

scripts/fft_spread.tcl counts each FFT unit's cells east of the FFT column
(x of 140.76 um and more) on the released database:

.. code-block:: text

   unit            cells     east
   u_bf2            1274        7
   u_bf3            1175      428
   u_bf4            1270      410
   u_line3          2145      124
   u_line4          1080      635
   u_split         14617        1
   u_tw1            6781     6290
   u_tw2            6703       92

The strip along the south edge under the spectrum and accumulator columns
holds the first twiddle unit and a third to half of the stage 3 and 4
butterflies and delay line 4. Their ranks in the stage report on the same
layout read like those of the units inside the column. The first twiddle's
digit ranks read 77 to 84% against 75 to 80% and 79 to 84% for the second
and third. ``u_bf4`` and ``u_line4`` read 95.2% and 95.1% against 95.3% for
``u_bf6``. Setup at SS passes by 14.4 ps. The columns were therefore kept as
derived, and no placement guide was added.

Not done
--------

- The router's source was read, not run under a debugger. The worker boxes
  of the first pass are inferred from its size of seven cells and from the
  table above.
- The search flags nets by wire ends on an edge; a pin that fails for
  another reason still falls to the retry.
