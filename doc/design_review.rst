Design review
=============

The design review of the plan gave the findings below. Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Rows marked open are not yet closed by a passing test or run.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - A single tone at bin 50.5 with no mismatch and a rectangular frame reads
       540 to 945 fs of false skew, and a true 100 fs reads as 1,313 fs. The
       error does not shrink with more frames.
     - serious
     - Hann window at the FFT input from the twiddle cosine table, in the model
       too (specification, Window).
     - model tests of an off-centre tone without mismatch and of 100 fs; bench
       run ``tones`` (cases ``tone_clean``, ``tone_skew``) bit for bit.
   * - A tone at bin 205.5 with 100 fs of skew has its image at pair 50, and a
       fit in k reports 407 fs.
     - serious
     - Each pair takes the frequency of its stronger bin (specification,
       Regression).
     - model test of tones above and below a quarter of the sample rate;
       bench run ``tones`` (case ``tones_mixed``).
   * - All power at one frequency makes the real-part determinant zero and
       the divider divides by zero.
     - serious
     - Determinant threshold, fallback to a constant with the bandwidth result
       held and flagged.
     - bench run ``singular`` (case ``tone_centred``, whose first window is a
       two-tone window).
   * - A scale change at one instant puts Z(103) and its partner Z(153) under
       different scales, a false image of about 450 fs in a 16-frame window.
       Enable written to 0 stopped all later snapshots.
     - serious
     - Snapshots in every frame slot, scale bits and window tags carried with
       each frame, each butterfly switching at its own frame boundary.
     - bench run ``window`` (case ``scale_switch`` accepts only untorn
       results, enable cleared and set again).
   * - A bin-1 cosine with the largest FFT output at 25,000 gives X(1) of
       about 49,400, which wraps. A butterfly output (30000, 30000) times
       W256^32 gives 42,426.
     - serious
     - Ninth scale bit for the split, saturation and the saturation flag at
       every 16-bit rounding point.
     - bench run ``saturation``; model checks that the case saturates.
   * - Registers behind a clock gate miss the synchronous reset, because the
       gate's registered enable resets first and closes the gate.
       ``coef_valid`` is X after reset.
     - serious
     - Every clock gate is forced open while its domain is in reset.
     - the four-state Icarus run (``make xcheck``) passes on the RTL, and
       signoff ``gatesim`` passed on the synthesized and clock-tree netlists of
       run ``cts3`` (RTL of 1a6e4e2) from three random starts and from all
       ones. The Icarus run takes an X condition in an ``if`` as false, so it
       missed two removed resets when it was tried on bad copies.
   * - The reset synchronizer's last flop drives thousands of resets, and a
       LIFO read pointer bit drives about 1,024 select pins.
     - serious
     - Registered reset tree with no flop over 48 resets, datapath registers
       without reset, cloned pointers.
     - the control fanout report (``make fanout``) passes on the placed
       frozen RTL (run ``base``, 12,790 flops, none over 48) after each half
       of the split's table got its own position copy, and signoff ``equiv``
       proves the clock-tree netlist of ``base`` equal to its synthesized
       netlist with the clones. On the routed database of run ``drt3`` the
       report passes again, and signoff ``equiv`` passes on its final netlist.
       Open again since the array mapping of da02d3e: on the final layout of
       run ``v3b`` the report fails, with the ``scale_copy[2]`` and
       ``rotate[4]`` copies of six butterflies at 59 sinks and the fabric
       reset tree's ``g_copy[2]`` at 56. The synthesized netlist already has
       them, so synthesis now shares that logic differently.
   * - A core reset between the fabric's request sampling and its capture
       clears the held results under the capture.
     - serious
     - Holding registers of both crossings have no reset.
     - bench runs ``core_reset`` and ``fab_reset`` (resets swept over the
       transfers).
   * - At SS the flop and setup leave about 774 ps for logic and wire, so
       800 ps of logic before layout fails every stage.
     - serious
     - 600 to 650 ps of logic a stage before layout.
     - placed timing at SS in the run records, and the stage report (``make
       stage-report``). With the ranks of the rebalanced pipelines (Pipeline
       ranks in the specification) all 106 stages lie within 70 to 100% on
       the clock-tree database of trial ``v13`` (placement parasitics, lowest
       73.9%, highest 98.1%), against 110 of 162 outside on run ``v3b``'s
       routed layout. The routed figure is in the closing run's record.
   * - The cross-product pipeline with a separate rounding stage has that
       stage at 39% of the period.
     - serious
     - Two product stages, the second ending with the rounding. The
       accumulator update is reported apart.
     - the stage report. The Booth digit ranks are gone, since the multiplier
       is recoded in the row stage behind registered operand copies; on the
       clock-tree database of trial ``v13`` the product rows, the rounding and
       the accumulator update all lie within 70 to 100%. The routed figure is
       in the closing run's record.
   * - The size check allowed three times the estimated cells.
     - minor
     - The planned size ratio is 1.0.
     - signoff size check.
   * - Rows above and below a capture bank at mid-height were 8.7 um, too
       narrow for taps.
     - minor
     - Banks flush with the core's south and north edges, with a channel of
       about 33 um between them.
     - floorplan check in CI; signoff placement check.
   * - M6 and M8 are both horizontal, so the top straps reach the core grid
       only by chance.
     - minor
     - Sparse M7 straps joining M6 to M8.
     - signoff grid check.
   * - A window length of 8 halves the solver's time and 200 allows
       accumulator saturation.
     - minor
     - Lengths outside 16 to 128 are rejected with code 5.
     - bench run ``config``.
   * - An estimate could meet an open result handshake while the status
       stream is held off.
     - minor
     - The unsent estimate is replaced and counted, the coefficient port
       still posts, and ``cfg_ready`` is low while a response waits.
     - bench run ``config``.
   * - A synchronous reset takes hold on the second or third edge and needs
       running clocks.
     - minor
     - The specification states the edge counts and that clocks run during
       reset.
     - bench runs ``core_reset``, ``fab_reset``, ``both_reset``.
   * - The spectrum bank has no write mask, so word 0 would be written twice.
     - minor
     - Word 0 is not written at all, because bins 0, 128 and 256 are never
       read.
     - bench runs compare every estimate bit for bit.
   * - At FFT_WIDTH = 4 two pairs can form in a cycle, which a single-port
       bank cannot take.
     - minor
     - That width needs a pair FIFO, which the sizing estimate counts.
     - sizing record in the run records.

Cases from the second review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - Bins k and 256 - k both carry signals, and dividing the cross sum by
       the stronger power alone doubles the gain estimate for a flat
       spectrum.
     - serious
     - The normal equations use the pair's total power ``PA + PB`` and the
       power-weighted ``u^2`` and ``u`` of both bins, with the stronger bin's
       frequency as the row multiplier.
     - model test ``test_both_bins_loaded_reads_the_true_gain`` (white noise
       with a 10% gain mismatch reads the band level within 20%, and fails
       with the stronger-power weighting). Bench run ``tones``, case
       ``pair_loaded``, bit for bit: tones at bins 60.4 and 195.7 (0.1 bin
       from the first one's mirror) with gain, skew and bandwidth mismatch
       load both bins of pairs 59 to 61, and the upper bin is the stronger in
       pairs 59 and 60 and the lower in pair 61. Open in part: the product of
       the two tones does not average out over a window, so the case reads a
       gain of 0.056 and 0.083 and a skew of -6,199 and 6,916 fs against
       0.01 and 200 fs (a floating-point fit of the same samples agrees), and
       on noise over 128 frames a0 and a2 alone scatter by about 0.1.
   * - The window spreads a tone at a quarter of the sample rate into both bins
       of pair 127, and the converter offsets into pair 1, so a constant false
       product is fitted.
     - serious
     - Pairs 1, 126 and 127 are always left out of the fit. A window whose
       remaining power is below the quiet limit, or whose fitted pairs carry
       less than one eighth of the power of all 127 pairs (``8 S0 < PT``),
       posts nothing and is flagged quiet.
     - model test ``test_quarter_rate_tone_fits_no_false_image`` (a tone at
       bin 128 gives a quiet window, and a false gain when pairs 126 and 127
       are fitted). A tone at bin 126.5 (0.7 of full scale, 100 fs of skew)
       leaves 2% of the pair power in the fitted pairs, all of it its own
       leakage into pairs 124 and 125. Before the one-eighth rule it posted
       1,120 fs of skew and a gain of -0.036 over 16 frames (1,133 fs over
       128), as a floating-point fit of the same samples does. With the rule
       it is held in windows of 16 and 128 frames
       (``test_quarter_rate_leakage_is_held``), and case ``quarter_leak``
       expects two quiet windows with the results held. The RTL matches that
       case bit for bit in bench run ``tones`` when it takes the place of
       ``tone_skew``, though no bench run lists it yet.
       ``test_an_eighth_of_the_pair_power_posts`` and
       ``test_under_an_eighth_of_the_pair_power_is_held`` put a window at
       exactly one eighth (posted) and one unit of power past it (held). A sweep
       took single tones at bins 118 to 138 in steps of 0.1 over 16 frames
       and 0.5 over 128, with up to three phases, SCALE 0x0FF and 0x0FC, FIT
       2 to 125, 2 to 120 and 100 to 125, and white noise of 0.2% and 1% of
       full scale. Of 290 posted windows whose fitted pairs held under 10% of
       the pair power, 252 read more than 18 fs of false skew or 0.001 of
       false gain, up to 20,761 fs and 0.52 (bins 127.5 and 128.5, shares of
       0.09%). The rule holds all 252, and no other case changes. Open in
       part: a tone at bin 125.5 or 130.5 keeps half its power in the fitted
       pairs, so the rule does not hold it, and it still reads 75 to 123 fs
       of false skew in the sweep. The error follows the tone's phase. With
       100 fs injected and twelve phases over 16 frames it runs from 2 to
       132 fs, and over 128 frames the sweep read up to 151 fs.
   * - The single-tone fallback counts the held bandwidth term twice.
     - serious
     - The fallback takes the held bandwidth term out of the real cross sum.
     - bench run ``singular`` (case ``tone_centred`` holds a nonzero a2).
   * - A window without power divides zero by zero and posts the result.
     - serious
     - Quiet windows (``S0`` under 256, ``L2`` zero or ``8 S0 < PT``) keep all
       results, post nothing on the coefficient port and are flagged.
     - bench run ``singular`` (case ``quiet``).
   * - A core reset alone can make the fabric see a new result request,
       because the cleared toggle and the reset state cross separately.
     - serious
     - A side entering reset raises its reset state and holds its toggles for
       16 core or 2 fabric cycles before clearing them.
     - bench run ``core_reset``. Weakness: RTL simulation has no random
       synchronizer delay, so that run cannot show the race itself. A unit
       bench of the packet unit with a jitter model of the synchronizer did
       show it with the hold removed, but that bench is not in the project.
   * - Replacing an unsent estimate can change a status packet that has
       started.
     - serious
     - A packet is frozen from its first ``sts_valid`` until its last word. A
       newer estimate waits in a pending register, where replacement and drop
       counting happen.
     - bench run ``config``.

Findings on the pipeline ranks
------------------------------

The review of the FFT and cross-product pipeline plans found one serious and
five minor faults. It worked through the frame schedule, the scale bits, the
saturation tags, the bank mapping and the accumulator cases without a fault.
Its schedule took the window at three cycles, where the RTL has two, so every
unit starts one cycle earlier than in that count. BF5 then takes its scale bit
7 cycles before the tag entries shift (6 in the review) and BF6 2 cycles after
(3 in the review), and the spectrum buffer sees its protocol 5 cycles earlier
in the slot than with the old ranks (4 in the review). The bench and
``make bank-order`` run on the RTL as built. The rows below rest on trial
``v13`` at the clock tree with placement parasitics. The routed figures come
from the closing run and are given in its run record.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - A registered table index would drive both table decoders directly, at
       68 to 91 sinks a bit in a trial synthesis (16 to 49 with one index
       register per half of the split's table), and a single swap register
       about 56.
     - serious
     - The fold stays between every register and its table: behind
       ``index_in`` in the window, behind the angle register (TW1, TW2) or
       the position copy (TW3) in the twiddles, and behind the two position
       copies in the split. The table swap is not registered. Counted through
       buffers and inverters in the synthesized netlist, no flop that the
       change adds or moves drives more than 36 sinks.
     - the fanout report (``make fanout``) on the placed database of
       ``v13``: no FFT or accumulator flop over 48 (``position_cos[7]`` at
       46). It fails on ``u_regress/a_valid`` alone, a regression flag at 62
       sinks, which now has a copy for each half of the pair-power sum. The
       fanout report of the closing run.
   * - TW3's digit rank was estimated from the twiddle average, but TW3's
       table paths are 8 to 10 points shorter than TW1's, which could put
       the rank at 64 to 76%.
     - minor
     - TW3 registers no angle. Its digit rank starts at its position copy and
       holds the twiddle exponent, the fold, the table read, the swap, the
       recoding and the part signs.
     - the stage report (``make stage-report``) on the clock-tree database of
       ``v13``: TW3's digit ranks at 82.3 to 84.0% (TW1 77.8 to 81.9%, TW2
       77.3 to 79.8%). The stage report of the closing run.
   * - The window's second coefficient copy adds only a swap to a table rank
       of 63 to 64%, so it would land at 65 to 68%.
     - minor
     - No coefficient register is left. Each sample's rank reads the table,
       recodes the sample and forms the product rows (``tree_rows``).
     - the stage report on ``v13``: ``g_sample(0).tree_rows`` at 94.2% and
       ``g_sample(1).tree_rows`` at 90.8%. The stage report of the closing
       run.
   * - The round ranks gain too little depth with the wider adds, so the
       window's ``data_out`` would sit at 61 to 75% and the twiddles' at 67
       to 76%.
     - minor
     - The last carry-save levels move into the round ranks. The window
       registers six rows and reduces them in three levels in front of the
       add, and each twiddle registers three rows and does the last level in
       front of the add.
     - the stage report on ``v13``: window ``data_out`` at 94.4%, twiddle
       ``data_out`` at 80.2 to 81.5%. The bench passes 15 of 15 items bit
       for bit, with runs ``tones`` and ``saturation`` among them. The stage
       report of the closing run.
   * - The plan gave no report groups. New registers would match no pattern
       and go unjudged, removed ones would leave patterns that match
       nothing, and the fanout report would class new datapath registers as
       control.
     - minor
     - The stage report names the window table and product rows, the window
       round, the twiddle and split table with Booth digits, the twiddle
       product rows and the twiddle round, and lists operand copies, tags
       and control without judging them. The fanout report's datapath list
       names the window rows, the twiddle rows and the operand copies and
       drops the removed registers.
     - the stage report on ``v13`` passes with every pattern matched. The
       fanout report on ``v13`` still had the old list and printed 19
       datapath patterns that match no flop. The list has been corrected
       since, and the fanout report of the closing run checks it.
   * - A multiplier bit is also the sign of its Booth digit, so the ``y``
       operand copies drive the sign gates of their row as well, and reach
       up to 102 sinks when synthesis folds the recoding into the product.
       ``g_term(*).y`` was not in the fanout report's datapath list.
     - minor
     - The recoding stays a module of its own (``tical_xspec_booth``) between
       the operand copies and the product, and ``g_term(*).y`` is datapath
       beside ``g_term(*).x``.
     - the fanout report on the placed database of ``v13``: no accumulator
       flop over 48 (the ``y`` copies at up to 31 sinks on the placed trial
       of the accumulator plan). The fanout report of the closing run.

Findings on release 1.0
-----------------------

The first change to release 1.0 is a functional ECO (release 1.1). Its row
below was reviewed by one reviewer who had only the requirements, the
specification and the change. The reviewer's findings and what followed are
listed under the row.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - At the reset configuration (FIT 0x00007D02, pairs 2 to 125) a single
       tone at bin 125.5 or 130.5, within the 8 bins of a quarter of the
       sample rate that the integration notes rule out, keeps half its power
       in the fitted pairs and posts its own leakage as false skew with no
       flag (the specification, Regression, gives the worst that the
       quarter-rate sweep found at KMAX 125).
     - serious
     - The reset KMAX is 117 (FIT 0x00007502), so every single tone within 8
       bins gives quiet windows at the reset configuration (specification,
       Regression). It is an ECO on release 1.0's final database: bit 3 of
       ``reg_kmax`` and of its core copy ``cfg_kmax`` change their reset
       value.
     - the quarter-rate sweep over bins 116 to 140 (specification,
       Regression: ``python3 model/quarter_report.py``);
       model tests of tones at bins 125.5 and 130.5 over 16 and 128 frames at
       both ranges, of a tone and a multitone at the new range against the
       old one; bench run ``spacing`` (case ``quarter_reset``: a posted
       window, then two quiet ones with its results held, FIT never written);
       sign-off level ``tical_eco1`` on the ECO's layout.

The review of the change gave these findings:

* Serious: the 128-frame figure of the sweep (132.7 fs) was below what a new
  model test asserts (over 140 fs), because that sweep took 12 phases. The
  sweep now takes 36,000 phases a bin at both window lengths; the
  specification (Regression) gives what it finds and says that its figures
  are not bounds.
* Serious: the sweep stopped at bin 118, where the worst figures lay. It now
  covers bins 116 to 140 at every KMAX from 116 to 125.
* Serious: the change as reviewed did not hold the ECO's layout stage, its
  sign-off level or a result. They are ``eco/eco1.tcl`` with
  ``eco/cones.py``, level ``tical_eco1`` and the release record of 1.1.
* Serious: nothing tested normal estimation at the new range. Case
  ``quarter_reset`` now posts a window before the two quiet ones, so the
  held results are not zero, and model tests hold a tone and a multitone at
  pairs 2 to 117 to the old range and to a floating-point fit. No bench case
  runs a dense signal at the new range.
* Minor: the cost was not stated. The integration notes now give the pairs
  left out, the highest fitted frequency and the tone at bin 118.
* Minor: a fabric reset alone brings FIT back to pairs 2 to 117. The
  integration notes say so. No bench run checks the core's range after a
  fabric reset alone.
* Minor: the choice was thinly argued. The run record of the ECO gives the
  sweep for KMAX 116 to 125 and for the share rules at both ranges. A fixed
  exclusion of pairs 118 and up was not taken, because it changes the
  regression's pair selection, where this ECO changes two register inputs,
  and it would take the range from software.
* Remark: "first side lobe" was the wrong term for the neighbouring bin, and
  the quiet claim rested on the sweep alone. The specification now names
  the bin and gives the bound (2.5 bins from pair 117).
* Remark: the test that only ``quarter_reset`` runs at the reset range stays,
  since no second case was added.

Findings on release 1.2
-----------------------

Release 1.2 fixes three faults of release 1.1 in one new layout: posts that
came closer than 4,096 cycles when the solve time changed between windows,
a scan enable that no mode timed, and control flops that reached 49 sinks
with the scan input that stitching adds (runs/release-1.2.rst). One
reviewer who had no part in the change read the RTL and constraint diffs
against the specification and worked cases through them.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - Case ``quarter_reset``, the only case at the reset fit range with FIT
       never written, ran in bench run ``reset_fit`` of level
       ``tical_eco1`` alone. With that level out of the build and sign-off
       allowing 12 bench runs, no run called it.
     - moderate
     - Bench run ``spacing`` starts with it, right after the power-up reset.
     - bench run ``spacing``

The reviewer found no way for two posts to come closer than 4,096 cycles: a
window's sums arrive only with its last frame, at least 4,776 cycles after
the previous window's last slot start, and a core reset clears the state and
the solve counter together. The split register takes were found equivalent
to the whole-word takes, and OpenSTA on the clock-tree database showed the
shift constraints time ``scan_en`` in both domains, with no path cut but the
other clock's launch. As a remark, the regression's clock gate now stays
open for up to 560 more cycles a quiet window and about 250 a singular one.

Findings on the release 1.3 power plan
--------------------------------------

The power-recovery plan for release 1.3 (run record of 2026-12-27, power by
unit) was read by one reviewer who had only the requirements, the
specification, the plan and the power report. No RTL has changed yet, so
each row is covered by the plan as it now stands and by the checks that
release 1.3 must add.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - The 60.0 mW target is met by gating the SRAM clocks alone (78.64 to
       about 59.1 mW), which removes only clock-pin charge of the SRAM
       models. By the requirements' 1.5 mW an SRAM, the block's estimated
       power (31.85 mW of logic and clock plus 12.0 mW) does not fall.
     - serious
     - A second target, logic and clock at most 28.5 mW from 31.85 mW, from
       candidates 2 and 3. Candidate 1's saving is stated as the models'.
     - the plan's Proposed target; ``make power-units`` gives both figures
   * - The flow takes every SRAM clock pin off its net before the tree and
       feeds it from the nearest register leaf's net. With a gate in each
       wrapper that step ties the pins back to the ungated tree, and all 12
       pins pulse in every cycle again (78.74 mW).
     - serious
     - The step puts the leaf buffer in front of each gate and leaves the
       pin on the gate's output. A check fails where an SRAM clock pin is
       not driven by its own gate.
     - candidate 1's cost in the plan; the SRAM clock domains of
       ``make power-units``
   * - The FFT delay RAMs access one row every second front-gate pulse, so
       their enables pulse in 0.473 of cycles while ``ren`` is high in 0.501.
       An assertion that the gated clock pulses in every cycle with the
       enable high would fire in about 530 workload cycles, and the saving
       there is 5.41 mW, not 5.10.
     - moderate
     - The assertion compares the gated clock with the parent clock and the
       enable together. The saving is given as 5.10 to 5.41 mW.
     - candidate 1's verification in the plan
   * - A mutant that holds one new gate's enable high changes power only
       (up to 2.86 mW) and passes every data check of the bench.
     - moderate
     - An assertion in each RAM wrapper, left out of synthesis, so that the
       sign-off bench's RTL runs see it.
     - candidate 1's verification in the plan
   * - The spectrum bank order check samples the bank pins on the bank's own
       clock pin. Gated by ``ce``, a dropped enable and a skipped word
       leave no edge, so a skipped read passes.
     - moderate
     - The probe samples the pins on every edge of the bench's ``clk``.
     - candidate 1's verification in the plan
   * - Candidate 2's 32-to-1 read multiplexer with a binary pointer puts 512
       select pins on one pointer bit, against the fanout limit of 48.
     - moderate
     - A one-hot rotating read pointer with an AND-OR multiplexer, 32 sinks
       a bit. Fanout is listed among candidate 2's risks.
     - candidate 2's cost in the plan
   * - Candidate 3's tree share was given as 1.4 mW; the groups' own tree
       figures give 1.16 mW. The accumulator RAMs' read duty rises with the
       window (0.452 at 128 frames), against "the SRAM duties per frame are
       as they are".
     - minor
     - Candidate 3's ceiling is 2.2 mW, counted as 1.0 mW. The window's
       effect is listed among the plan's weaknesses.
     - the plan's candidate 3 and weaknesses
   * - Once release 1.3's limits change the lock, ``make signoff`` of the
       old commit fails its lock item, and nothing compares a rebuild's
       tools with the recorded ones. Tags do not land, only the main line.
     - moderate
     - Each release record holds the full commit, the tool versions and a
       hash of each limits file. A rebuild is judged against its own
       commit's limits and reported as not exact when the tools differ.
     - the plan's How the repository carries releases
   * - Release 1.3 is a new implementation with no [frozen] table, so "keeps
       the LEF" is claimed for every candidate and checked for none.
     - moderate
     - Release 1.3's sign-off level gets a [frozen] table of ports, pin
       shapes, pin order and outline, started from release 1.1's final
       database as its recorded commit rebuilds it.
     - the plan's How the repository carries releases
