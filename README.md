# Shortwing-TICAL

Shortwing-TICAL estimates the gain, sample-time skew and bandwidth mismatch of
a two-way interleaved converter from the image that the mismatch puts into the
spectrum. It is one flat hard macro, `tical`, on ASAP7 at 1.0625 GHz (941 ps at
SS), with eight SRAM macros. Frames of 512 samples are windowed and
transformed by a streaming real FFT, read back as mirror pairs, accumulated
over 16 to 128 frames, and fitted by a regression unit that posts the three
estimates on the coefficient port and as status packets.

![placed layout](doc/layout.png)

The picture is the placed design of run `ci` (macros in grey; FFT orange,
regression purple, accumulator red, packets brown, capture blue, spectrum
buffer green), drawn by `scripts/layout_picture.py`.

**Status: not signed off.** The design has not been routed yet, so no full
sign-off run exists. The figures below come from the runs and commits named in
each row.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS | 941 ps | placed WNS -349.6 ps, TNS -34.9 ns, all in the regression unit (before timing repair, ideal clocks) | `ci`, ac8b37d with FFT edits |
| sustained rate | one frame per 512/width cycles | 256 cycles a frame at width 2 (`FIGURE frame_cycles 256`) | bench `test=workload`, 03dbe3d |
| bit-exact with the model | every case | 11 of 11 bench runs pass | signoff `bench`, 03dbe3d |
| mutants | 26 of 30, 14 of 20 | bars met, 7 survivors | signoff `mutants`, 03dbe3d |
| coverage | 90% lines and branches | passes | signoff `coverage`, 03dbe3d |
| cells | about 53,000 (limit 106,000) | 99,752 synthesized | `ci`, see runs/2026-12-25-sizing.rst |
| outline | 3:2 at 56% starting utilization | core 218.5 x 145.8 um, 56.0% | `ci` |
| SLVT share | at most 28% | 1.1% after placement | `ci` |
| hold at SS and FF, 8 ps | met | not run (no clock tree) | |
| static IR drop | under 3% per rail | not run | |
| stage window | 70% to 100% of the period | not run (needs routing) | |
| control fanout | at most 48 sinks after routing | not met in the mapped netlist (see runs) | |

## Closed and open

Closed in this commit range: the specification with its bank mapping and reset
lengths, the interface specification, the design review table, the bit-exact
model and its cases, the RTL of every unit at full size, the self-checking
bench, the constraints of both modes, the flow through placement on the
designed floorplan and power grid, scan replacement and stitching, and CI.

Open:

- Placed timing at SS misses by 350 ps in the regression unit. The FFT met at
  placement after its twiddle stages were split.
- The width decision: the plan's rule picks `FFT_WIDTH = 1`, which is not
  built (runs/2026-12-25-sizing.rst).
- Clock tree, routing, GDS, the full sign-off run and the own layout checks.
- Seven surviving mutants need better tests.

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
