# Shortwing-TICAL

Shortwing-TICAL estimates the gain, sample-time skew and bandwidth mismatch of
a two-way interleaved converter from the image that the mismatch puts into the
spectrum. It is one flat hard macro, `tical`, on ASAP7 at 1.0625 GHz (941 ps at
SS), with eight SRAM macros. Frames of 512 samples are windowed and
transformed by a streaming real FFT, read back as mirror pairs, accumulated
over 16 to 128 frames, and fitted by a regression unit that posts the three
estimates on the coefficient port and as status packets.

![layout](doc/layout.png)

The picture is the final database of release 1.1, the ECO on release 1.0 of
run `rel11`, which `rel11b` rebuilt byte for byte (macros in dark grey; FFT orange, regression purple, accumulator
red, packets brown, capture blue, spectrum buffer green, clock and repair
buffers light grey), drawn by `scripts/layout_picture.py`. It differs from
release 1.0's picture in 138 bytes of pixels, where the ECO's 20 cells went.

**Status.** Two releases stand. Run `rel11b`, one `make signoff` of 5a2c73e
on a clean clone with an empty build folder, at 8 threads, with nothing
pulled in (runs/release-1.1.rst), rebuilt both byte for byte and signed both
off again. Every sign-off figure equals the earlier run `rel11`'s but the
bench's wall time, and the run ended with "make signoff: every check passed".

- Release 1.0 is signed off (runs/release-1.0.rst). In `rel11b` its placed,
  routed and final databases and final netlist are byte-identical to the
  release run's, and `make signoff` gave SIGNOFF PASS for `tical` again
  (29 passed, 5 not applicable) with every own check passed.
- Release 1.1 is release 1.0 with one functional ECO, the reset fit range
  of pairs 2 to 117 (FIT 0x00007502), so that every single tone within 8 bins
  of a quarter of the sample rate gives quiet windows at the reset
  configuration, where release 1.0 posted up to 151.8 fs of false skew
  (specification, Regression). The patch `eco/eco1.patch` changes a copy of
  the sources; `rtl/`, `model/`, `tb/` and `tests/` stay those of release
  1.0. The layout stage `eco/eco1.tcl` put 20 cells into release 1.0's final
  database, removed 6, moved none and routed the changed nets alone, clean.
  `make signoff` of `rel11b` gave SIGNOFF PASS for `tical_eco1` (30 passed,
  4 not applicable) and every own check passed on the ECO's layout too.
  The level's record in runs/signoff.csv was renewed from `rel11b`'s ECO
  layout (`--record`), and `signoff run signoff/tical_eco1.toml --release`
  on the same database against the new record gave SIGNOFF PASS (30 passed, the record 18 of 18), so release
  1.1 is signed off.
- Where the power goes: of 78.64 mW on the workload, the eight SRAMs take
  46.79 mW (33.69 mW of it their models' clock pins), the FFT's logic
  18.29 mW and the clock network 9.72 mW (`make power-units`,
  runs/reports/power_units.txt). Release 1.2 is planned as a power recovery
  inside the same LEF, with targets of 60.0 mW at sign-off and 28.5 mW for
  the logic and clock without the SRAMs (specification, Power; run record
  of 2026-12-27 on power by unit).

## Targets and results

Release 1.0 figures are from the release run (b27cb1f), which runs `rel11`
and `rel11b` repeated byte for byte; release 1.1 figures are from run
`rel11b` (`make signoff` of 5a2c73e), equal to those of `rel11`. A figure that the ECO left unchanged is given once.

| target | specification | release 1.0 | release 1.1 |
|---|---|---|---|
| core clock after the tree and repair | met at SS | setup +0.59 ps, hold +15.0 ps, placement parasitics | not rerun (the ECO starts from the final database) |
| core clock at global route | met at SS | setup -3.85 ps (TNS -5.0 ps) after the load split, no overflow, 19.7% usage | not rerun |
| detailed routing | clean | 28,006, 3,275, 2,353, 103, 13, 3, 2, 2 and 0 router violations after iterations 0 to 8 (54.3 min, 32.7 GB at 8 threads) | incremental route of the 50 changed and 3 box-edge nets: 315, 97, 89 and 0 violations (29.8 min, 35.2 GB in `rel11b`; 21.5 min in `rel11`) |
| ECO stage | routed layout judged on its own extraction, changed nets routed alone | round 1 found nothing to repair (setup +14.4 ps, hold +5.6 ps); trial `ecox`: clean after 5 passes, no DRT-1231 | 20 cells added, 6 removed, 0 moved or resized, 132 nets rerouted (bounds 20, 6, 0, 213) |
| routed timing | met in every mode at SS, TT and FF | setup +14.4 ps at SS, +267 ps at TT, +343 ps at FF in func (+439 ps at SS in shift); hold +7.3 ps at FF, +9.0 ps at TT, +12.3 ps at SS | setup +14.4 ps at SS, +267 ps at TT, +343 ps at FF in func (+440 ps at SS in shift); hold +7.7 ps at FF, +9.4 ps at TT, +14.0 ps at SS |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed, 5 not applicable) in the release run and again in the `make signoff` of `rel11` and `rel11b`, and SIGNOFF PASS with `--release` in the release run | SIGNOFF PASS (30 passed, 4 not applicable) in `rel11b`'s `make signoff` (and `rel11`'s); SIGNOFF PASS with `--release` against the record renewed from `rel11b` (record 18 of 18) |
| static IR drop | under 3% per rail | 2.30% (16.1 mV) | 2.30% (16.1 mV) |
| clock tree at sign-off | clock-pin slew at TT at most 60 ps, port registers within 5% of the period | clock-pin slew 46.6 ps at TT, port registers within 26.7 ps of their mean, skew 85.8 ps, latency 348 ps at SS | 46.6 ps, 26.4 ps, skew 85.7 ps, latency 348 ps; the tree is unchanged (frozen check) |
| clock tree, own report | every clock-network pin within 75 ps at SS and FF | 65.7 ps at SS (`clkbuf_sram_6/Y`), 49.1 ps at FF; register arrivals 91.5 ps apart at SS, 43.2 ps at FF | 65.7 ps at SS, 49.1 ps at FF; register arrivals 91.4 ps apart at SS, 43.1 ps at FF |
| stage window | every FFT and cross-product stage within 70% to 100% of the period, routed | all 106 stages, lowest `u_fft/u_tw2/real_rows` 73.9%, highest `u_fft/u_split/pair_data` 97.0% | all 106 stages, 73.9% to 97.0% |
| control fanout | at most 48 sinks | no control flop over 48 (worst 48) | no control flop over 48 |
| sustained rate | one frame per 512/width cycles | 256 cycles a frame at width 2 | the same |
| bit-exact with the model | every case | 11 of 11 bench runs, 17 cases | 12 of 12 bench runs, 18 cases (new: run `reset_fit`, case `quarter_reset` at the reset FIT) |
| false skew near a quarter of the sample rate at the reset FIT | no unflagged reading above the worst tone 8 to 10 bins away | 151.8 fs (bin 125.5), against 12.6 fs 8 to 10 bins away | every tone within 8 bins quiet; 19.1 fs 8 to 10 bins away (runs/reports/eco1_sweep.txt) |
| spectrum bank order | one pair a cycle, no bank conflict | holds in every frame of the 11 runs | holds in every frame of the 12 runs of the patched bench |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20; survivors 5, 14, 18 and 95 argued equivalent (runs/2026-12-25-mutants.rst) | 27 of 30 and 19 of 20, the same survivors |
| coverage | 90% of lines and branches | 98.96% of lines, 98.18% of branches | 98.96%, 98.18% |
| gate-level simulation | every run, random and all-ones starts | 22 of 22 on the synthesized and final netlists | 24 of 24 |
| equivalence, crossings, structure, lvs, electrical, drc, grid, macros, placement | pass | pass (drc: 0 beyond a stock block's) | pass, and frozen: ports, pins, pin order, outline, clock tree and placement unchanged |
| no control output unknown after reset | four-state run | passes on the RTL and the synthesized netlist | passes on the patched RTL and its synthesized netlist |
| scan | 16 chains, every flop | 15 chains on `clk`, one on `fab_clk`; the shift simulation flushes all 16 on the final netlist | all 16 chains flushed on the ECO's final netlist, self-test fails on a swapped and a cut chain |
| cells | about 53,000 (limit 106,000) | 97,552 synthesized, 99,989 placed standard cells | 97,541 synthesized (patched RTL), 100,003 placed |
| outline | 3:2 at 56% starting utilization | core 218.052 x 145.260 um, 56.2% at start, 60.4% final | the same outline |
| SLVT share | at most 28% | 0.4% of standard cells | 0.4% (354 of 100,003) |
| power | | 78.6 mW on the workload (46.8 mW of it the SRAMs, an estimate) | 78.64 mW: SRAMs 46.79, FFT logic 18.29, clock network 9.72, regression 1.42, accumulator logic 1.10, the rest 1.33 (runs/reports/power_units.txt) |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | 11 views built and read back | 11 views built and read back, VDD and VSS as power and ground pins in the models (doc/integration.rst, Release 1.1) |

## Closed and open

Closed: the specification with its bank mapping (with a worked frame),
pipeline ranks, reset lengths, clock-tree plan and frozen outline; the
interface specification and the integration notes; the design review table,
including the reviews of the pipeline change and of the ECO; the bit-exact
model and its cases; the RTL of every unit at full size; the self-checking
bench; the constraints of both modes; the flow through detailed routing and
the ECO stage on the designed floorplan and power grid; the hand-off views
with their read-back check, now with VDD and VSS as power and ground pins in
the timing models, and a top-level trial of four instances; the own checks
(four-state reset run on RTL and netlist, scan shift simulation, spectrum
bank order, control fanout, SLVT share, stage report, clock report,
floorplan check), each seen to fail on a bad input; release 1.0 signed off;
release 1.1 as a functional ECO on release 1.0's final database with its own
sign-off level `tical_eco1`; both releases signed off again by one clean
`make signoff` of one commit (`rel11b`), with the level's record renewed
from that run's layout; the power and area of release 1.1 by unit, SRAM,
clock-gate domain and register activity (`make power-units`, seen to fail
on two bad inputs), and the release 1.2 power plan with its design review;
and CI.

Open, and weaknesses found:

- Release 1.2 is a plan only (run record of 2026-12-27 on power by unit).
  Its first candidate, gating each SRAM clock pin by its enable, saves
  19.7 to 20.0 mW only under the SRAM models, which charge the clock pin
  whatever the enables, and by the requirements' 1.5 mW an SRAM it saves
  nothing on silicon. It also needs the flow's SRAM clock step and the bank
  order probe changed first. The other candidates' savings are estimates
  without a trial. Mutant survivors 13 and 95 are power-only mutants that
  the bench cannot see today.
- `rel11b`'s record run shared its build folder with `make signoff` from a
  second clone of the same commit and ran beside the level's own sign-off;
  its figures equal that sign-off's but the wall time. Views were built in
  the same checkout while `make signoff` went on.
- The power split reads sign-off's per-instance power and pin activity of
  the workload; it computes no power of its own, and glitch power is in no
  figure.
- At the reset range a tone at bin 118 or 138 reads up to 19.1 fs of false
  skew (12.6 fs at the old range), and a fit range that software widens to
  pair 125 brings back release 1.0's 151.8 fs at bins 125.5 and 130.5.
- No bench run checks the core's fit range after a fabric reset alone, and
  no bench case runs a dense signal at the new range (model tests cover
  it). The core-side reset value of `cfg_kmax` is overwritten by the first
  configuration snapshot before ENABLE can be set, so no run observes it
  (read from the RTL, not simulated).
- `eco/cones.py` proposes matches by random simulation and takes only those
  that z3 proves; it needs z3 on the machine. The ECO's layout scripts
  (`eco/eco1.tcl`, `eco/eco_route.tcl`) repeat the net list and routing steps
  of `flow/eco.tcl`, which stays as it is so that release 1.0 rebuilds
  exactly.
- In the release ECO stage, round 1 found nothing to repair in the closing,
  release and `rel11` runs, so that stage's route has run only in trial
  `ecox`; the ECO 1 stage's incremental route, with the same box-edge fix,
  finished clean in `rel11`.
- The regression keeps its own carry-save tree and Booth rows beside the
  FFT's. With the FFT's modules (b5310d4) the regression grew by 19% and
  setup at placement read -768 ps, so the change was reverted; flattened
  (trial `merge`, branch `shared-multipliers`) it matched at the clock tree
  and global route, and needs a full run through sign-off.
- The own clock report runs in func mode at SS and FF. In shift mode, run by
  hand on release 1.0, OpenSTA passes no clock edge through the clock gates,
  whose test enable that mode holds at 1, so 9,463 gated sinks read
  unclocked. Sign-off's clocks check times both modes and passes.
- The four-state run is weak as a reset check: with each of the 138 reset
  assignments deleted in turn, the RTL run caught 4 (`make xcheck-selftest`
  keeps two bad copies that it fails on).
- The mutant that `late_enable` kills is only reachable with a fabric clock
  held for about 220 core cycles, outside the 250 MHz of the specification.
- The pair case with independent tones in both bins of a pair
  (`pair_loaded`) passes bit for bit but reads gain and skew far from the
  injected values, which the integration notes state as an input condition.
- The own clock report shows register arrivals 91.5 ps apart at SS; sign-off's
  clock checks pass.
- A top that times the block from its models with ideal clocks must keep
  16 ps of hold margin at the block's inputs (doc/integration.rst,
  top-level trial); on the 1.1 views the trial reads -15.6 ps with the
  clock-tree spread taken off.
- `FFT_WIDTH` stays 2, with the outline sized and frozen for it.

## Tools and commands

The project needs the installed `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with numpy and pytest, GNU patch, and z3
(the ECO plan proves its matches with it). Only a `signoff` verdict of
SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make test` | model tests, then `signoff run signoff/tical.toml --only lock,design,bench,coverage,mutants`, then the ECO's patched copy: its model tests and `signoff run signoff/tical_eco1.toml --only lock,design,bench` |
| `make ci-flow` | synthesis, floorplan and global placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply, then the floorplan check |
| `make early` | `signoff run --early` on the placed database |
| `make place`, `make cts`, `make route` | the flow through detailed placement, the clock tree, or detailed routing |
| `make finish` | the ECO stage on the routed database in rounds (each extracts in a session of its own, repairs hold to 10 ps and setup and slew where that view shows a violation, and routes only the changed nets), then fill, the final report and the GDS |
| `make views` | the hand-off views of a finished run: GDS, abstract LEF, Liberty models at SS and FF, netlist, SPEF and SDC of each mode at each corner, then `make views-check` (doc/integration.rst) |
| `make views-top`, `make views-top-selftest` | four instances placed in a 2x2 array and timed from the LEF and SS model alone in one OpenROAD session; the self-test must fail on a LEF without a pin, a model without arcs, an overlap and an instance outside the die |
| `make eco-trial` | ECO round 1 again on a copy of a finished run's routed input, with a router report naming one net, so that the round repairs and routes; it fails on a DRT-1231 stop, the fallback or a router violation |
| `make views-check-selftest` | the view read-back must fail on a LEF and a model without a port, the SS model in place of the FF one, and SDC views with a source line or a missing input delay |
| `make signoff` | the flow from a clean checkout to GDS, then `signoff run signoff/tical.toml` and every own check, then the ECO of release 1.1 and `make signoff-eco1`; it fails if any of them fails |
| `make eco1` | release 1.1: the patch `eco/eco1.patch` on a copy of the sources (`make eco1-src`), its synthesis as variant `eco1`, the plan of `eco/cones.py` (the cells whose function changed, each match proved with z3), and the layout stage `eco/eco1.tcl` on release 1.0's final database, then the final report and the GDS |
| `make signoff-eco1` | `signoff run signoff/tical_eco1.toml` and every own check on the ECO's layout, with the patched RTL and bench where a check simulates |
| `make power-units VARIANT=eco1` | sign-off's workload power of a level split by unit, FFT group, SRAM instance and clock-gate domain, with cells and area beside the planned sizes, the SRAM models' charges and duties, and the registers' clock and data activity; it fails unless the rows add up to sign-off's power figure and placed cell count (runs/reports/power_units.txt) |
| `make power-units-selftest VARIANT=eco1` | the power split must fail on rules and on a power table that leave the regression out |
| `make eco1-sweep` | the quarter-rate single-tone sweep on the patched model (runs/reports/eco1_sweep.txt) |
| `make xcheck scan-sim bank-order fanout slvt stage-report clock-report` | the own checks (four-state reset run on RTL and netlist, scan shift, spectrum bank order, control fanout, SLVT share, stage budget, clock tree) |
| `make xcheck-selftest bank-order-selftest scan-sim-selftest` | the own checks' self-tests on bad copies |
| `bash .ci/run` | what CI runs |

In the release run the stages took, at 8 threads: synthesis to global route
about 37 minutes, detailed routing 54 minutes (32.7 GB), the ECO stage about
4 minutes (one extraction and its judgement), fill, the final report and the
GDS about 6 minutes, the sign-off command 34 minutes at `-j 4`, and the own
checks 25 minutes, 2 hours 37 minutes in all. `make views` took 17 minutes.
`rel11b`'s `make signoff` of both releases took 4 hours 44 minutes, with
the views of both releases, a record run and a release run of
`tical_eco1` beside it for part of the time. In `rel11` the ECO of release
1.1 took about 5 minutes for its synthesis and
plan, 28 minutes for the layout stage (21.5 minutes of it the incremental
route, 35.3 GB), 5 minutes for the final report and GDS, then 30 minutes for
its sign-off at `-j 4` and 25 minutes for its own checks.

CI (`.ci/run`) was rehearsed at 1ab84b5, 2beda0f, 7a4def2, c10ba3f and
e67c8b4 on a clean clone with an empty HOME and a plain system PATH: it
passed each time, in 19.0, 19.6, 21.1, 22.8 and 26.9 minutes (the last two
beside other runs), of which the ECO level's model tests, lock, design and
bench took about 2. The commit after e67c8b4 changes this paragraph only.

`build/` should be a link to a cache folder (for example
`ln -s /var/cache/tical/build build`); it is never committed.
