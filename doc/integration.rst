Shortwing-TICAL integration notes
=================================

The block goes to chip integration as the flat hard macro ``tical``, one behind
each two-way interleaved converter, four to a die. These notes give what a
chip team needs to place, supply, clock, time and reset the four instances,
and what the hand-off views leave out. Every figure below comes from the
release sign-off of the closing run unless another run is named. Release 1.0
is the final database of the release run, which repeated the closing run
from a clean checkout and gave byte-identical databases, netlist and text
views (the GDS and SPEF differ only in their dates). Both sign-offs gave
SIGNOFF PASS. Releases 1.1 and 1.2 followed, and the sections of the same
names at the end give what changed in each, with their own figures. Release
1.2 is the one to integrate.

The eight SRAMs are ASAP7 fakeram and fakeregfile macros, with a LEF and a
typical-only Liberty view.
Figures that depend on their timing or power (SRAM paths, power, IR drop) are
estimates.

Outline and pins
----------------

The die is 222.372 x 149.580 um (33,262.4 um^2), with the core inset 2.16 um on
every side (218.052 x 145.260 um). Four instances take 133,050 um^2. The
origin is the lower-left corner. The sides below are those of an unrotated
instance (R0), whose sample bus faces the converter on the west and whose
coefficient port faces the correction block on the east.

===== ===== ===== =================================================== ==================
edge  layer pins  ports                                               span (um, die)
===== ===== ===== =================================================== ==================
west  M4    194   ``clk``, ``adc_valid``, ``adc_data``                y 52.1 to 128.7
east  M4    73    ``coef_valid``, ``coef_gain``, ``coef_skew``,       y 88.2 to 97.7
                  ``coef_bw``
north M5    72    ``fab_clk``, ``fab_rst_n``, ``cfg_*``, ``sts_*``    x 119.6 to 221.6
south M5    34    ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``   x 2.9 to 218.0
===== ===== ===== =================================================== ==================

Signal pins are minimum-width shapes at the die edge on the M4 and M5 tracks.
Inside the block, signals use M1 to M7, and M8 and M9 carry only the supply.
The chip must not route its own signals across the block on M1 to M7, and M8
and M9 over the block are the block's supply straps.

Supply and IR drop
------------------

``VDD`` and ``VSS`` are the block's only supply pins. Each is a set of straps
1.6 um wide on M8 (horizontal) and M9 (vertical) across the core, the two
nets alternating every 2.7 um, so each net repeats every 5.4 um on each
layer. The IR analysis feeds them from bumps over the M9 straps.

The IR drop was computed for this bump pattern, in block coordinates:

* 16 um bumps, each rail on a 50 um grid, the two rails interleaved.
* ``VDD`` at x = 25, 75, 125 and 175 um on the rows y = 25 and 125 um, and at
  x = 50, 100, 150 and 200 um on the row y = 75 um (12 bumps).
* ``VSS`` at x = 50, 100, 150 and 200 um on the rows y = 25 and 125 um, and at
  x = 25, 75, 125 and 175 um on the row y = 75 um (12 bumps).
* Each bump feeds the two or three M9 straps of its net under it, held at the
  ideal supply.

With that pattern the static drop is 2.30% (16.1 mV) on ``VDD`` and 1.79%
(12.5 mV) on ``VSS``, both worst at the FFT delay RAM ``u_fft/u_delay0/u_ram``
(77.3, 16.1 um), against the block's limit of 3% per rail. The drop was
computed at the workload's power with 1.5 mW assumed for each SRAM, so it is
an estimate. The drop from the chip's supply to the bumps adds to it, so the
chip's budget must leave the block its 3%. A chip bump grid that does not fall
on these points relative to each instance's origin needs its own analysis.

Power
-----

On the workload (continuous input, one frame every 256 cycles, four windows
of 16 frames, test ``workload`` of the testbench, 17,951 ns) one instance
takes 78.6 mW at TT, 0.7 V. Four instances take 315 mW.

=============== ======== ===================================================
part            mW       note
=============== ======== ===================================================
SRAM macros     46.8     from the typical-only Liberty views, an estimate
sequential      11.4
combinational   10.8
clock network   9.7
total           78.6     internal 55.1, switching 10.4, leakage 1.2
=============== ======== ===================================================

The activity comes from a simulation without cell delays, so glitch power is
left out.

For supply planning, the same figure by unit, from ``make power-units`` on
release 1.1's final database and sign-off of run ``rel11b``
(runs/reports/power_units.txt). Each SRAM row holds its Liberty power and the
1.5 mW added for it.

=================================== ======= ====== ===========================
unit                                mW      share  where (floorplan)
=================================== ======= ====== ===========================
FFT delay RAMs (2)                  14.14   18.0%  FFT region, beside BF1, BF2
accumulator RAMs (2)                14.69   18.7%  accumulator region
capture banks (2)                   8.98    11.4%  capture column
spectrum banks (2)                  8.98    11.4%  spectrum column
FFT logic                           18.29   23.3%  FFT region
clock network                       9.72    12.4%  whole block; ``clk`` 9.62
regression                          1.42    1.8%   east strip
accumulator logic                   1.10    1.4%   accumulator region
capture, spectrum buffer, packets   1.32    1.7%   west channel, north strip
=================================== ======= ====== ===========================

The SRAM figures are estimates from typical-only views whose clock pins cost
the same energy with the enables low; the specification's section Power
gives the plan to lower them in release 1.3.

Clocks
------

``clk`` and ``fab_clk`` are asynchronous, each with its own tree inside the
block. The port budgets below count from the mean clock arrival at the
registers that the ports reach (the port registers), so the chip must balance
its clock to those registers, not to the ``clk`` pin.

====== ======================= ================= ======================= =================
corner ``clk`` insertion (ps)  ``clk`` spread    ``fab_clk`` insertion   ``fab_clk``
                                (ps)             (ps)                    spread (ps)
====== ======================= ================= ======================= =================
SS     348                     26.7              119.6                   1.4
TT     269                     14.9              90.4                    1.2
FF     225                     8.7               73.8                    1.1
====== ======================= ================= ======================= =================

The insertion is the mean arrival at the port registers (316 on ``clk``, 149
on ``fab_clk``), and the spread is the largest distance of one of them from
that mean, against a limit of 5% of the period (47.05 ps on ``clk``). The
register skew over the whole ``clk`` tree is 85.8 ps at SS, and the worst
clock-pin slew is 46.6 ps at TT. In scan shift both clocks run at 10 ns through
the same trees.

Port budgets
------------

The SDC of functional mode gives every signal port a budget against the mean
clock arrival at its port registers. Every input is assumed to be driven by a
``BUFx4_ASAP7_75t_L`` and every output to drive 4 fF. Uncertainty is 28 ps for
setup and 8 ps for hold, with 5% derates on cells and nets and 10% on the
SRAMs. The slack is the worst of each group on the closing run.

======================== ========= ======== ======== ============================= ==========================
ports                    clock     delay    delay    setup slack SS / TT / FF (ps) hold slack SS / TT / FF
                                   max (ps) min (ps)                               (ps)
======================== ========= ======== ======== ============================= ==========================
``adc_data``,            clk       375 in   0 in     190.3 / 293.1 / 350.7         55.3 / 34.3 / 18.5
``adc_valid``
``coef_*``               clk       425 out  0 out    207.7 / 294.9 / 343.3         140.8 / 100.6 / 76.8
``cfg_valid``,           fab_clk   2000 in  0 in     1418.8 / 1576.8 / 1669.8      43.2 / 26.3 / 15.7
``cfg_last``,
``cfg_data``,
``sts_ready``
``cfg_ready``, ``sts_*`` fab_clk   2000 out 0 out    1800.5 / 1853.0 / 1883.0      88.9 / 60.5 / 43.4
``scan_in``              clk       376 in   0 in     307.8 / 373.9 / 410.2         12.3 / 9.0 / 7.3
(``scan_in[15]`` on
fab_clk, 1600)
``scan_out``             clk       376 out  0 out    284.5 / 345.4 / 379.0         83.8 / 56.2 / 40.6
(``scan_out[15]`` on
fab_clk, 1600)
======================== ========= ======== ======== ============================= ==========================

An input budget is the time from the launching edge, taken at the mean arrival
of the port registers, to the data at the pin. An output budget is the time the
chip may use after the pin. With the converter adjoining, the west inputs
leave 375 ps of the 941 ps period to the converter and the wires, and the
east outputs leave 425 ps to the correction block. Scan ports have 40% of the
period in each mode (10 ns in shift). The two resets are bounded to 0.9 ns
from the pin into their synchronizers, with no hold check.

Functional mode holds ``scan_en`` low, so it has no budget there. Shift mode
launches it on both clocks with a budget of 4,000 ps (40% of 10 ns), to the
scan enables of 11,985 flops and clock gates on ``clk`` and 388 flops on
``fab_clk``. On release 1.2 (run ``r12``, ``make scan-enable``) the worst
setup slack is 2,087.3 ps at SS and 3,584.9 ps at FF, and the worst hold
slack 103.3 ps at SS and 13.2 ps at FF, all on ``clk``. The network was
built by the flow's repair as a chain of buffers, which the 10 ns shift
cycle covers with the 4,000 ps budget.

A chip driver weaker than ``BUFx4`` or a load above 4 fF moves these figures.
The Liberty models carry the input pin capacitances and the output delays as
tables over load, so the chip's own timing with its real drivers and loads
replaces the budgets above.

Reset sequencing
----------------

The interface specification (Resets) gives what each reset does and when the
first access is allowed. For the chip:

* Both clocks must run while either reset is low, because the block's
  registers reset synchronously.
* ``rst_n`` must stay low for at least 32 ``clk`` cycles and ``fab_rst_n`` for
  at least 8 ``fab_clk`` cycles. They may be released in either order.
* After the release, wait until ``cfg_ready`` is high (6 ``fab_clk`` edges),
  write WINDOW, SCALE and FIT, and then CONTROL with ENABLE set. Capture starts
  with the first frame slot whose snapshot holds ENABLE, within about 300
  ``clk`` cycles of that write.
* A fabric reset alone returns the registers to their reset values, and the
  core takes them over at its next snapshot, which clears ENABLE. Write the
  registers again right after a fabric reset.
* Each instance synchronizes its own resets, so the four instances may share
  or split their reset nets as the chip prefers.
* ``scan_en`` must be low in functional mode.

Hand-off views
--------------

``make views VARIANT=<run>`` writes the views of one finished run to
``build/flow/<run>/views/``, with ``views.txt`` giving each file's size and
the command that made it, and reads them back before it passes. Each view is
made in an OpenROAD session of its own, on one thread. The views below are
those of the closing run.

====================== =========== ================================================= ========================================================
view                   bytes       contents                                          what it leaves out
====================== =========== ================================================= ========================================================
``tical.gds``          137,485,286 layout with fill (copy of ``6_final.gds``)        the SRAM layouts: the fakeram macros have none, so the
                                                                                     eight SRAMs are empty references to be filled at the
                                                                                     chip
``tical.lef``          78,393      abstract: signal pins on M4 and M5, one           any track over the block below M8, and antenna data, as
                                   obstruction over the whole block on each of M1    the kit has no antenna rules
                                   to M7 cut back by one spacing around each signal
                                   pin, and the supply pins as the M8 and M9 straps
``tical_SS.lib``       275,750     timing model by ``write_timing_model`` from the   see the list below
                                   SS Liberty files, ``tical_SS.spef`` and the func
                                   SDC without ``set_driving_cell`` and ``set_load``
``tical_FF.lib``       275,278     as ``tical_SS.lib``, at FF                        see the list below
``tical.v``            19,654,655  routed netlist (copy of ``6_final.v``), with the  the SRAM behaviour, and supply connections
                                   scan chains
``tical_SS.spef``      147,480,541 parasitics extracted from the final database      corner variation: ASAP7 has one rules file with a single
                                                                                     process corner, so both files hold the same parasitics
                                                                                     (the sign-off read 82.76 pF of wire at SS, TT and FF)
``tical_FF.spef``      147,480,541 as ``tical_SS.spef``                              as ``tical_SS.spef``
``tical_func_SS.sdc``  160,650     functional mode constraints, resolved at SS       the chip's clock latency, as the budgets count from a
                                                                                     register inside the block
``tical_func_FF.sdc``  161,985     functional mode constraints, resolved at FF       as ``tical_func_SS.sdc``
``tical_shift_SS.sdc`` 162,735     scan shift constraints, resolved at SS            as ``tical_func_SS.sdc``
``tical_shift_FF.sdc`` 162,880     scan shift constraints, resolved at FF            as ``tical_func_SS.sdc``
====================== =========== ================================================= ========================================================

The abstract makes the block a full blockage on M1 to M7, so the chip's wires
reach the pins from outside the block only, and no chip signal crosses it. M8
and M9 hold only the supply straps, which are the pin shapes themselves.

Constraint views
~~~~~~~~~~~~~~~~

The project SDCs take their port budgets from a Tcl library of the sign-off
tool, which a chip team does not have, so the SDC views stand alone. For each
mode and corner, one session reads the final database with that corner's
Liberty and SPEF, reads the mode's SDC as sign-off does (built tree and
propagated clocks) and writes it back with ``write_sdc``. The views hold plain
numbers, with no ``source`` line and no procedure, and begin with their units
line (ps and fF, as the ASAP7 Liberty files). The func views hold
``scan_en`` low by case analysis. The shift views leave it free and launch it
on both clocks with the 4 ns shift budget, so that its network to every scan
enable and clock-gate test enable is timed. The flow's own reading, which
leaves ``scan_en`` free in func so that shift paths get hold repair, is not
in the views. Every clock, uncertainty, case analysis, driver, load, derate, port
delay and exception of the source SDC is in each view, as the read-back below
shows.

Every port budget counts from the clock arrival at a reference pin, the clock
pin of the register nearest the mean arrival at that corner. The register
differs between corners, so each mode has a view for each corner. The two
views of a mode differ in their reference pins only (740 lines).

===== ====== =========================================== =========================================
mode  corner ``clk`` reference pin                       ``fab_clk`` reference pin
===== ====== =========================================== =========================================
func  SS     ``u_fft/u_bf8/data_out[95]$_DFF_P_/CLK``    ``u_packet/reg_enable$_SDFFE_PP0P_/CLK``
func  FF     ``u_fft/u_line4/line[14][13]$_DFF_P_/CLK``  ``u_packet/reg_kmax[5]$_SDFFE_PP1P_/CLK``
shift SS     ``u_fft/u_bf2/scale_copy[7]$_DFFE_PP_/CLK`` ``u_packet/reg_enable$_SDFFE_PP0P_/CLK``
shift FF     ``u_fft/u_bf5/scale_copy[0]$_DFFE_PP_/CLK`` ``u_packet/reg_kmax[5]$_SDFFE_PP1P_/CLK``
===== ====== =========================================== =========================================

The pins are named as in the flat netlist ``tical.v``. The views have been read
in OpenROAD only, and tried them in a top-level session only with the SS
model.

Timing models
~~~~~~~~~~~~~

A top-level tool must count the output pin capacitance of the model in the
net load, for the clock-to-output tables to hold. That capacitance is the
block's own wire to the port, up to 30 fF. The timing models leave out:

* Derates. The tool sets the SDC's derates aside while it writes the model,
  whereas sign-off derates cells and nets by 5% and the SRAMs by 10%.
  Integration must add its own margin on the block's arcs.
* Port budgets. The SDC's input and output delays are not in the model.
* Early clock-to-output. The clock-to-output arcs carry the late arrival only.
  Hold on paths from the block's outputs is best checked on the netlist and
  SPEF with the SDC views.
* Input slew. Setup and hold are single values, and only the output arcs are
  tables, over the load.
* Shift mode. The models are for functional mode with ``scan_en`` held low, so
  ``scan_en`` has no arc, while the ``scan_in`` ports keep their checks. Shift
  is timed at the chip with the shift SDC views on the netlist.
* Reset hold. ``rst_n`` and ``fab_rst_n`` have a setup arc and no hold arc.
* Unused inputs. ``cfg_data[15]`` and ``cfg_data[27:24]`` drive nothing and
  have no arcs.
* Supply and power. ``VDD`` and ``VSS`` are plain input pins without
  ``pg_pin`` groups, and there is no power or leakage data.
* Corners. There is no TT model, and the SRAMs have a typical view only,
  which is read at both corners.

Top-level trial
~~~~~~~~~~~~~~~

``make views-top`` places four instances in a 2x2 array (die 526.284 x
380.700 um, channels of 19.98 um) and times them from ``tical.lef`` and
``tical_SS.lib`` alone, in one OpenROAD session with ideal top clocks and the
block's functional port budgets at the top ports. On the released views all
373 port bits are signal pins of the abstract, all 1,492 connections reach
their nets, and every model pin with an arc is timed (241 setup, 239 hold
and 124 clock-to-output pins an instance). The worst setup slack is 268.8 ps
(``coef_bw[12]``, an output) and the worst hold slack 53.6 ps
(``scan_in[15]``, an input).

With an ideal clock, OpenSTA takes the model's least clock-tree delay off a
setup check and its greatest off a hold check, although each check arc
already holds the insertion of its own register. Taking the whole spread
(279.6 to 407.7 ps on ``clk``) off every such check gives a bound of 171.3 ps
for setup and -15.7 ps for hold (``scan_in[4]``). A top that times the block
from the models with ideal clocks must therefore keep 16 ps of hold margin
at the block's inputs, or time those paths on the netlist and SPEF views. This
behaviour is read from the reports and was not traced in OpenSTA's
source. ``make views-top-selftest`` shows the trial failing on a LEF without
one pin, on a model without timing groups, and on instances that overlap or
leave the die.

Read-back check
~~~~~~~~~~~~~~~

Every view is read back in fresh OpenROAD sessions. The LEF, both models and
the netlist must carry every RTL port bit (373) with its direction and bus.

Each model is compared with the block's own worst paths on ``tical.v`` and the
SPEF of its corner, on 16 ports of every interface (48 arcs a corner). A setup
or hold arc is the block's own path figure, rounded, so it must agree within
1 ps. A clock-to-output arc may differ by up to 5 ps, because its table lumps
the block's wire to the port into the load of the output driver and a
top-level tool interpolates between load points up to 46 fF apart. No port
path reaches or leaves an SRAM on the closing run, so no compared arc rests
on the SRAMs' typical views.

Each SDC view must begin with its units line, have no ``source`` line, no
reference to ``/opt`` and no procedure, and load on ``tical.v`` with the cell
and SRAM Liberty of its corner without an error or a warning. Its constraints
are counted by kind, per object and side (min or max, setup or hold, early or
late) and derate type, and must equal those of the source SDC read through
the sign-off helper in the same setup. The worst setup and hold slack must
agree within 0.01 ps.

============================= =============== =============== ==============================
check                         SS              FF              margin
============================= =============== =============== ==============================
setup and hold arcs           0.00 ps         0.00 ps         1 ps
clock-to-output arcs          4.44 ps         2.06 ps         5 ps
func SDC constraints          1515 alike      1515 alike      none may differ (13 kinds)
shift SDC constraints         1515 alike      1515 alike      none may differ (13 kinds)
func setup / hold slack       14.4 / 12.3 ps  343.3 / 7.3 ps  0.01 ps from the source SDC
shift setup / hold slack      439.0 / 17.5 ps 612.5 / 8.0 ps  0.01 ps from the source SDC
============================= =============== =============== ==============================

``make views-check-selftest`` makes the check fail on a LEF and a model
without ``cfg_ready``, on the SS model in place of the FF one, and on a func
SS view with a ``source`` line or without one ``set_input_delay``. It was run
on the views of run ``v3b``, not again on those of the closing run.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO: FIT resets to pairs 2 to
117 (specification, Regression). Its views come from ``make views
VARIANT=eco1`` on the ECO's final database of run ``rel11``
(runs/release-1.1.rst), and views-check passed on them. A top that
integrates 1.0 takes 1.1 without a change of floorplan, supply or clocks.

===================== =============================== ===============================
item                  release 1.0                     release 1.1
===================== =============================== ===============================
ports, pins, outline  21 ports, pins on M4 and M5     the same (frozen check: ports,
                                                      pins, pin order, outline)
FIT reset value       0x00007D02 (pairs 2 to 125)     0x00007502 (pairs 2 to 117)
other registers       as the interface specification  the same
cells                 99,989 placed                   20 added, 6 removed
clock tree            see Clocks                      the same cells, places and sinks
func setup / hold, SS 14.4 / 12.3 ps                  14.4 / 14.0 ps
func setup / hold, FF 343.3 / 7.3 ps                  343.3 / 7.7 ps
shift setup / hold    439.0 / 17.5 ps (SS),           438.6 / 17.5 ps (SS),
                      612.5 / 8.0 ps (FF)             611.9 / 8.0 ps (FF)
model arcs against    4.44 ps (SS), 2.06 ps (FF)      4.44 ps (SS), 2.06 ps (FF)
the block's paths
supply pins in the    plain inputs                    ``pg_pin`` with ``pg_type``
timing models                                         and a ``voltage_map``
===================== =============================== ===============================

The slack figures are those that views-check reads from each SDC view on
``tical.v`` and its SPEF. The LEF is byte-identical to release 1.0's. Of the
1,464 arc tables of each model, 50 at SS and 45 at FF moved by more than
1 ps, at most 9.6 ps at SS, all of them setup arcs of ``cfg_data`` against
``fab_clk``: the ECO's new gates decode the request word for the KMAX
register, inside the 2 ns budget of that port. The top-level trial on the
1.1 views passed (``make views-top VARIANT=eco1``: worst setup 268.6 ps,
hold 53.6 ps, and -15.6 ps with the clock-tree spread taken off), so the
16 ps hold margin above still serves.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function with three fixes:
every window posts a fixed time after its last frame (interface
specification, Coefficient port), shift mode times ``scan_en``, and no
control flop drives more than 48 sinks with its scan input. The outline, pin
script, floorplan and supply grid are unchanged, so a top that integrates
1.1 takes 1.2 without a change of floorplan, supply or clocks. Its views
come from ``make views`` on the final database of run ``r12``
(runs/release-1.2.rst), and views-check passed on them.

===================== =============================== ===============================
item                  release 1.1                     release 1.2
===================== =============================== ===============================
post time             1,146 to 1,242 cycles after the 1,244 cycles after the slot
                      slot start of the last frame    start of the last frame, every
                      for a fit, 945 or 991 for a     window
                      singular fit
cells                 100,003 placed                  100,192 placed, 12,302
                                                      registers
func setup / hold, SS 14.4 / 14.0 ps                  9.4 / 14.2 ps
func setup / hold, FF 343.3 / 7.7 ps                  326.9 / 4.5 ps
shift setup / hold    438.6 / 17.5 ps (SS),           452.6 / 14.2 ps (SS),
                      611.9 / 8.0 ps (FF)             622.1 / 4.5 ps (FF)
``scan_en`` in shift  held at 1, not timed            timed on both clocks (Port
                                                      budgets)
model arcs against    4.44 ps (SS), 2.06 ps (FF)      4.28 ps (SS), 2.00 ps (FF)
the block's paths
clock tree            see Clocks                      insertion 346 ps at SS, port
                                                      registers within 29.7 ps, slew
                                                      54.3 ps at TT
IR drop               2.30% (16.1 mV)                 2.31% (16.1 mV)
power (workload)      78.64 mW                        78.85 mW
===================== =============================== ===============================

The slack figures are those that views-check reads from each SDC view on
``tical.v`` and its SPEF. The top-level trial on the 1.2 views passed
(``make views-top``: worst setup 244.1 ps, hold 61.2 ps, and -3.0 ps with
the clock-tree spread taken off), so 3 ps of hold margin at the block's
inputs serves for 1.2 where 1.1 needed 16 ps.

Input conditions for convergent estimates
-----------------------------------------

The estimates settle on the converter's mismatch when the input meets these
conditions, and the chip's use of the block should keep to them:

* Power in the fit range. The fitted pairs (KMIN to KMAX, pairs 2 to 117 by
  default from release 1.1 and 2 to 125 in release 1.0, never 1, 126 or 127)
  must carry signal and at least one eighth of the power of all 127 pairs, or
  the window is quiet and nothing is posted.
* No two independent signals in one pair. A tone within about 4 bins of the
  mirror (256 - k) of another tone puts both bins of a pair under different
  signals. Their product turns each frame by the fractional part of the two
  frequencies' sum and averages out only over whole turns, so it swamps the
  image. In bench case ``pair_loaded`` (tones at bins 60.4 and 195.7, 0.1 bin
  from each other's mirror) it turns a tenth of a cycle a frame, and the two
  windows read a gain of 0.056 and 0.083 and a skew of -6,199 and +6,916 fs
  against 0.01 and 200 fs. A floating-point fit of the same samples agrees,
  so this is a limit of the method, not of the arithmetic.
* Nothing within about 8 bins of a quarter of the sample rate. The window
  spreads such a tone into both bins of the pairs near 128, where its own
  leakage looks like an image. At the reset fit range (pairs 2 to 117) a
  single tone within 8 bins gives quiet windows with the results held, and
  tones at bins 116 to 118 and 138 to 140, around the two bins of pair 117,
  are fitted and read false skew that depends on their phase. A fit range
  that software widens towards pair 125 brings back the behaviour of release
  1.0: a tone at bin 125.5 or 130.5 keeps half its power in the fitted
  pairs, is fitted, and reads its own leakage as skew. The specification
  (Regression) gives the worst false skew that its quarter-rate sweep found
  at each KMAX from 116 to 125, and says that those figures are not bounds.
* The reset range leaves pairs 118 to 125 out, which are bins 118 to 125 and
  131 to 138 (about 530 MHz of the band). Signals there are fitted only
  through what leaks into pair 117, and the highest fitted frequency falls
  from 0.488 to 0.457 of the half sample rate, which narrows the span that
  the bandwidth term is fitted over. Software that wants those pairs writes
  FIT, and a fabric reset brings FIT back to pairs 2 to 117.
* Power at more than one frequency for the bandwidth term. A single tone
  gives a singular fit, which holds ``a2`` (flag bit 1).
* SCALE set to the signal level, so that nothing saturates (flag bit 0) and
  weak bins keep their products. The specification (Results and constants)
  gives the gain that 60 tones at 0.2 of full scale read at SCALE 0x0FF and
  0x0FC.

The skew reading includes the group-delay difference of the two channels'
bandwidths, because their phase difference reads as skew. With the model's
8.0 and 8.2 GHz channels that adds 485 fs: two tones at bins 40.3 and 200.7
with 200 fs of skew and a gain error of 0.01 read 500 fs and 0.00997, where a
floating-point fit reads 501 fs and 0.0102. The figures of this section come
from the reference model's case report (``python3 model/gen_cases.py``),
which the RTL matches bit for bit on the cases that the bench runs.
