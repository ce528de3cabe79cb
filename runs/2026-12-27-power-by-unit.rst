Power and area by unit, and a power-recovery plan for release 1.3
=================================================================

The plan was written for release 1.2. That number went to the post-time and
fanout fix of runs/release-1.2.rst, so the plan below is now for release
1.3, and its figures are release 1.1's.

Where the power of release 1.1 goes on the workload, and which changes would
recover it in release 1.2, a power recovery inside the released abstract (the
same LEF: ports, pins, outline). No RTL, flow or stage input changed.

What was run
------------

``make power-units VARIANT=eco1`` runs ``scripts/power_units.py`` in
OpenROAD's Python on the final database of level ``tical_eco1`` and on the
output folder of that level's sign-off. It takes each instance's internal,
switching and leakage power from sign-off's own power table (the workload
test ``workload`` of the testbench, 17,951 ns, on the final netlist with
extracted parasitics, at sign-off's power corner TT), and adds from the
database what that table does not hold:

* the unit and group of every cell, from the RTL instance names in the cell
  names, by the rules in ``scripts/power_units.rules``; cells that the flow
  added without a hierarchy (hold, repair and port buffers) take the
  hierarchy of the cells that they drive;
* the clock network, traced from ``clk`` and ``fab_clk`` through buffers,
  inverters and clock gates, with each clock sink's gate domain;
* registers and macros by master, and their clock and output activity from
  the workload's pin activity, which sign-off computed for its power figure.

Its checks: every database instance has a power row and the reverse; every
cell matches a unit rule; the clocks reach only gates, buffers, inverters,
registers and macros; the rows sum to sign-off's power figure and placed cell
count within 1%; the clock, register, combinational and macro classes sum to
sign-off's four class figures within 1%. ``make power-units-selftest`` sees
it fail on two bad inputs: rules without the regression
(tests/cases/power_units/rules_without_regression: 21,148 cells match no
rule) and a power table without the regression's rows (the rows sum to
77.247 mW against 78.641 mW).

The figures below are from the ``tical_eco1`` database and sign-off folder of
run ``rel11b`` (the clean run of 5a2c73e, runs/release-1.1.rst). Every check
passed: the rows sum to 78.641 mW and 100,003 cells, equal to sign-off's
figures, and the four classes equal sign-off's clock (9.716), sequential
(11.379), combinational (10.753) and macro (46.793 mW) figures. The report is
runs/reports/power_units.txt.

Power and area by unit
----------------------

============================== ======= ====== ======= ========= ======
unit or group                  mW      share  cells   um^2      flops
============================== ======= ====== ======= ========= ======
SRAM macros (8, with 1.5 mW    46.79   59.5%  0       4,864.5   0
each added by the limits)
FFT logic                      18.29   23.3%  57,072  8,017.9   7,089
  delay lines, flops (BF3-8)   3.28    4.2%   4,381   864.2     2,016
  real split                   2.94    3.7%   10,610  1,297.0   440
  twiddle multipliers 1, 2, 3  5.59    7.1%   19,197  2,535.0   932
  window and input             2.07    2.6%   4,387   599.2     473
  stage groups BF1-2 to BF7-8  2.13    2.7%   10,134  1,191.9   472
  delay lines, SRAM (BF1, BF2) 1.20    1.5%   2,044   243.2     350
  pair LIFO                    0.45    0.6%   4,475   1,066.0   2,220
  control, twiddle generation  0.64    0.8%   1,844   221.4     186
clock network                  9.72    12.4%  1,686   378.0     0
regression                     1.42    1.8%   21,148  3,094.5   3,006
accumulator logic              1.10    1.4%   12,345  1,688.9   936
capture logic                  0.64    0.8%   4,165   452.4     479
spectrum buffer logic          0.36    0.5%   1,171   147.4     208
packets                        0.32    0.4%   2,390   360.1     535
reset synchronizers and copies 0.01    0.0%   26      5.7       13
all                            78.64   100%   100,003
============================== ======= ====== ======= ========= ======

By SRAM instance (Liberty model plus the 1.5 mW added for each): the
accumulator RAMs ``u_xspec/u_acc0/u_ram`` and ``u_acc1/u_ram`` 7.35 mW each,
the FFT delay RAMs ``u_fft/u_delay0/u_ram`` and ``u_delay1/u_ram`` 7.07 mW
each, the capture and spectrum banks 4.49 mW each.

Against the specification's planned sizes (specification, Units): capture,
spectrum buffer and packets 7,726 cells (plan 4,000, 1.93 times); FFT 57,072
(31,000, 1.84); accumulator 12,345 (12,000, 1.03); regression 21,148 (6,000,
3.52); besides them 1,686 clock-network cells and 26 at the top.

Power by class
--------------

============================================================== ======= ======
class                                                          mW      share
============================================================== ======= ======
SRAM macros, Liberty model                                     34.79   44.2%
SRAM macros, 1.5 mW each added by the limits                   12.00   15.3%
register internal                                              10.68   13.6%
clock network (gates, buffers, inverters, clock-net switching) 9.72    12.4%
switching of register and combinational outputs                6.31    8.0%
combinational internal                                         5.01    6.4%
leakage of registers and combinational cells                   0.14    0.2%
============================================================== ======= ======

Of the macros' 34.79 mW, 33.69 mW (42.8% of the total) is their clock pins.

Clock network
-------------

By domain (a gate and the tree below it; pulses are the gate's output pulses
a cycle of its clock):

========================== ====== ====== ====== ============ ======
domain                     mW     cells  flops  SRAM clock   pulses
                                                pins
========================== ====== ====== ====== ============ ======
``clk``, ungated           3.628  303    2,422  8            1.000
``u_fft/u_gate_middle``    2.444  211    2,208  0            0.946
``u_fft/u_gate_back``      1.212  106    979    0            0.946
``u_fft/u_gate_split``     0.860  78     418    0            0.946
``u_fft/u_gate_front``     0.517  40     419    4            0.946
``u_regress/u_gate``       0.434  236    2,548  0            0.148
``u_xspec/u_pipe_gate``    0.416  84     647    0            0.465
``fab_clk``, ungated       0.098  34     385    0            1.000
64 LIFO entry gates        0.058  558    2,048  0            0.010
``u_capture/u_row_gate``   0.048  36     192    0            0.118
========================== ====== ====== ====== ============ ======

``clk`` takes 9.618 mW and ``fab_clk`` 0.098 mW. By role (from the cell
names of the clock tree): leaf buffers 5.70 mW (677 cells), trunk, root and
SRAM branch 2.80 mW (204 cells, mostly BUFx24), buffers below the gates
1.00 mW, balancing loads 0.15 mW, the 71 gates 0.06 mW.

SRAM macros
-----------

What the Liberty models charge, read from their internal_power groups (each
table holds one value for every slew):

* each clock pin (``clk``; ``rclk`` and ``wclk`` of the two-port files):
  1.345 pJ a rise and 1.345 pJ a fall, 2.69 pJ a cycle, with the enables
  high or low;
* every enable, address, data and mask pin: 0.013 pJ a transition, the same
  with write enable high or low;
* leakage 0.129 mW a macro.

So a read or a write has no energy of its own beyond its pins' toggles, and a
macro with its enables low still costs its full clock energy: 2.86 mW a clock
pin at 1.0627 GHz. Duty on the workload:

======================== ======== ======= ============================
macro                    clock    pulses  enable duty
======================== ======== ======= ============================
capture bank 0, 1        clk      1.000   ce 0.117, 0.114; we 0.059, 0.057
FFT delay RAM 0, 1       rclk,    0.946   ren 0.501; wen 0.499
                         wclk
spectrum bank 0, 1       clk      1.000   ce 0.463, 0.453; we 0.233, 0.226
accumulator RAM 0, 1     rclk,    1.000   ren 0.423; wen 0.456
                         wclk
======================== ======== ======= ============================

Every SRAM clock pin pulses in every cycle (the FFT delay RAMs in every
cycle of the FFT's front gate), while the enables are high in 11% to 50% of
cycles.

Registers
---------

12,266 registers, all SDFHx1. In an average workload cycle 59.8% of them
are clocked, and 86.4% of those pulses leave the register's value unchanged.
A pulse that changes nothing costs 1.254 fJ in an SDFHx1 (median over the
3,945 registers that never changed while clocked), so those pulses cost
8.05 mW of the 10.68 mW register internal power. Only 1,685 registers have an
enable (a feedback multiplexer, named by synthesis ``$_DFFE_``, ``$_SDFFE_``
or ``$_SDFFCE_``); the idle pulses of those cost 1.07 mW. The rest hold
their value because their data did not change, which a clock gate on an
enable cannot stop.

================================ ====== ====== ====== ====== ======= ======
group                            flops  enable pulses unchg. idle mW tree mW
================================ ====== ====== ====== ====== ======= ======
FFT delay lines, flops (BF3-8)   2,016  0      0.946  0.832  2.114   2.295
regression                       3,006  753    0.278  0.972  1.083   1.118
accumulator, control             936    81     0.630  0.970  0.763   0.848
FFT window and input             473    44     0.996  0.781  0.491   0.697
FFT real split                   440    10     0.953  0.769  0.429   0.874
capture                          479    17     0.646  0.926  0.382   0.476
packets                          535    487    1.000  1.000  0.325   0.327
FFT twiddle multipliers          932    3      0.947  0.780  0.918   1.081
FFT delay lines, SRAM            350    64     0.951  0.641  0.284   0.436
spectrum buffer                  208    97     1.000  0.945  0.262   0.311
FFT pair LIFO                    2,220  0      0.085  0.961  0.243   0.333
================================ ====== ====== ====== ====== ======= ======

(unchg.: the share of pulses that leave the value unchanged; idle mW: the
register internal power of those pulses; tree mW: the clock network's power
shared out over its sinks. The smaller groups are in the report.)

Release 1.2: candidate changes, ranked
---------------------------------------

Each saving is on sign-off's power figure, on the same workload, and is
computed from the measured shares above. Only the first is simple arithmetic
on the Liberty model; the others need a trial before they can be counted.
The plan was read by a design reviewer, and the nine findings (design
review, Findings on the release 1.2 power plan) are taken in below.

1. **Gate each SRAM clock pin by its enable** (12 pins: ``clk`` by ``ce`` in
   the capture and spectrum wrappers, ``rclk`` by ``ren`` and ``wclk`` by
   ``wen`` in the delay and accumulator wrappers, each through
   ``tical_clock_gate``). Saving: each pin's 2.86 mW times the share of
   cycles in which its clock would no longer pulse. Capture 5.06,
   spectrum 3.10, accumulator 6.41 mW. The FFT delay RAMs read and write one
   row every second front-gate pulse (two words a row), so their enables
   pulse in 0.473 of cycles, and ``ren`` at 0.501 duty is also held high in
   some cycles with the front gate closed; their saving is 5.10 to 5.41 mW.
   In all **19.7 to 20.0 mW** under the models, less about 0.1 mW for the 12
   gates. Cost:

   - 12 ICGx1. The enables have 545 to 676 ps of setup slack at SS
     (sign-off's setup table), far more than a gate's enable needs.
   - **A flow change.** The flow takes every SRAM clock pin off its net
     before the tree and then feeds it from a leaf buffer on the nearest
     register leaf's net (specification, Clocks). Left as it is, that step
     would tie the pins back to the ungated tree and undo the change. The
     step must put the leaf buffer in front of each gate and leave the pin
     on the gate's output, and a check must fail where an SRAM clock pin is
     not driven by its own gate (``make power-units`` shows it as the pin's
     domain).
   - Each SRAM clock comes later by a gate's delay. Setup into the
     accumulator RAMs (31.1 ps at SS, the tightest macro input) gains, the
     read paths out of the macros (425 ps or more) can give it, and hold at
     the macro inputs (8.0 to 15.9 ps at FF) loses it, so hold buffers are
     added at the pins, where the halo has room for five an input.

   Keeps the LEF. Keeps the bit-exact model: a macro with its enables low
   does nothing, so gating its clock changes no stored or read value.
   Verification:

   - every bench run bit-exact on RTL and both netlists, and equivalence;
   - an assertion in each RAM wrapper, left out of synthesis, that its
     gated clock pulses exactly when the parent clock pulses and the enable
     is high. A mutant that holds a gate's enable high changes power only,
     and no data check sees it; in the wrapper the sign-off bench's RTL
     runs see it;
   - a bench check that each accumulator RAM is read only in the cycles
     that the schedule reads it, and that ``u_xspec/u_pipe_gate`` opens only
     in the cycles that the schedule needs. Mutant survivors 95
     (``u_xspec.u_acc0.ren`` stuck at 1) and 13 (``u_xspec.pipe_enable``
     stuck at 1) of sign-off's draw are power-only mutants today, argued
     equivalent because they change no data (runs/2026-12-25-mutants.rst).
     Under candidate 1, 95 would keep ``rclk`` of ``u_acc0`` pulsing in every
     cycle and cost the 1.65 mW that its gate saves, so neither argument
     would stand as a reason to leave them alive;
   - the spectrum bank order check, whose probe is now clocked by the bank's
     clock pin, must sample the pins on every edge of the bench's ``clk``,
     or a gated bank would hide a skipped read.

   The saving is the models'. These views charge the clock pin on every
   edge whatever the enables, and the requirements add their own 1.5 mW for
   each SRAM. A compiled SRAM's standby clock energy is usually far below
   its access energy, so on silicon the saving would be much smaller, and
   by the requirements' 1.5 mW a macro it is none. The change is still
   right for any macro whose clock pin costs energy with its enables low.

2. **Flop delay lines of BF3 to BF5 (32, 16 and 8 words, 1,792 flops) as
   circular buffers**, one word written a cycle through a clock gate for
   each word, read through a multiplexer into a register. These lines now
   cost 2.80 mW in their registers (2.65 mW internal, 0.15 mW output
   switching) and about 2.02 mW of their domains' tree (gates ``middle`` and
   ``back``, shared out by sinks), 4.82 mW. A word would then be clocked
   once in 32, 16 or 8 cycles, so most of that goes; the 56 word gates, the
   pointers and the read multiplexers take part of it back. Estimated saving
   **3 to 4 mW**, counted as 3 mW. Cost:

   - about 1,700 multiplexer cells, 56 gates and the pointers, less the
     1,792 inverters and 159 hold buffers of the shift chain (about even);
   - fanout: a binary read pointer would drive 512 select pins from one bit
     of BF3's 32-to-1 multiplexer, against the limit of 48. A one-hot
     rotating read pointer with an AND-OR multiplexer keeps each pointer bit
     at 32 sinks;
   - timing: the read register keeps the butterfly stages' start points;
     the write fans BF3's to BF5's outputs out to every word of their line,
     so the feedback stage ``u_fft/u_line3/line(0)`` (89.6% now) may pass
     100% of the window and need its own rank.

   Keeps the LEF and the model (a delay line of the same length). Verified
   by the bench runs bit-exact, a bounded proof (SBY) that each new line
   equals a shift register of its length, and mutants drawn on the pointers
   and word gates.

3. **Clock gates on the enable registers** (1,685 registers with a
   feedback multiplexer; 487 of them the packets' configuration registers,
   753 the regression's, 97 the spectrum buffer's). Their idle pulses cost
   1.07 mW in the registers, and their share of the tree, by their groups'
   tree figures, 1.16 mW more: 2.2 mW if every gate were free. Counted as
   **1.0 mW** for the gates, the tree above them and the enables that change
   often. Cost: one gate for each enable (synthesis's ``clockgate`` pass,
   one gate an enable), some tens to a hundred or more gates, and a tree
   whose gated branches are balanced coarsely: skew is 85.7 ps and the port
   registers lie within 26.4 ps of their mean against 47 ps. Keeps the LEF
   and the model. Verified by equivalence (sign-off proves the gates), the
   bench runs, and a test that a gated register still loads in the cycle of
   its enable.

4. **A lighter clock trunk.** The trunk, root and SRAM branch take
   2.80 mW, mostly BUFx24 cells, among them the delay buffers at the root
   of the register tree. Fewer or smaller trunk buffers might save 0.5 to
   1 mW, which only a clock-tree trial can tell. The clock-pin slew (46.6 of
   60 ps at TT), the skew and the port-register spread set the bound. Keeps
   the LEF and the model.

5. **Not proposed: operand isolation.** The twiddle multipliers and the real
   split take 8.53 mW, but the FFT's clock is on in 94.6% of workload
   cycles, so isolating their inputs in empty slots could save at most
   5.4% of that, 0.46 mW, for gates on the critical butterfly and
   multiplier stages (up to 97.0% of the window). Leakage (0.14 mW at TT)
   is not worth a threshold swap either.

Proposed target
---------------

We propose two targets for release 1.2, both on the same workload:

* **Sign-off power at most 60.0 mW**, from 78.64 mW (-18.6 mW, -23.7%).
  Candidate 1 alone gives 19.7 to 20.0 mW by arithmetic on the models and
  the measured duties, and the target leaves about 1 mW of it for the gates,
  the hold buffers and any duty that the new enables change.
* **Logic and clock at most 28.5 mW**, from 31.85 mW (sign-off's figure
  less the eight SRAMs, -3.35 mW, -10.5%). This is the part that the
  models do not decide. Candidates 2 and 3, as counted (3.0 and 1.0 mW),
  give 4.0 mW, and the target leaves about 0.65 mW for the gates and hold
  buffers of candidate 1 and for estimates that a trial lowers. It is set
  again once trials of candidates 2 and 3 have run.

With candidate 4 as well the sign-off figure could reach about 55 mW.

What it could put at risk, and where each target stands now (release 1.1,
run ``rel11b``):

* setup at SS, +14.4 ps (the regression; the macros' paths are not the worst,
  and candidate 1 moves only them);
* hold at FF, +7.7 ps; the SRAM inputs, 8.0 to 15.9 ps, lose a gate's delay
  under candidate 1;
* the stage window, 106 of 106 stages within 70% to 100% (73.9% to 97.0%);
  candidate 2 touches the delay-line feedback stage (89.6%);
* clock-pin slew at TT 46.6 ps of 60 ps, and the port registers within
  26.4 ps of 47 ps; candidates 1, 3 and 4 change the tree;
* the own clock report, every clock-network pin within 75 ps (65.7 ps at
  SS);
* the SLVT share, 0.4% of 28%; control fanout, 48 of 48 (a gate's enable
  drives one gate, and candidate 2's pointers need one-hot copies);
* cells 100,003 of 106,000 placed, 60.4% utilization in the frozen outline;
  candidates 1 and 3 add gates and hold buffers, candidate 2 is about even;
* static IR drop 2.30% of 3%, which a lower power only improves;
* the released abstract: ports, pin shapes, pin order and outline must stay
  those of release 1.1, which only a check can show (below).

How the repository carries releases
-----------------------------------

Release 1.2 folds ``eco/eco1.patch`` into ``rtl/``, ``model/``, ``tb/`` and
``tests/``, so the checkout no longer rebuilds release 1.0 or 1.1. They are
then rebuilt from their recorded commits:

* **Records.** Each release record names the full commit that built it and
  was signed off (release 1.1: run ``rel11b`` of
  5a2c73e6719d90e5e986ba4fde47a2d40cfe7170, whose ``make signoff`` rebuilds 1.0 as well), the thread count,
  the tool versions, a hash of each limits file, and the figures. Only the
  main line lands, so the record, not a tag, is the handle.
* **Make.** A target that checks the recorded commit out into a work tree
  under build/ with a build folder of its own and runs ``make signoff``
  there. Nothing of the new sources enters it. It reports the rebuild as
  not exact when the installed tool versions differ from the record's.
* **The lock.** Sign-off compares each limits file with the lock that is
  current, so once release 1.2's limits change, an old commit's level fails
  its lock item in a rebuild. A rebuild is then judged on every other check
  and on the old commit's own limits, whose hash the record holds, and says
  so; it is a reproduction, not a new sign-off.
* **The abstract.** Release 1.2 is a new implementation, not an ECO, so no
  [frozen] table carries over by itself. Its sign-off level gets one with
  ports, pin shapes, pin order and outline, started from release 1.1's final
  database as the make target rebuilds it, so that "keeps the LEF" is
  checked for every candidate.
* **CI.** CI keeps running the current sources' model tests and function
  sign-off. For old releases it can check only what is cheap: that each
  record's commit is in the history and that the record's figures equal
  that commit's runs/signoff.csv. The ``tical_eco1`` level, its patch and
  its layout stage leave the checkout, and with them ``make eco1-test`` in
  CI.
* **What is lost.** A fix to an own check or the flow after the move does
  not reach an old release unless it is carried back to a branch of it; a
  rebuild is exact only with the recorded tool versions; and an old
  release's sign-off takes its full run time (about four hours for 1.0 and
  1.1 together).

Not done, and weaknesses
------------------------

* The per-instance power is sign-off's own; the script adds the split and
  checks its sums, and computes no power of its own.
* The activity comes from a simulation without cell delays, so glitch power
  is not in any figure. Duties are the workload's (16-frame windows,
  continuous input). Longer windows lower the regression's gate duty and
  raise the accumulator RAMs' read duty, which skips reads only in a
  window's first frame (``ren`` from 0.423 towards 0.452 at 128 frames,
  0.17 mW less saving under candidate 1).
* The FFT delay RAMs' enable duty cannot be split from per-pin activity
  into cycles with and without the front gate open, so candidate 1's saving
  there is a range.
* A register's data-unchanged share counts value changes at its output; it
  cannot tell a held enable from data that happened to repeat, which is
  why the enable registers are counted from their names.
* The savings of candidates 2 to 4 are estimates from the measured shares,
  without a trial. Candidate 1's is exact only under the Liberty model.
