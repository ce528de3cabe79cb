# Shortwing-TICAL

Shortwing-TICAL estimates the gain, sample-time skew and bandwidth mismatch of
a two-way interleaved converter from the image that the mismatch puts into the
spectrum. It is one flat hard macro, `tical`, on ASAP7 at 1.0625 GHz (941 ps at
SS), with eight SRAM macros. Frames of 512 samples are windowed and
transformed by a streaming real FFT, read back as mirror pairs, accumulated
over 16 to 128 frames, and fitted by a regression unit that posts the three
estimates on the coefficient port and as status packets.

![placed layout](doc/layout.png)

The picture is the placed design of run `final` (macros in grey; FFT orange,
regression purple, accumulator red, packets brown, capture blue, spectrum
buffer green), drawn by `scripts/layout_picture.py`.

**Status: not signed off.** The design has been placed but not routed, so no
full sign-off run exists. The figures below come from the runs and commits
named in each row. The run records are in runs/.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, placed | 941 ps, WNS no worse than -47 ps at placement | WNS -16.4 ps, TNS -66.7 ps, 5 endpoints in the FFT split (before timing repair, ideal clocks) | `final`, RTL of 1a6e4e2 |
| sustained rate | one frame per 512/width cycles | 256 cycles a frame at width 2 (`FIGURE frame_cycles 256`) | bench `test=workload`, 2398d48 |
| bit-exact with the model | every case | 11 of 11 bench runs pass | signoff `bench` in CI rehearsal, 2398d48 |
| mutants | 26 of 30, 14 of 20 | bars met, 5 survivors, none observable at the ports (runs/2026-12-25-mutants.rst) | signoff `mutants` in CI rehearsal, 2398d48 |
| coverage | 90% of lines and branches | 99.0% of lines, 98.1% of branches | signoff `coverage`, 452a90e |
| cells | about 53,000 (limit 106,000) | 95,723 synthesized | `final` |
| outline | 3:2 at 56% starting utilization | core 218.0 x 145.3 um, 56.0% at start, 58% placed | `final` |
| SLVT share | at most 28% | 0.0% at placement | `final`, `make slvt` |
| control fanout | at most 48 sinks | one flop at 73 (synthesized and placed) | `final`, `make fanout` |
| scan | 16 chains, every flop | 16 chains of 826 or 827 flops (clk) and 384 (fab_clk) flush in the shift simulation | `final`, `make scan-sim` |
| no control output unknown after reset | four-state run | passes | `make xcheck`, RTL of 1a6e4e2 |
| hold at SS and FF, 8 ps | met | +12.9 ps worst after the trial tree and repair, setup WNS +0.6 ps, placement parasitics only, 13,794 hold buffers | `cts3` on the placement of `final` |
| static IR drop | under 3% per rail | not run | |
| stage window | 70% to 100% of the period | not run after routing; the twiddle stages sit at 59 to 73% after placement | `fftt` |

## Closed and open

Closed: the specification with its bank mapping and reset lengths, the
interface specification, the design review table, the bit-exact model and its
cases, the RTL of every unit at full size, the self-checking bench, the
constraints of both modes, the flow through placement on the designed
floorplan and power grid, scan replacement and stitching, placed timing within
5% of the period, and CI.

Open (also in signoff/pending):

- The width decision: the plan's rule picks `FFT_WIDTH = 1`, which is not
  built (runs/2026-12-25-sizing.rst). The design is 1.8 times the planned
  cell count at width 2.
- One control flop over 48 sinks, and the twiddle stages under 70% of the
  period.
- Routing, GDS, the full sign-off run, gate-level simulation, IR drop and the
  routed stage report. A trial clock tree on the final placement met setup and
  hold with placement parasitics, but needed 13,794 hold buffers, mostly on
  scan links that cross clock leaves; re-stitching the chains by leaf is the
  next step (runs/2026-12-25-clock-tree-trial.rst).
- No bench case puts independent signals in both bins of a pair (a model
  test does), and the rule to hold results when the fitted pairs carry only a
  small share of the power is not in the design (doc/design_review.rst).

## Tools and commands

The project needs the installed `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3 with numpy and pytest.

| command | what it does |
|---|---|
| `make test` | model tests, then `signoff run signoff/tical.toml --only lock,design,bench,mutants` |
| `make ci-flow` | synthesis, floorplan and global placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply, then the floorplan check |
| `make early` | `signoff run --early` on the placed database |
| `make place` | the flow through detailed placement |
| `make xcheck fanout slvt scan-sim` | the own checks (four-state reset run, control fanout, SLVT share, scan shift) |
| `bash .ci/run` | what CI runs |

`build/` should be a link to a cache folder (for example
`ln -s /var/cache/tical/build build`); it is never committed.
