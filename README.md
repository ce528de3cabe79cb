# Shortwing-TICAL

Shortwing-TICAL estimates the gain, sample-time skew and bandwidth mismatch of
a two-way interleaved converter from the image that the mismatch puts into the
spectrum. It is one flat hard macro, `tical`, on ASAP7 at 1.0625 GHz (941 ps at
SS), with eight SRAM macros. Frames of 512 samples are windowed and
transformed by a streaming real FFT, read back as mirror pairs, accumulated
over 16 to 128 frames, and fitted by a regression unit that posts the three
estimates on the coefficient port and as status packets.

![layout](doc/layout.png)

The picture is the final database of run `v3b` after its third ECO pass
(macros in dark grey; FFT orange, regression purple, accumulator red, packets
brown, capture blue, spectrum buffer green, clock and repair buffers light
grey), drawn by `scripts/layout_picture.py`.

**Status: not signed off.** Run `v3b` is the first layout of the frozen RTL
that the router finished, with one marker left at an SRAM pin. Its ECO stage
then gave six trunk registers their own clock leaf buffer and `scan_in[15]`
a port buffer, repaired hold and routed every net again. The sign-off of
that result (SIGNOFF FAIL, checkout at 65ada72) fails on one hold endpoint
at FF (-1.05 ps), and lists that router marker and 17 registers of the
`rtl` comparison as open. Every other check that failed on run `drt3` (lvs, drc, ir,
clocks, electrical) now meets its limits and failed only because its
pending row from `drt3` had nothing left to cover; this commit removes
those rows. With the pending rows of this commit, `signoff run --only
slack,routing,rtl,lvs,electrical,clocks,ir` on the same layout reads lvs,
electrical, ir and clocks PASS and slack, routing and rtl OPEN (SIGNOFF
PARTIAL); drc, which met its rules in the full run, was not run again. The
RTL is frozen at 66c196a with a core of 218.052 x 145.260
um and a die of 222.372 x 149.580 um (33,262 um^2). Run `v3b` was
synthesized, placed and given its clock tree with the flow of e308690,
globally routed with the load split of a5b3ec7 and finished with the ECO
stage of f2ced03. The clock-tree, scan and synthesis changes of c8417b4,
f2ced03 and 65ada72 are not in its layout. The run records are in runs/,
this pass in runs/2026-12-26-first-clean-route.rst.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, placed | 941 ps, WNS no worse than -47 ps at placement | WNS 0 ps after detailed placement (ideal clocks, before repair); -19.7 ps in `base` | `v3b`, RTL 66c196a |
| core clock after the tree and repair | met at SS | setup +0.10 ps, hold +15.0 ps at FF, placement parasitics | `v3b` |
| core clock at global route | met at SS | setup +0.57 ps, hold +14.9 ps, no overflow, 19.3% usage, no slew violation after the load split | `v3b` |
| detailed routing | clean | 27,612, 3,288, 2,212, 81, 4, 4 and 1 router violations after iterations 0 to 6, then 1 to the end (51 min, 32.7 GB at 8 threads); the last is an M4 spacing between the SRAM `u_specbuf/u_bank0/u_ram` and its net `u_specbuf/bank_rdata[0]` | `v3b` |
| routed timing | met in every mode at SS, TT and FF | setup +19.0 ps at SS, +270 ps at TT, +340 ps at FF in func (+463 ps at SS in shift); hold -1.05 ps at FF on one endpoint (`u_regress/work[36]` into the scan input of `u_regress/u_work_clear/g_copy[1]`, a register that the ECO stage gave its own leaf) | `v3b` third ECO pass, `signoff run` |
| routing and sign-off | SIGNOFF PASS | SIGNOFF FAIL (see the list below) | `v3b` third ECO pass, `signoff run` |
| static IR drop | under 3% per rail | 2.27% (15.9 mV), from the bumps of the configuration (4.31% and 4.09% on `drt3`) | `v3b` third ECO pass, `signoff run` |
| clock tree at sign-off | clock-pin slew at TT at most 60 ps, port registers within 5% of the period | passes: clock-pin slew 48.1 ps at TT, port registers within 29.2 ps of their mean, skew 68.1 ps, latency 327 ps at SS | `v3b` third ECO pass, `signoff run` |
| clock tree, own report | every clock-network pin within 75 ps at SS and FF | FF passes (worst 73.3 ps); SS fails at 76.8 ps on one leaf-buffer input; register skew 73.0 ps at SS, 49.1 ps at FF (extracted) | `v3b`, `make clock-report` |
| sustained rate | one frame per 512/width cycles | 256 cycles a frame at width 2 (`FIGURE frame_cycles 256`) | signoff `bench` |
| bit-exact with the model | every case | 11 of 11 bench runs pass, 16 cases (new: `pair_loaded`, both bins of pairs 59 to 61 loaded) | signoff `bench`, 6739c30 |
| mutants | 26 of 30, 14 of 20 | 90% and 90%, 5 survivors (6, 13, 17, 95, 100), each argued to change no port (runs/2026-12-25-mutants.rst) | signoff `mutants`, `v3b` third ECO pass |
| coverage | 90% of lines and branches | 98.97% of lines, 98.16% of branches | signoff `coverage` on `v3b` |
| gate-level simulation | every run, random and all-ones starts | 22 of 22 on the synthesized and final netlists | signoff `gatesim`, `v3b` third ECO pass |
| equivalence, crossings, structure, lvs, electrical, drc, grid, macros | pass | meet their limits (equivalence with `scan_en` held low; lvs traced without a device deck; drc on 69 of 345 windows) | `v3b` third ECO pass, `signoff run` |
| cells | about 53,000 (limit 106,000) | 96,370 synthesized, 99,189 placed standard cells | `v3b` |
| outline | 3:2 at 56% starting utilization | core 218.052 x 145.260 um, 56.0% at start, 60.5% final | `v3b` |
| SLVT share | at most 28% | 0.2% of standard cells | `v3b` final, `make slvt` |
| control fanout | at most 48 sinks | 7 flops over: six FFT butterfly control copies at 59 sinks and `u_packet/u_fab_reset_tree/g_copy[2]` at 56 (none over in the synthesis of `drt3`) | `v3b` final, `make fanout` |
| scan | 16 chains, every flop | 15 chains on `clk` (one of 828 flops, fourteen of 827) and one of 384 on `fab_clk`; the shift simulation flushes all 16 on the final netlist | `v3b` final, `make scan-sim` |
| stage window | 70% to 100% of the period | 110 of 162 stages outside; lowest `u_fft/u_input/sample_negative(0)` 21.3%, highest `u_fft/u_split/pair_data` 97.9% | `v3b` final, `make stage-report`, extracted |
| power | | 78.3 mW on the workload | `v3b` third ECO pass, `signoff run` |
| no control output unknown after reset | four-state run | passes | `make xcheck`, RTL 1a6e4e2 |

## Closed and open

Closed: the specification with its bank mapping, reset lengths, clock-tree
plan and frozen outline; the interface specification; the design review table;
the bit-exact model and its cases; the RTL of every unit at full size, frozen
at 66c196a; the self-checking bench; the constraints of both modes; the flow
through detailed routing and the ECO stage on the designed floorplan and power
grid; scan replacement, stitching by place and again by clock leaf after the
tree; the clock trees with the SRAM clock pins on the register tree; the
static IR drop and the sign-off clock checks on a routed layout; the own
checks (four-state reset run, scan shift simulation, control fanout, SLVT
share, stage report, clock report, floorplan check), each seen to fail on a
bad input; `make signoff`; coverage in CI; and CI.

Open (also in signoff/pending):

- Hold: one endpoint misses by 1.05 ps at FF (`u_regress/work[36]` into the
  scan input of `u_regress/u_work_clear/g_copy[1]`). That register got its
  own clock leaf in the ECO stage, whose hold repair ran before the changed
  nets had extracted parasitics, and routing every net again moved hold. The
  clock-tree stage now gives such registers their leaf before its own
  repair, so a new run should not need that ECO step.
- Routing: one checker violation, an M4 spacing between the spectrum bank
  `u_specbuf/u_bank0/u_ram` and its pin net `bank_rdata[0]` at (144.30,
  74.81) um on the macro's top-left corner. Both routes of this placement
  kept it through all their iterations. Not analysed further.
- The `rtl` check: 17 registers, all behind the FFT input's `window_sum`,
  which synthesis packed into one row. Synthesis now maps it one register
  a word (65ada72), which run `v3b` predates.
- The ECO stage routes every signal net again (45 minutes), because routing
  only the changed nets reported 1.6 million violations. The likely cause
  is that the stage extracted parasitics in the same session, which drops
  the router's patches from the database in memory. A version that extracts
  in a session of its own and routes only the changed nets ran on a copy of
  `v3b` (run `v3c`) with no violation through the first 20% of the router's
  first iteration, then stopped on DRT-1231 (no access point at
  `u_xspec/acc_old[0][2]/SE`). It is not committed.
- Control fanout: seven control flops drive 56 to 59 sinks against 48 since
  the array mapping of da02d3e changed synthesis (none over 48 in `drt3`).
- The own clock report: 76.8 ps at SS on one leaf-buffer input against the
  project's 75 ps. The new trunk level (c8417b4) took the pins over 75 ps
  from 69 to 4 at placement (trial `v8`), but no routed run has it yet.
- The stage window: 110 of 162 FFT and cross-product stages lie outside 70
  to 100% of the period on the final layout of `v3b`, the cross-product
  operands lowest. The RTL is frozen, so this stays as a listed miss.
- The width decision: the plan's rule picks `FFT_WIDTH = 1`, which is not
  built (runs/2026-12-25-sizing.rst). The design is 1.8 times the planned
  cell count at width 2.
- The rule to hold results when the fitted pairs carry only a small share of
  the power is not in the design (doc/design_review.rst). Bench case
  `pair_loaded` now puts independent tones into both bins of pairs 59 to 61
  and passes bit for bit, but reads gain and skew far from the injected
  values, because the tones' product does not average out over a window.
- Run `v11` (the whole flow of 65ada72) reached global routing at -0.10 ps
  setup and +7.6 ps hold with no overflow; it has not been routed.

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
| `make finish` | the ECO stage on the routed database (own leaf buffers for registers on trunk nets, buffers on bare input ports, hold repair to 10 ps, slew and setup repair where its own extraction shows a violation, then every signal net routed again), then fill, the final report and the GDS |
| `make views` | the hand-off views of a finished run: GDS, abstract LEF, Liberty models at SS and FF, netlist, SPEF and both SDCs (doc/integration.rst) |
| `make signoff` | the flow from a clean checkout to GDS, then `signoff run signoff/tical.toml` and every own check; it fails if any of them fails |
| `make xcheck scan-sim fanout slvt stage-report clock-report` | the own checks (four-state reset run, scan shift, control fanout, SLVT share, stage budget, clock tree) |
| `bash .ci/run` | what CI runs |

`make signoff` has not been run end to end. On run `v3b` the stages took,
at 8 threads: global routing 13 minutes, detailed routing 51 minutes (32.7
GB), the ECO stage about 55 minutes (its reroute 45 minutes, 34.9 GB), fill
and the final report about 15 minutes. The sign-off command took 33 minutes
at `-j 4`, and the own checks about 10 minutes more.

`build/` should be a link to a cache folder (for example
`ln -s /var/cache/tical/build build`); it is never committed.
