# Shortwing-TICAL

Shortwing-TICAL estimates the gain, sample-time skew and bandwidth mismatch of
a two-way interleaved converter from the image that the mismatch puts into the
spectrum. It is one flat hard macro, `tical`, on ASAP7 at 1.0625 GHz (941 ps at
SS), with eight SRAM macros. Frames of 512 samples are windowed and
transformed by a streaming real FFT, read back as mirror pairs, accumulated
over 16 to 128 frames, and fitted by a regression unit that posts the three
estimates on the coefficient port and as status packets.

![layout](doc/layout.png)

The picture is the final database of the release run (macros in dark grey;
FFT orange, regression purple, accumulator red, packets brown, capture blue,
spectrum buffer green, clock and repair buffers light grey), drawn by
`scripts/layout_picture.py`.

**Status.** Release 1.0 is the final database of the release run: `make
signoff` on a clean clone of b27cb1f with an empty build folder, every stage
at 8 threads and no commit pulled in. That one `make signoff` gave
**SIGNOFF PASS** from the sign-off command on its first run (29 passed, 5
not applicable) and a pass from every own check ("make signoff: every check
passed"), and `signoff run signoff/tical.toml --release` on its database
gave **SIGNOFF PASS** as well (29 passed, 5 not applicable;
runs/release-1.0.rst), so release 1.0 is signed off. The release run repeats the
closing run of 7e70c86 (runs/2026-12-26-closing-run.rst): the RTL is the
same, and the placed, routed and final databases and the final netlist are
byte-identical to that run's, the GDS and SPEF apart from their dates. The
RTL is the rebalanced pipeline of the window, twiddles, split and cross
products (runs/2026-12-26-stage-window.rst), the regression unit's share rule
and the fanout copies; the core is 218.052 x 145.260 um and the die 222.372 x
149.580 um (33,262 um^2), as frozen. The figures below are from the release
run at b27cb1f; the commits after it add the ECO trial target, the views'
top-level trial and documents, and change no input of a stage.

## Targets and results

All figures are from the release run unless another run is named.

| target | specification | measured |
|---|---|---|
| core clock after the tree and repair | met at SS | setup +0.59 ps, hold +15.0 ps, placement parasitics |
| core clock at global route | met at SS | setup -3.85 ps (TNS -5.0 ps) after the load split, no overflow, 19.7% usage |
| detailed routing | clean | 28,006, 3,275, 2,353, 103, 13, 3, 2, 2 and 0 router violations after iterations 0 to 8 (54.3 min, 32.7 GB at 8 threads; the closing run gave the same counts) |
| ECO stage | routed layout judged on its own extraction, changed nets routed alone | round 1 found nothing to repair: setup +14.4 ps, hold +5.6 ps, no router violation; trial `ecox` on the same input with one net named: 1 hold buffer, 18 nets routed again, clean after 5 passes (24.5 min), no DRT-1231, then nothing to repair (setup +14.38 ps, hold +9.82 ps) |
| routed timing | met in every mode at SS, TT and FF | setup +14.4 ps at SS, +267 ps at TT, +343 ps at FF in func (+439 ps at SS in shift); hold +7.3 ps at FF, +9.0 ps at TT, +12.3 ps at SS in both modes |
| sign-off | SIGNOFF PASS | SIGNOFF PASS on the only sign-off of the release run's `make signoff` (29 passed, 5 not applicable), and SIGNOFF PASS in its release run |
| static IR drop | under 3% per rail | 2.30% (16.1 mV) |
| clock tree at sign-off | clock-pin slew at TT at most 60 ps, port registers within 5% of the period | clock-pin slew 46.6 ps at TT, port registers within 26.7 ps of their mean, skew 85.8 ps, latency 348 ps at SS |
| clock tree, own report | every clock-network pin within 75 ps at SS and FF | 65.7 ps at SS (`clkbuf_sram_6/Y`), 49.1 ps at FF; register arrivals 91.5 ps apart at SS, 43.2 ps at FF |
| stage window | every FFT and cross-product stage within 70% to 100% of the period, routed | all 106 stages, lowest `u_fft/u_tw2/real_rows` 73.9%, highest `u_fft/u_split/pair_data` 97.0% (110 of 162 outside on run `v3b`) |
| control fanout | at most 48 sinks | no control flop over 48 (worst 48) |
| sustained rate | one frame per 512/width cycles | 256 cycles a frame at width 2 |
| bit-exact with the model | every case | 11 of 11 bench runs, 17 cases (new: `quarter_leak`, held quiet by the share rule) |
| spectrum bank order | one pair a cycle, no bank conflict | `spectrum_bank_order` holds in every frame of the 11 runs (`make bank-order`) |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20; the survivors 5, 14, 18 and 95 are argued equivalent, each with a formal miter (runs/2026-12-25-mutants.rst) |
| coverage | 90% of lines and branches | 98.96% of lines, 98.18% of branches |
| gate-level simulation | every run, random and all-ones starts | 22 of 22 on the synthesized and final netlists |
| equivalence, crossings, structure, lvs, electrical, drc, grid, macros, placement | pass | pass (drc: 0 violations beyond a stock block's, 67,893 stock markers) |
| no control output unknown after reset | four-state run | passes on the RTL and on the synthesized netlist (`make xcheck`) |
| scan | 16 chains, every flop | 15 chains on `clk` (one of 793 flops, fourteen of 792) and one of 385 on `fab_clk`; the shift simulation flushes all 16 on the final netlist |
| cells | about 53,000 (limit 106,000) | 97,552 synthesized, 99,989 placed standard cells |
| outline | 3:2 at 56% starting utilization | core 218.052 x 145.260 um, 56.2% at start, 60.4% final |
| SLVT share | at most 28% | 0.4% of standard cells |
| power | | 78.6 mW on the workload (46.8 mW of it the SRAMs, an estimate) |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | 11 views built and read back (`make views`, `make views-check`) |

## Closed and open

Closed: the specification with its bank mapping (with a worked frame),
pipeline ranks, reset lengths, clock-tree plan and frozen outline; the
interface specification and the integration notes; the design review table,
including the review of the pipeline change; the bit-exact model and its
cases; the RTL of every unit at full size; the self-checking bench; the
constraints of both modes; the flow through detailed routing and the ECO
stage on the designed floorplan and power grid, with the cause of the
router's DRT-1231 stops in the ECO route found and removed
(runs/2026-12-26-shared-multipliers-and-eco-route.rst); the hand-off views
with their read-back check and a top-level trial of four instances; the own
checks (four-state reset run on RTL and netlist, scan shift simulation,
spectrum bank order, control fanout, SLVT share, stage report, clock report,
floorplan check), each seen to fail on a bad input; one `make signoff` from
a clean checkout; and CI.

Open, and weaknesses found:

- The ECO stage's incremental route has finished only in trial `ecox`. In
  the closing and release runs round 1 found nothing to repair, so no route
  was needed.
  `make eco-trial` repeats that trial on any finished run, and on the
  release run it passed with the same five router passes.
- The regression keeps its own carry-save tree and Booth rows beside the
  FFT's. With the FFT's modules (b5310d4) the regression grew by 19%, because
  each shared module stays a hierarchy of its own in synthesis, and setup at
  placement read -768 ps, so the change was reverted. With those modules
  flattened into each regression product before synthesis (trial `merge`,
  branch `shared-multipliers`), the area (17,673 um^2) and the timing at the
  clock tree (+0.33 ps) and at global route (-0.62 ps) match the closing
  run. It needs a full run through sign-off before it can replace the
  release RTL.
- The own clock report runs in func mode at SS and FF. Run by hand in shift
  mode on the released database, it reads the same worst slews (65.7 and
  49.1 ps), but OpenSTA passes no clock edge through the clock gates, whose
  test enable that mode holds at 1, so 9,463 gated sinks read unclocked.
  Sign-off's clocks check times both modes and passes.
- The four-state run is weak as a reset check: with each of the 138 reset
  assignments deleted in turn, the RTL run caught 4, and a screen of 85 of
  the rest through a plain synthesis went X at an output in 14. It now also
  runs on the synthesized netlist and fails on the two kept bad copies
  (`make xcheck-selftest`).
- The share rule leaves tones at bins 125.5 and 130.5, which keep half their
  power in the fitted pairs, reading 75 to 151 fs of false skew (design
  review, quarter-rate row).
- The mutant that `late_enable` kills is only reachable with a fabric clock
  held for about 220 core cycles, outside the 250 MHz of the specification.
- The pair case with independent tones in both bins of a pair (`pair_loaded`)
  passes bit for bit but reads gain and skew far from the injected values,
  which the integration notes state as an input condition.
- The own clock report shows register arrivals 91.5 ps apart at SS (73 ps on
  `v3b`); sign-off's clock checks pass.
- The timing models declare `VDD` and `VSS` as plain inputs, and a top that
  times the block from them with ideal clocks must keep 16 ps of hold margin
  at the block's inputs (doc/integration.rst, top-level trial).
- `FFT_WIDTH` stays 2, with the outline sized and frozen for it; a width-1
  variant with a smaller outline is later work.

## Tools and commands

The project needs the installed `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3 with numpy and pytest. Only a `signoff`
verdict of SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make test` | model tests, then `signoff run signoff/tical.toml --only lock,design,bench,coverage,mutants` |
| `make ci-flow` | synthesis, floorplan and global placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply, then the floorplan check |
| `make early` | `signoff run --early` on the placed database |
| `make place`, `make cts`, `make route` | the flow through detailed placement, the clock tree, or detailed routing |
| `make finish` | the ECO stage on the routed database in rounds (each extracts in a session of its own, repairs hold to 10 ps and setup and slew where that view shows a violation, and routes only the changed nets), then fill, the final report and the GDS |
| `make views` | the hand-off views of a finished run: GDS, abstract LEF, Liberty models at SS and FF, netlist, SPEF and SDC of each mode at each corner, then `make views-check` (doc/integration.rst) |
| `make views-top`, `make views-top-selftest` | four instances placed in a 2x2 array and timed from the LEF and SS model alone in one OpenROAD session; the self-test must fail on a LEF without a pin, a model without arcs, an overlap and an instance outside the die |
| `make eco-trial` | ECO round 1 again on a copy of a finished run's routed input, with a router report naming one net, so that the round repairs and routes; it fails on a DRT-1231 stop, the fallback or a router violation |
| `make views-check-selftest` | the view read-back must fail on a LEF and a model without a port, the SS model in place of the FF one, and SDC views with a source line or a missing input delay |
| `make signoff` | the flow from a clean checkout to GDS, then `signoff run signoff/tical.toml` and every own check; it fails if any of them fails |
| `make xcheck scan-sim bank-order fanout slvt stage-report clock-report` | the own checks (four-state reset run on RTL and netlist, scan shift, spectrum bank order, control fanout, SLVT share, stage budget, clock tree) |
| `make xcheck-selftest bank-order-selftest scan-sim-selftest` | the own checks' self-tests on bad copies |
| `bash .ci/run` | what CI runs |

In the release run the stages took, at 8 threads: synthesis to global route
about 37 minutes, detailed routing 54 minutes (32.7 GB), the ECO stage about
4 minutes (one extraction and its judgement), fill, the final report and the
GDS about 6 minutes, the sign-off command 34 minutes at `-j 4`, and the own
checks 25 minutes, 2 hours 37 minutes in all. `make views` took 17 minutes.

`build/` should be a link to a cache folder (for example
`ln -s /var/cache/tical/build build`); it is never committed.
