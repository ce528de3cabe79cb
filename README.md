# Shortwing-TICAL

Shortwing-TICAL estimates the gain, sample-time skew and bandwidth mismatch of
a two-way interleaved converter from the image that the mismatch puts into the
spectrum. It is one flat hard macro, `tical`, on ASAP7 at 1.0625 GHz (941 ps at
SS), with eight SRAM macros. Frames of 512 samples are windowed and
transformed by a streaming real FFT, read back as mirror pairs, accumulated
over 16 to 128 frames, and fitted by a regression unit that posts the three
estimates on the coefficient port and as status packets.

![layout](doc/layout.png)

The picture is the final database of release 1.2, run `r12` (macros in dark
grey; FFT orange, regression purple, accumulator red, packets brown, capture
blue, spectrum buffer green, clock and repair buffers light grey), drawn by
`scripts/layout_picture.py`.

**Status.** Release 1.2 is a new layout of the sources in the tree, which
fixes three faults of release 1.1 (runs/release-1.2.rst):

- Every window now posts exactly 564 cycles after its moment check, 1,244
  cycles after the slot start of its last frame, whatever the solve did, so
  posts are never closer than 4,096 cycles. On release 1.1 a full fit
  followed by a singular fit posted 3,849 cycles apart. Bench run `spacing`
  fails on release 1.1's RTL and passes on 1.2's.
- Shift mode leaves `scan_en` free, so its network to all 12,373 scan
  enables and clock-gate test enables is timed from the port on both clocks
  (`make scan-enable`: setup +2,087.3 ps at SS, hold +13.2 ps at FF).
- The fanout report counts scan inputs, and every 24-bit register take has
  two half copies, so no control flop drives more than 48 sinks with the
  scan input that stitching adds (worst 47).

Run `r12` laid the release out once from a clean clone of 13f7b86
(`make finish` at 8 threads); the later commits change no stage input, so
the same databases serve every sign-off below (runs/release-1.2.rst).

- A first `make signoff`, at 38caeab, failed on crossings, constrained and
  record, all three from shift mode's free `scan_en`: the reset crossings
  were listed for func alone, the cross-domain launches were cut instead of
  bounded, and the record was release 1.0's. Each is fixed since.
- `signoff run signoff/tical.toml --record` at 0fad134 gave SIGNOFF PASS
  (28 passed) and renewed the level's record in runs/signoff.csv.
- `signoff run signoff/tical.toml --release` at f1f643c gave SIGNOFF PASS
  (29 passed, the record 18 of 18), so release 1.2 is signed off.
- `make signoff` of f1f643c in the run's clone (flow stages up to date)
  gave SIGNOFF PASS (29 passed) and every own check passed (floorplan, four-state reset run, scan shift and its self-test, bank order over 12 bench runs, fanout, SLVT share, stage window, clock report, scan enable); it ended with "make signoff: every check passed".

Releases 1.0 and 1.1 stay signed off at their commits: release 1.0 from the
release run (b27cb1f), release 1.1 from run `rel11b` (5a2c73e), which rebuilt
both byte for byte (runs/release-1.0.rst, runs/release-1.1.rst). The ECO
scripts and patch of release 1.1 stay in `eco/`, outside the build and CI;
they run at 0dab5e6, the last commit whose `rtl/` holds release 1.0
(`eco/eco1.mk` is that commit's `mk/eco1.mk`).

## Targets and results

Release 1.2 figures are from run `r12` (flow at 13f7b86, sign-off at 0fad134 and f1f643c); release 1.1 figures
from run `rel11b`.

| target | specification | release 1.2 | release 1.1 |
|---|---|---|---|
| post spacing | at least 4,096 cycles, one solve time | every window 564 cycles after its moment check; bench run `spacing`: posts 4,096 apart at one frame a slot, each 1,244 cycles after its slot | 3,849 cycles apart after a full and a singular fit (fails the same run) |
| core clock after the tree and repair | met at SS | setup +0.62 ps, hold +15.0 ps, placement parasitics | setup +0.59 ps, hold +15.0 ps (release 1.0) |
| core clock at global route | met at SS | setup +0.32 ps, TNS 0, no overflow, 19.8% usage | -3.85 ps (release 1.0) |
| detailed routing | clean | 27,248, 3,181, 2,100, 68, 12, 7, 7 and 0 router violations after iterations 0 to 7 (44.8 min, 32.6 GB at 8 threads) | release 1.0 clean in 49.3 min; ECO route clean |
| ECO stage | routed layout judged on its own extraction | round 1 found nothing to repair (setup +9.4 ps, hold +4.5 ps) | 20 cells added, 6 removed |
| routed timing | met in every mode at SS, TT and FF | func setup +9.4 ps at SS, +269.9 ps at TT, +326.9 ps at FF; hold +4.5 ps at FF, +11.7 ps at TT, +14.2 ps at SS; shift setup +452.6 ps at SS and +622.1 ps at FF, hold as func | func setup +14.4 ps at SS, hold +7.7 ps at FF |
| scan enable | timed in shift at both corners | 11,985 endpoints on `clk` and 388 on `fab_clk`; setup +2,087.3 ps (SS) and +3,584.9 ps (FF), hold +103.3 ps (SS) and +13.2 ps (FF) | timed in no mode |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed, 5 not applicable) in `make signoff` of f1f643c and with `--release` (record 18 of 18); SIGNOFF PASS (28 passed) in the record run at 0fad134 | SIGNOFF PASS (30 passed) in `rel11b`, and with `--release` |
| static IR drop | under 3% per rail | 2.31% (16.1 mV) | 2.30% (16.1 mV) |
| clock tree at sign-off | clock-pin slew at TT at most 60 ps, port registers within 5% of the period | clock-pin slew 54.3 ps at TT, port registers within 29.7 ps of their mean at SS, skew 83.8 ps, latency 346 ps at SS | 46.6 ps, 26.4 ps, skew 85.7 ps, latency 348 ps |
| clock tree, own report | every clock-network pin within 75 ps at SS and FF | 74.6 ps at SS (a LIFO register's clock pin, 0.4 ps inside the limit), 45.5 ps at FF; register arrivals 90.2 ps apart at SS; the same in shift mode, with no unclocked sink | 65.7 ps at SS, 49.1 ps at FF (func only) |
| stage window | every FFT and cross-product stage within 70% to 100% of the period, routed | all 106 stages, lowest `u_fft/u_tw2/ir_negative` 74.6%, highest `u_fft/u_split/pair_data` 97.0% | all 106 stages, 73.9% to 97.0% |
| control fanout | at most 48 sinks, through buffers, after routing | no control flop over 48 with scan inputs counted (worst 47); the self-test fails with 49 gate inputs and with 49 scan inputs added | 18 flops at 48 without their scan input (49 with it) |
| sustained rate | one frame per 512/width cycles | 256 cycles a frame at width 2 | the same |
| bit-exact with the model | every case | 12 of 12 bench runs, 20 cases (new: cases `post_singular` and `post_limit` in run `spacing`, which also runs `quarter_reset` at the reset FIT) | 12 of 12 bench runs, 18 cases |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20; survivors 5, 14, 18 and 95 as before | the same |
| coverage | 90% of lines and branches | 98.98% of lines, 98.27% of branches | 98.96%, 98.18% |
| gate-level simulation | every run, random and all-ones starts | 24 of 24 on the synthesized and final netlists | 24 of 24 |
| equivalence, crossings, structure, lvs, electrical, drc, grid, macros, placement | pass | pass (drc: 0 beyond a stock block's) | pass |
| no control output unknown after reset | four-state run | passes on the RTL and the synthesized netlist | the same |
| scan | 16 chains, every flop | 16 chains (15 of 794 or 795 flops on `clk`, 388 on `fab_clk`) flushed on the final netlist; self-test fails on a swapped and a cut chain | all 16 chains flushed |
| cells | about 53,000 (limit 106,000) | 97,573 synthesized, 100,192 placed standard cells, 12,302 registers | 97,541, 100,003 |
| outline | 3:2 at 56% starting utilization | core 218.052 x 145.260 um, 56.3% at start, 60.5% final | the same outline, 60.4% |
| SLVT share | at most 28% | 0.2% (225 of 100,192) | 0.4% (354) |
| power | | 78.85 mW on the workload (46.79 mW of it the SRAMs, an estimate; clock network 9.89 mW) | 78.64 mW |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | 11 views built and read back: model arcs within 4.28 ps (SS) and 2.00 ps (FF) of the block's own paths, SDC views equal to the source constraints; top-level trial of four instances passes (setup 244.1 ps, hold 61.2 ps) | 11 views built and read back |

## Closed and open

Closed: the specification with its bank mapping (with a worked frame),
pipeline ranks, reset lengths, post time, clock-tree plan, frozen outline,
clean-tone skew floor (from the model's floor report at 82950d9) and
quarter-rate false skew (from the model's quarter-rate report at 37d8e72);
the interface specification and the integration notes; the design review
table, including the reviews of the pipeline change, the ECO and release
1.2; the bit-exact model and its cases; the RTL of every unit at full size;
the self-checking bench, with the post-spacing run; the constraints of both
modes, with `scan_en` timed in shift; the flow through detailed routing and
the ECO stage on the designed floorplan and power grid; the hand-off views
with their read-back check and a top-level trial of four instances; the own
checks (four-state reset run on RTL and netlist, scan shift simulation,
spectrum bank order, control fanout with scan inputs, SLVT share, stage
report, clock report, scan enable, floorplan check), each seen to fail on a
bad input; releases 1.0 and 1.1 signed off at their commits; release 1.2 as
one new layout (`r12`) with its record renewed, views rebuilt and read back, and its power by unit; the power and area of release 1.1 by unit
(`make power-units`), and the release 1.3 power plan with its design review;
and CI.

Open, and weaknesses found:

- Release 1.3 is a plan only (run record of 2026-12-27 on power by unit,
  with release 1.1's figures). Its first candidate, gating each SRAM clock
  pin by its enable, saves 19.7 to 20.0 mW only under the SRAM models, which
  charge the clock pin whatever the enables, and by the requirements' 1.5 mW
  an SRAM it saves nothing on silicon. It also needs the flow's SRAM clock
  step and the bank order probe changed first. The other candidates' savings
  are estimates without a trial. Mutant survivors 13 and 95 are power-only
  mutants that the bench cannot see today.
- The power split reads sign-off's per-instance power and pin activity of
  the workload; it computes no power of its own, and glitch power is in no
  figure. On release 1.2 it gives 78.85 mW, within 0.2 mW of release 1.1 in
  every unit (runs/reports/power_units_r12.txt).
- Single tones near a quarter of the sample rate read false skew at the
  reset fit range (in the sweep, tones at bins 116 to 118.05 and 137.95 to
  140 post) and at any range that software widens towards pair 125. The
  specification (Regression) gives the worst that the model's quarter-rate
  sweep found at each KMAX from 116 to 125
  (`python3 model/quarter_report.py`, output in
  runs/reports/model_quarter.txt), and says how far its finest step still
  moved them: they are not bounds, and a finer sweep may find more. The
  report forms its windows from one frame model run per grid phase; it
  recomputes only a sample of 2,166 windows through the model's own path
  (no difference found), and its sum for windows that could clamp was never
  taken, since none could.
- The clean-tone skew floor (specification, Results and constants) comes
  from a model sweep of 36,000 phases in steps of 0.01 degree. Its extremes
  are not bounds: at three of four settings they widened from steps of 0.1
  degree to 0.01 degree (at 0.7 of full scale, -27.5 to +3.9 fs, then -33.3
  to +9.8 fs).
- The RTL was not simulated at the phases of either sweep; the bench
  matches the model bit for bit on its own cases only.
- No bench run checks the core's fit range after a fabric reset alone, and
  no bench case runs a dense signal at the reset range (model tests cover
  it). The core-side reset value of `cfg_kmax` is overwritten by the first
  configuration snapshot before ENABLE can be set, so no run observes it
  (read from the RTL, not simulated).
- The bench counts cycles on the falling clock edge, and in sign-off's seed
  of run `spacing` the Verilator build skipped one falling edge while the
  design saw every rising edge, so the bench's cycle numbers ran one behind
  from there. Run `spacing` now measures its latencies from simulation time.
  Other checks still use the counter: the workload run's post spacing, the
  capture-phase waits that place frames, the reset runs' target cycles and
  the zero-frame timing of run `config`. The bench's `now_ps()` reads whole
  nanoseconds in this Verilator, so the guard in `set_fab_rst` against a
  fabric reset change on a `fab_clk` edge never fires.
- Bench run `spacing` places each frame in the beats that the core captures,
  with random beats between, rather than playing one continuous record.
  Only b1 reaches its limit in a bench case, and only case `power_r2` has
  four normalization shifts (the longest solve).
- The regression's clock gate stays open through the post wait, up to about
  560 cycles more for a quiet window and 250 for a singular one. The
  workload is made of full fits, so its power figure barely moves.
- `make scan-enable` takes the first path that the timer returns for each
  clock and check as the worst. That holds while every path to one capture
  clock falls in one sorted path group; a second group (for example a
  clock-gating group) could hide a worse path. This is read from the
  script, not tried on such a design.
- `scan_en` reaches its scan enables through a chain of repair buffers
  about 4 ns long at SS. Shift timing is met with 2 ns to spare, but a tree
  would be the usual build.
- The regression keeps its own carry-save tree and Booth rows beside the
  FFT's. With the FFT's modules (b5310d4) the regression grew by 19% and
  setup at placement read -768 ps, so the change was reverted; flattened
  (trial `merge`, branch `shared-multipliers`) it matched at the clock tree
  and global route, and needs a full run through sign-off.
- The four-state run is weak as a reset check: with each of the 138 reset
  assignments deleted in turn, the RTL run caught 4 (`make xcheck-selftest`
  keeps two bad copies that it fails on).
- The mutant that `late_enable` kills is only reachable with a fabric clock
  held for about 220 core cycles, outside the 250 MHz of the specification.
- The pair case with independent tones in both bins of a pair
  (`pair_loaded`) passes bit for bit but reads gain and skew far from the
  injected values, which the integration notes state as an input condition.
- A top that times the block from its models with ideal clocks must keep
  hold margin at the block's inputs (doc/integration.rst, top-level trial);
  on the 1.2 views the trial reads -3.0 ps with the clock-tree spread taken
  off (-15.6 ps on 1.1's).
- No [frozen] check compares release 1.2 with 1.1: release 1.1's database
  is not on this machine. Ports, the pin script, the outline and the
  floorplan are unchanged in the sources.
- `eco/cones.py` proposes matches by random simulation and takes only those
  that z3 proves; it needs z3 on the machine. The ECO's layout scripts
  repeat the net list and routing steps of `flow/eco.tcl`.
- `FFT_WIDTH` stays 2, with the outline sized and frozen for it.

## Tools and commands

The project needs the installed `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with numpy and pytest, and GNU patch. The
ECO scripts of release 1.1 in `eco/` also need z3. Only a `signoff` verdict
of SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make test` | model tests, then `signoff run signoff/tical.toml --only lock,design,bench,coverage,mutants` |
| `make cases` | regenerates every case from the reference model and fails if a committed case file changes |
| `make ci-flow` | synthesis, floorplan and global placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply, then the floorplan check |
| `make early` | `signoff run --early` on the placed database |
| `make place`, `make cts`, `make route` | the flow through detailed placement, the clock tree, or detailed routing |
| `make finish` | the ECO stage on the routed database in rounds (each extracts in a session of its own, repairs hold to 10 ps and setup and slew where that view shows a violation, and routes only the changed nets), then fill, the final report and the GDS |
| `make signoff` | the flow from a clean checkout to GDS, then `signoff run signoff/tical.toml` and every own check; it fails if any of them fails |
| `make views` | the hand-off views of a finished run: GDS, abstract LEF, Liberty models at SS and FF, netlist, SPEF and SDC of each mode at each corner, then `make views-check` (doc/integration.rst) |
| `make views-top`, `make views-top-selftest` | four instances placed in a 2x2 array and timed from the LEF and SS model alone in one OpenROAD session; the self-test must fail on a LEF without a pin, a model without arcs, an overlap and an instance outside the die |
| `make views-check-selftest` | the view read-back must fail on a LEF and a model without a port, the SS model in place of the FF one, and SDC views with a source line or a missing input delay |
| `make eco-trial` | ECO round 1 again on a copy of a finished run's routed input, with a router report naming one net, so that the round repairs and routes; it fails on a DRT-1231 stop, the fallback or a router violation |
| `make power-units` | sign-off's workload power split by unit, FFT group, SRAM instance and clock-gate domain, with cells and area beside the planned sizes, the SRAM models' charges and duties, and the registers' clock and data activity; it fails unless the rows add up to sign-off's power figure and placed cell count |
| `make power-units-selftest` | the power split must fail on rules and on a power table that leave the regression out |
| `make xcheck scan-sim bank-order fanout slvt stage-report clock-report scan-enable` | the own checks (four-state reset run on RTL and netlist, scan shift, spectrum bank order over every bench run, control fanout with scan inputs, SLVT share, stage budget, clock tree, shift timing of `scan_en`) |
| `make xcheck-selftest bank-order-selftest scan-sim-selftest fanout-selftest scan-enable-selftest` | the own checks' self-tests on bad copies |
| `python3 model/quarter_report.py` | the quarter-rate sweep of the specification (Regression) on the reference model, to standard output; 137 minutes on 15 processes at its 36,000 phases a bin (`--phases 3600` sweeps 3,600); it exits 1 if its self-check finds a window that the model's own path computes otherwise. CI does not run it |
| `bash .ci/run` | what CI runs |

In run `r12` the stages took, at 8 threads: synthesis to global route
34 minutes, detailed routing 45 minutes (32.6 GB), the ECO stage, fill, the
final report and the GDS about 13 minutes, 1 hour 32 minutes in all.
The record run of the sign-off took 41 minutes at `-j 4`, beside the
views (17 minutes) and a CI rehearsal. In the release run the stages of
release 1.0 took 2 hours 37 minutes with its sign-off and own checks
(runs/release-1.0.rst).

CI (`.ci/run`) was rehearsed on a clean clone with an empty HOME and a
plain system PATH at 0fad134, f1f643c, ff0c7fa, a7e1d90 (a clone whose
tree equals a7e1d90), 91dfbf3, b8a1cf6 and b0954dc: it passed each time,
in 18.8, 19.7, 19.5, 21.9, 26.1, 22.6 and 23.0 minutes. The commits after
b0954dc change this README only.

`build/` should be a link to a cache folder (for example
`ln -s /var/cache/tical/build build`); it is never committed.
