Shortwing-TICAL specification
=============================

Shortwing-TICAL estimates the gain, sample-time skew and bandwidth mismatch of
a two-way interleaved converter from the image that the mismatch puts into the
spectrum. It is one flat hard macro, ``tical``, on ASAP7. The core clock ``clk``
runs at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C. The management fabric clock
``fab_clk`` runs at 250 MHz and is asynchronous to ``clk``.

A frame of 512 samples is captured from the converter bus, windowed and
transformed by a streaming real FFT, and stored as a spectrum. The spectrum is
read back as mirror pairs (bin k with bin 256 - k). The cross product and both
powers of every pair are added into accumulators over a window of 16 to 128
frames. At the end of a window a regression unit fits the image against bin
frequency and posts gain, skew and bandwidth estimates on the coefficient port
and as a status packet.

Ports, registers and packets are specified in the interface specification. This
document gives the units, the arithmetic, the schedule, clocking and resets, and
the floorplan.

Units
-----

=============== ================= ==================================================
unit            module            contents
=============== ================= ==================================================
capture         ``tical_capture`` frame assembly, two capture banks, sample-pair read
FFT             ``tical_fft``     Hann window, 256-point radix-2^2 SDF, pair LIFO,
                                  real split, twiddle and window table
spectrum buffer ``tical_specbuf`` two spectrum banks, pair-word write, pair reader
accumulator     ``tical_xspec``   cross product and powers, 27-bit accumulation
regression      ``tical_regress`` moment sums, solve, result posting
packets         ``tical_packet``  packet decode, registers, status packets,
                                  clock crossings
=============== ================= ==================================================

The planned sizes, from the plan's estimates before the first synthesis, are
4,000 cells for capture, spectrum buffer and packets together, 31,000 for the
FFT, 12,000 for the accumulator and 6,000 for the regression, about 53,000 in
all. The section Power gives the measured sizes beside them.

SRAMs, clock gates, synchronizers and reset synchronizers are instantiated only
through the wrappers ``tical_ram_capture``, ``tical_ram_delay``,
``tical_ram_spectrum``, ``tical_ram_acc``, ``tical_clock_gate``, ``tical_sync``
and ``tical_reset_sync``.

The parameter ``FFT_WIDTH`` gives the real samples that the FFT takes each
cycle. The design is built at ``FFT_WIDTH = 2``, one frame every 256 cycles.
Other values stop elaboration. ``FFT_WIDTH`` stays 2, because the outline was
sized and frozen at that width and its frame rate is the one that the
requirements plan for. The nearest-size rule of the first synthesis pointed
at width 1 (about 69,700 cells estimated), and a width-1 variant with a
smaller outline is left to later work. The sizing for widths 1 and 4 is
recorded in the run records.

Number formats
--------------

All rounding is round half to even, written ``rhe(v, s)``: the integer ``v``
divided by ``2^s`` and rounded to the nearest integer, ties to the even one.
``rhe(v, 0) = v``. ``satN(v)`` clamps ``v`` to the N-bit two's complement range
``[-2^(N-1), 2^(N-1) - 1]``. Every point that rounds to 16 bits also saturates,
and every saturation event of a valid frame sets that frame's saturation tag.

================================ ======== ===================================
quantity                         bits     format
================================ ======== ===================================
input sample                     12       two's complement integer
windowed sample, FFT data, bins  16       two's complement integer (each part)
twiddle and cosine table         14       two's complement, 12 fraction bits
window coefficient               14       unsigned, 13 fraction bits
product                          20       two's complement integer
accumulator                      27       two's complement, saturating
result                           24       two's complement, 23 fraction bits
================================ ======== ===================================

Cosine table and twiddles
-------------------------

One octant is stored. For ``i = 0 .. 64`` the table holds
``C(i) = rhe_real(cos(2 pi i / 512) * 4096)`` and
``S(i) = rhe_real(sin(2 pi i / 512) * 4096)``, rounded half to even from the
exact value. The generator evaluates sine and cosine by the nested polynomials
of The Standard Map Machine, Appendix C, equations C.1 and C.2, in double
precision, which agree with the library functions far below the rounding step.
``C(0) = 4096`` exactly, so a multiply by ``W^0`` returns its input.

An angle index ``n`` in ``0 .. 511`` stands for ``theta = 2 pi n / 512``. Its
octant is ``o = n >> 6`` and its offset ``r = n & 63``. The octant rules of The
Standard Map Machine, Appendix C (Table C.1) fold it onto the table:

===== ================ ================
o     cos(theta)       sin(theta)
===== ================ ================
0     C(r)             S(r)
1     S(64 - r)        C(64 - r)
2     -S(r)            C(r)
3     -C(64 - r)       S(64 - r)
4     -C(r)            -S(r)
5     -S(64 - r)       -C(64 - r)
6     S(r)             -C(r)
7     C(64 - r)        -S(64 - r)
===== ================ ================

The twiddle ``W512^n = exp(-j 2 pi n / 512)`` has real part ``cos(theta)`` and
imaginary part ``-sin(theta)`` from this table.

Window
------

The Hann coefficient of sample ``n`` (0 to 511) is ``h(n) = 4096 - cos_n``,
where ``cos_n`` is the folded cosine of angle index ``n``. It is
``(1 - cos(2 pi n / 512)) / 2`` with 13 fraction bits, in ``0 .. 8192``. The
windowed sample is ``y(n) = sat16(rhe(x(n) * h(n), 9))``. The FFT input is the
complex sequence ``z(m) = y(2m) + j y(2m + 1)``, ``m = 0 .. 255``, so channel A
(even samples) forms the real part and channel B (odd samples) the imaginary
part.

The window is needed because, with a rectangular frame, a tone's own leakage
into its mirror bin is larger than a 100 fs skew image and does not average out
over frames.

FFT
---

The FFT is a 256-point radix-2^2 single-path delay feedback pipeline in
decimation in frequency, with eight radix-2 butterflies BF1 to BF8. BF1 has a
feedback delay of 128 complex words (FFT delay RAM 0, two words a row), BF2 one
of 64 (FFT delay RAM 1), and BF3 to BF8 delays of 32, 16, 8, 4, 2 and 1 words in
flops. A twiddle multiplier follows BF2, BF4 and BF6.

The arithmetic is defined on arrays. A frame enters as ``a0(p) = z(p)``. For the
stage pair ``L = 0 .. 3`` the block size is ``M = 256 / 4^L`` and the quarter
``Q = M / 4``. Inside every block of ``M`` words at base ``b``:

* Odd butterfly BF(2L+1), for ``n = 0 .. M/2 - 1``:
  ``u(b + n) = a(b + n) + a(b + n + M/2)`` and
  ``u(b + n + M/2) = a(b + n) - a(b + n + M/2)``, each part then
  ``sat16(rhe(., s))`` with that butterfly's scale bit ``s``.
* Even butterfly BF(2L+2), in each half ``h = 0, 1`` (``c = b + h M/2``) and for
  ``n = 0 .. Q - 1``: ``t = (-j)^h u(c + n + Q)``, then
  ``v(c + n) = u(c + n) + t`` and ``v(c + n + Q) = u(c + n) - t``, each part
  ``sat16(rhe(., s))``. The rotation by ``-j`` (real part ``Im``, imaginary part
  ``-Re``) is exact and is applied before the add.
* Twiddle after BF2, BF4 and BF6 (``L < 3``): the word at offset
  ``o = k1 M/2 + k2 Q + n`` of its block, ``n < Q``, is multiplied by
  ``W512^((512 / M) * n * (k1 + 2 k2) mod 512)``. With ``w = wr + j wi`` from the
  table the result is ``sat16(rhe(re * wr - im * wi, 12))`` and
  ``sat16(rhe(re * wi + im * wr, 12))``.

After BF8 the word at position ``p`` is ``Z(bitrev8(p))``, the DFT of the frame
times ``2^-(s1 + ... + s8)``, up to rounding.

The scale bits ``s1`` to ``s8`` of the SCALE register travel with the frame, so
every butterfly changes its scale exactly at its own frame boundary and a frame
never runs under two settings.

Pair LIFO and real split
------------------------

In bit-reversed order the outputs fall into blocks of 1, 1, 2, 4, ... 128 words
(positions 0, 1, 2 to 3, 4 to 7, ... 128 to 255) in which the partner
``256 - k`` of each word is its mirror about the block's centre. A 64-entry
LIFO holds the first half of each block, and each word of the second half pops
its partner, so the LIFO is empty at every block and frame boundary and is
deepest (64 words) in the middle of the last block. ``Z(0)`` and ``Z(128)``
have no partner and are dropped. A frame therefore forms 127 pairs: one in
block 2 to 3, two in block 4 to 7, and so on up to 64 in block 128 to 255, at
most one a cycle.

For each pair, with ``k`` the smaller of the two indices (1 to 127), ``A = Z(k)``
and ``B = Z(256 - k)``:

* ``E = A + conj(B)`` and ``O = A - conj(B)``, exact.
* ``P = W512^k * O``, exact (no rounding), with ``w`` from the table.
* ``X(k) = (E * 4096 - j P) / 2`` and ``X(256 - k) = (conj(E) * 4096 - j conj(P)) / 2``
  in units of 4096, so with ``d = 13 + s9``:

  - ``X(k).re = sat16(rhe(4096 E.re + P.im, d))``
  - ``X(k).im = sat16(rhe(4096 E.im - P.re, d))``
  - ``X(256-k).re = sat16(rhe(4096 E.re - P.im, d))``
  - ``X(256-k).im = sat16(rhe(-4096 E.im - P.re, d))``

``s9`` is the ninth scale bit. Both bins of a pair come from the same product,
so they are produced together, as one pair word, four cycles after the pop.

Spectrum bank mapping
---------------------

Frame f is written to spectrum bank ``f mod 2`` (counting valid frames from
reset). Word ``k``, for ``k = 1 .. 127``, holds ``X(k)`` and ``X(256 - k)``:

========= =================
bits      contents
========= =================
15:0      ``X(k).re``
31:16     ``X(k).im``
47:32     ``X(256 - k).re``
63:48     ``X(256 - k).im``
========= =================

Word 0 is neither written nor read, because bins 0, 128 and 256 carry no image
information. Because both bins of a mirror pair are in one word, a single-port
bank delivers one pair a cycle, and the FFT's bit-reversed order costs only the
LIFO. An empty slot (no valid frame) writes nothing and leaves the bank select
where it is.

Cycle ``n`` of frame f is counted from the cycle in which BF8 delivers position 0
of that frame, one position a cycle. The split and the reader then keep this
schedule:

* The pair popped in cycle ``n`` is written in cycle ``n + 4`` (at the bank's
  pins) to word ``k`` of bank ``f mod 2``. The first pair of a frame is written
  in cycle 7 and the last in cycle 259, which is cycle 3 of frame f + 1. In
  the last block the writes come one a cycle, from cycle 196 to 259.
* The bank select changes after the last write, so the first pair of frame
  f + 1 (cycle 263) goes to the other bank.
* The pair reader reads words 1 to 127 of bank ``f mod 2`` in order, one a
  cycle, from cycle 263 to 389 (cycles 7 to 133 of frame f + 1), while frame
  f + 1 is written to the other bank.

In every cycle the split and the reader use different banks, so a single-port
bank never sees a write and a read together. A bank is first read 4 cycles
after its last write, and its last read (cycle 133 of frame f + 1) comes 130
cycles before frame f + 2 writes it again (cycle 7 of frame f + 2). The
reader takes 127 of the 256 cycles of a frame, so frames at the sustained rate
never wait for it.

The worked frame below is an odd frame f, written to bank 1 while the reader
takes frame f - 1 from bank 0. "Index" is the FFT output ``Z(index)`` that BF8
delivers in the cycle, in bit-reversed order. A write or read gives the bank
and word at the macro pins in that cycle.

===== ===== ================ ================ ================
cycle index LIFO             pair write       pair read
===== ===== ================ ================ ================
0     0     dropped          bank 0, word 63
1     128   dropped          bank 0, word 65
2     64    push             bank 0, word 127
3     192   pop ``Z(64)``    bank 0, word 1
4     32    push
5     160   push
6     96    pop ``Z(160)``
7     224   pop ``Z(32)``    bank 1, word 64  bank 0, word 1
8     16    push                              bank 0, word 2
9     144   push                              bank 0, word 3
10    80    push             bank 1, word 96  bank 0, word 4
11    208   push             bank 1, word 32  bank 0, word 5
12    48    pop ``Z(208)``                    bank 0, word 6
13    176   pop ``Z(80)``                     bank 0, word 7
14    112   pop ``Z(144)``                    bank 0, word 8
15    240   pop ``Z(16)``                     bank 0, word 9
16    8     push             bank 1, word 48  bank 0, word 10
...
131   193   push             bank 1, word 2   bank 0, word 125
132   33    push                              bank 0, word 126
133   161   push                              bank 0, word 127
134   97    push
...
196   35    pop ``Z(221)``   bank 1, word 3
197   163   pop ``Z(93)``    bank 1, word 125
...
254   127   pop ``Z(129)``   bank 1, word 95
255   255   pop ``Z(1)``     bank 1, word 33
256   0     dropped          bank 1, word 63
257   128   dropped          bank 1, word 65
258   64    push             bank 1, word 127
259   192   pop ``Z(64)``    bank 1, word 1
260   32    push
261   160   push
262   96    pop ``Z(160)``
263   224   pop ``Z(32)``    bank 0, word 64  bank 1, word 1
===== ===== ================ ================ ================

Cycles 0 to 3 write the last four pairs of frame f - 1, popped in its cycles
252 to 255, and cycles 256 to 263 are cycles 0 to 7 of frame f + 1.

The testbench checks this on every frame with the assertion
``spectrum_bank_order``, at the pins of the two spectrum SRAMs. It fails when
both banks are written, or both read, in one cycle, when a pair is written to
any bank but that of its frame or to a word that the frame has written before,
when a bank is written while it holds a frame that has not been read in full,
when a read starts on a bank that holds no complete frame or at any word but
1, and when the reads of words 1 to 127 are not on consecutive cycles. A
write that displaced a read would show as a gap in the reads. After a core
reset the order starts again from bank 0. The check uses only the SRAM pins,
whose instance names the netlists keep, so it serves RTL and gate-level runs
alike. It is compiled when ``TICAL_BANK_PROBES`` is defined, because the
sign-off bench may not reach inside the design, and ``make bank-order`` runs
every bench run so built.

Capture bank mapping
--------------------

A capture bank row holds one 192-bit beat, row ``r`` holding samples ``16r`` to
``16r + 15`` of the frame in bits 191:0 (sample ``i`` of the beat in bits
``12i + 11 : 12i``). Rows 0 to 31 are used. Bits 255:192 are written as zero.

Accumulator
-----------

For each pair the accumulator forms, exactly, ``cr + j ci = X(k) * X(256 - k)``
(no conjugate), ``pa = |X(k)|^2`` and ``pb = |X(256 - k)|^2``. Each of the four
is rounded to 20 bits: ``sat20(rhe(v, 12))``. A product that saturates sets
the frame's saturation tag. Each is added to its 27-bit accumulator,
``sat27(acc + product)``. In the first frame of a window the product is written
without reading.

================== ================== ==================
RAM                bits 26:0          bits 53:27
================== ================== ==================
accumulator RAM 0  cross sum ``CR``   cross sum ``CI``
accumulator RAM 1  power sum ``PA``   power sum ``PB``
================== ================== ==================

Bits 63:54 are written as zero. 128 frames of 20-bit products fit 27 bits, so
the 27-bit saturation is reached by no legal window length.

The read-modify-write is one 27-bit saturating add from registered read data:
read at cycle t, data registered at t + 1, written at t + 2. Each address is
touched once a frame, so no bypass is needed. The accumulator read is issued 3
cycles after the spectrum read and the write follows 5 cycles after it, inside
the 9 cycles that the sequencer allows. In the last frame of a
window the final sums of all 127 pairs are also passed to the regression unit,
one pair a cycle.

Pipeline ranks
--------------

Every arithmetic rank of the FFT and the accumulator must have its worst path
between 70% and 100% of the period at SS on the routed layout. The stage
report (``make stage-report``) judges each rank by its register group and
lists registers without arithmetic (operand copies, tags, delay lines, LIFO
words) without judging them.

The multipliers place their registers so that each rank holds a whole step:
the table read with its recoding (twiddles, split) or with the product rows
(window), the partial products with the carry-save tree, and the
carry-propagate add with rounding and saturation. The tables give each
register and the logic in front of it.

Window, for each sample of the pair:

======================================= ======================================
register                                logic in front
======================================= ======================================
``index_in``, ``pair_in``               none (input registers)
``g_sample[i].tree_rows``               octant fold, table read, swap and
                                        complement, Booth recoding of the
                                        sample, eight product rows, one
                                        carry-save level to six rows of 27 bits
``data_out``                            three carry-save levels, 27-bit add,
                                        ``rhe(., 9)``, ``sat16``
======================================= ======================================

The product rows are registered on the free-running clock, because they take
word 0 one edge before the front clock gate opens.

Twiddles TW1 to TW3:

======================================= ======================================
register                                logic in front
======================================= ======================================
``angle`` (TW1, TW2)                    twiddle exponent of the position copy
``rr_*``, ``ir_*``, ``ii_*``, ``ri_*``  twiddle exponent (TW3 only), fold,
                                        table read, swap, Booth recoding, part
                                        signs
``real_rows``, ``imag_rows``            four sets of eight Booth rows, 16 rows
                                        to three of 31 bits in each part
``data_out``                            last carry-save level, 31-bit add,
                                        ``rhe(., 12)``, ``sat16``
======================================= ======================================

Split:

======================================= ======================================
register                                logic in front
======================================= ======================================
``rc_*``, ``ic_*``, ``is_*``, ``rs_*``  bit reversal, mirror, fold, table read,
                                        fold swap, Booth recoding
``even_*``, ``odd_*``                   LIFO swap, 17-bit add
``pre_*_reg``, ``pim_*_reg``            four sets of eight Booth rows, 16 rows
                                        to two in each part
``pair_data``                           four-operand add, ``rhe(., 13 + s9)``,
                                        ``sat16``
======================================= ======================================

The twiddles and the split register four copies of the Booth digits, one for
each set of rows.

Accumulator, for each of the eight products and four sums:

======================================= ======================================
register                                logic in front
======================================= ======================================
``g_term[*].x``, ``g_term[*].y``        none (operand copies of the pair word)
``sum1``, ``carry1``                    Booth recoding of ``y``, 18 rows,
                                        carry-save tree to two rows
``product2``, ``product_sat2``          carry-propagate add, ``rhe(., 12)``,
                                        ``sat20``
``sum_*``, accumulator RAM write        27-bit saturating add
``window_sat``, ``sum_sat``             saturation flags of the add
======================================= ======================================

The Booth recoding of ``y`` stays a module of its own between the operand
copies and the product, so that synthesis cannot fold it into the row
selection and load the ``y`` flops with every row.

=========== ============================================= ======
unit        from, to                                      cycles
=========== ============================================= ======
window      input register, ``data_out``                  2
twiddle     unit input, ``data_out``                      2
split       pop, pair word at the bank pins               4
accumulator pair reader output, final sums                4
=========== ============================================= ======

The digit copies of a twiddle must meet the data at the unit's input, so the
position copy of TW1 and TW2 runs two cycles ahead of the data and that of
TW3, which has no angle register, one cycle. The split's table reads the
position copies of the word at its own input. Word 0 of a frame reaches each
unit's input in the cycle below, counted from the first cycle of its slot at
the FFT input register (the ``START_*`` constants of ``tical_fft``):

===== === === === === === === === === === === === =====
unit  BF1 BF2 TW1 BF3 BF4 TW2 BF5 BF6 TW3 BF7 BF8 split
cycle 2   131 196 198 231 248 250 259 264 266 269 271
===== === === === === === === === === === === === =====

The slot tag entries shift at the end of cycle 256. BF1 to BF5 take their
scale bits from entry 0 and BF6 to the split from entry 1. BF6 loads its bit
at the end of cycle 258, so it cannot start more than one cycle earlier
without moving to entry 0.

Regression
----------

The regression takes the final sums of the pairs ``k`` with
``KMIN <= k <= KMAX`` (the window's fit range), leaving out pairs 1, 126 and 127
whatever the range. Pair 1 carries the converter offsets' leakage (DC into bin
1, the offset image at bin 256 into bin 255) and pairs 126 and 127 the leakage
of a tone at a quarter of the sample rate, which the window spreads into both
bins of those pairs.

The reset fit range is pairs 2 to 117 (FIT resets to 0x00007502). With KMAX
at 117 the fit ends 11 bins below a quarter of the sample rate. A tone within
8 bins of it (bins 120 to 136) is at least 2.5 bins from pair 117, where the
window leaves well under one eighth of its power, so its windows are quiet.
A tone one bin above KMAX puts one sixth of its power into pair KMAX, the bin
next to its main lobe's peak. That clears the one-eighth rule, and pair KMAX
then holds little but the tone's own leakage, which is fitted as an image.
With pairs 2 to 125, as in release 1.0, a single tone at bin 125.5 or 130.5
keeps half its power in the fitted pairs and posts its own leakage as skew in
the same way.

The quarter-rate sweep, the reference model's quarter-rate report
(``python3 model/quarter_report.py``), gives the false skew of single tones
there at each KMAX from 116 to 125 with KMIN 2: tones at 0.7 of full scale,
channel B 100 fs late and no other mismatch, SCALE 0x0FF, bins 116 to 140 in
steps of 0.05 over 16 frames and of 0.1 over 128 frames, and 36,000 phases a
bin in steps of 0.01 degree. The phase is the tone's at the first sample of
the first frame, and the frames of a window are consecutive blocks of one
record. False skew is the posted reading less the injected skew. The table
gives the largest magnitude that the sweep found in each zone, in fs, or
"none" where no window posted. The zones are bins 120 to 136 (within 8 bins
of a quarter of the sample rate), 118 to 120 and 136 to 138 (8 to 10 bins),
and 116 to 118 and 138 to 140 (10 to 12 bins); a bin on an edge belongs to
both zones.

=========== ========== ========== ========== ========== ========== ==========
KMAX        within 8 bins            8 to 10 bins            10 to 12 bins
----------- --------------------- --------------------- ---------------------
\           16 frames  128 frames 16 frames  128 frames 16 frames  128 frames
=========== ========== ========== ========== ========== ========== ==========
125         161.2      160.8      24.2       23.8       21.6       21.8
124         74.7       74.4       24.2       23.8       21.6       21.8
123         45.2       45.0       24.2       23.8       21.6       21.8
122         34.9       34.7       24.2       23.8       21.6       21.8
121         32.2       31.0       24.2       23.8       21.6       21.8
120         31.0       30.4       24.4       24.3       21.6       21.8
119         40.6       39.8       40.6       39.8       21.6       21.8
118         none       none       30.4       31.6       21.6       21.8
117 (reset) none       none       32.6       32.6       32.6       32.6
116         none       none       none       none       33.5       33.8
=========== ========== ========== ========== ========== ========== ==========

These figures are the worst of the sweep, not bounds. The reading moves with
the phase in steps, as samples round to other codes. From steps of 0.1 degree
to 0.01 degree, 39 of the 52 figures grew, by up to 6.2 fs (KMAX 123 within 8
bins over 16 frames, 39.0 fs to 45.2 fs), so the sweep's worst figures had not
stopped moving at its finest step, and a finer sweep may find more. The 13
that did not move include the reset range's four. At the reset range the worst
that the sweep found from bin 116 to 140 is 32.6 fs, from the tone at bin
118.0 over either window length (at a whole bin every frame of a window starts
at the same phase, so a longer window averages none of its rounding away). At
KMAX 116 to 118 no window of a tone within 8 bins posted at any phase of the
sweep, and the largest fitted share of any of them was 0.0005 (0.125 posts).
With pairs 2 to 125 the worst came from the tone at bin 125.5, whose fitted
share is one half.

For each pair the stronger bin gives the frequency: ``f = k`` if ``PA >= PB``,
else ``f = 256 - k``. With ``f1 = k`` and ``f2 = 256 - k`` the pair's terms are
(``>>`` an arithmetic shift, rounding toward minus infinity):

=============== ==========================================
term            definition
=============== ==========================================
``s``           ``PA + PB``
``q``           ``(PA f1^2 + PB f2^2) >> 16``
``l``           ``(PA f1 + PB f2) >> 8``
``t2``          ``(f^2 s) >> 16``
``t4``          ``(f^2 q) >> 16``
``l2``          ``(f l) >> 8``
``r0``          ``CR``
``r2``          ``(f^2 CR) >> 16``
``j1``          ``(f CI) >> 8``
=============== ==========================================

Each term is summed over the pairs into ``S0, S2, T2, T4, L2, R0, R2, J1`` in
35-bit registers, since every term is below 2^27 in magnitude and at most 124
pairs are summed. The pair power ``PT`` is the sum of ``PA + PB`` over every
pair from 1 to 127, whatever the fit range, in a 35-bit register of its own.
Each power sum is below 2^26, so ``PT`` is below 2^34.

With ``u = f / 256`` the model is ``CR = a0 s + a2 q`` and ``CI = b1 l``,
because each bin's signal puts its image on the other bin, so a pair's cross
sum is ``PA c(f1) + PB c(f2)`` with ``c(u) = a0 + a2 u^2 + j b1 u``.
The rows are weighted by the stronger bin's ``u^2`` (real part) and ``u``
(imaginary part):

* ``[S0 S2; T2 T4] [a0; a2] = [R0; R2]``
* ``J1 = b1 L2``

Solve:

1. Quiet window: if ``S0 < 256``, ``L2 = 0`` or ``8 S0 < PT``, all three
   previous results are kept, ``coef_valid`` is not asserted and the status
   packet carries the held results with the quiet flag. This covers a window
   without power, an empty fit range, and a window whose fitted pairs carry
   less than one eighth of the pair power. A tone near a quarter of the
   sample rate leaves only its leakage in the fitted pairs, and that leakage
   would be fitted as an image. The test is made once, on the complete sums
   before normalization, and the compare is exact.
2. Normalize: ``n = max(0, bitlen(S0) - 30)``, and all eight sums are shifted
   right by ``n`` (arithmetic). They then fit 31 bits.
3. ``D = S0 T4 - S2 T2``. The fit is singular if ``D <= (S0 T4) >> 6``.
4. Full fit: ``a0 = div(R0 T4 - S2 R2, D)`` and ``a2 = div(S0 R2 - T2 R0, D)``.
5. Singular fit: ``a2`` keeps its previous value, and
   ``a0 = div(R0 - ((a2 S2) >> 23), S0)``, so the held bandwidth term is taken
   out of the constant. The status packet carries the singular flag.
6. ``b1 = div(J1, L2)``.

``div(x, y)`` is ``sign(x) sign(y) floor(|x| 2^23 / |y|)``, with the magnitude
limited to ``2^23 - 1``. The quiet and singular tests keep every divisor above
zero. The cross and skew sums can exceed ``S0`` slightly, so the solver keeps
32 bits of each normalized sum. Every product above is exact (at most 62 bits after
normalization). One shared sequential multiplier and divider solve the
equations, and each step on the shared adder takes two cycles. The longest
solve, a full fit with four normalization shifts, needs 562 cycles from the
moment check to the post. A singular fit, a quotient at its limit and every
shift fewer need less, so the solver waits for a fixed post time. Every
window, quiet ones included, posts exactly 564 cycles after its moment check
(about 577 after its last sum), and posts are spaced as the windows are, at
least 4,096 cycles apart.

Results and constants
---------------------

The results are the fitted coefficients, 24-bit two's complement with 23
fraction bits. Previous results are zero after a core reset.

=============== ============ ===============================================
port            coefficient  meaning
=============== ============ ===============================================
``coef_gain``   ``a0``       gain mismatch: channel B gain over A is ``1 - 2 a0``
``coef_skew``   ``b1``       skew: channel B samples ``2 b1 / pi`` of the
                             aggregate sample period later than nominal
``coef_bw``     ``a2``       bandwidth: the real image ratio at half the sample
                             rate due to bandwidth mismatch
=============== ============ ===============================================

The image ratio of a mismatch ``D(f) = (H_A - H_B) / (H_A + H_B)`` is
``c = conj(D)``. A gain ``H_B = 1 + g`` gives ``a0 = -g / 2``. A delay ``dt`` of
channel B gives ``c = j pi dt f``, so ``b1 = (pi / 2) dt / T`` with ``T`` the
aggregate sample period (58.8 ps at 16 samples a 941 ps cycle). First-order
channels of bandwidth ``fA`` and ``fB`` give, for bandwidths well above half
the sample rate, ``a2 = (1/16) ((fs / fB)^2 - (fs / fA)^2)``. Their phase
difference reads as skew.

The 12-bit twiddle table sets a floor under the skew estimate. It is stated
for a clean tone at bin 40.3 with no mismatch, at the reset SCALE and fit
range, in one window of 16 frames. The reading depends on the tone's phase at
the first sample of the first frame, and it moves whenever a single sample
rounds to another code, so narrow ranges of phase read far from their
neighbours. The table gives, from a sweep of 36,000 phases in steps of 0.01
degree, the range that holds all but the lowest and highest 0.5% of phases,
and the lowest and highest readings that the sweep found. These extremes are
not bounds. Going from steps of 0.1 degree to 0.01 degree widened them at
three of the four settings, so a finer sweep can find rarer phases that read
further out. The last column is the largest skew that a floating-point fit
of the same samples reads over the sweep.

===== ================ ================== ================== ==============
level frame starts     99% of phases      extremes found     floating point
===== ================ ================== ================== ==============
0.7   back to back     -25.5 to +2.0 fs   -33.3 to +9.8 fs   6.2 fs
0.4   back to back     -36.1 to +6.0 fs   -42.1 to +12.0 fs  9.4 fs
0.2   back to back     -120.3 to +48.1 fs -144.4 to +96.3 fs 45.2 fs
0.4   320 cycles apart -66.1 to +42.1 fs  -84.2 to +72.1 fs  23.6 fs
===== ================ ================== ================== ==============

The level is the tone's amplitude as a fraction of full scale. Frames at the
sustained rate (4,096 samples apart) read exactly as frames back to back at
every phase of the sweep at 0.7, 0.4 and 0.2 of full scale. Frames 320 cycles
apart, as in the bench cases, all start at the same tone phase.

The 20-bit products keep the top bits of each 32-bit product, so weak bins
lose their cross products, and SCALE must be set to the signal level. The
tone set of case ``noise_mismatch`` is 60 tones at 0.2 of full scale (RMS),
seed 1 of the model's multitone generator, with a gain error of 0.005, 150 fs
of skew and channels of 8.0 and 8.2 GHz. In its first window of 16 frames at
pairs 2 to 117 it reads a gain of -0.0001 at SCALE 0x0FF and 0.0055 at SCALE
0x0FC. Seeds 2 to 6 of the same generator read 0.0003 to 0.0015 at 0x0FF and
0.0055 to 0.0060 at 0x0FC. The floor table and these gains come from the
reference model's floor report (``python3 model/floor_report.py``).

Frame schedule
--------------

* Capture writes a frame of 32 consecutive valid beats into a free capture bank
  (bank 0 first after reset, then alternating). A frame starts at any valid
  beat while a bank is free and capture is enabled. A beat with ``adc_valid``
  low inside a frame abandons the frame, and the same bank is refilled from the
  next valid beat. Beats that arrive while both banks are full are dropped.
* The FFT works in frame slots of 256 cycles, counted from the end of the core
  reset. At a slot start the FFT input takes the oldest full bank, if any, and
  the frame is valid if capture is enabled. Otherwise the slot is empty. The
  bank is freed when its last row has been read, within the slot.
* The oldest full bank is claimed 4 cycles before the slot start, so a frame
  whose last beat is in cycle c is taken by the first slot that starts at c + 5
  or later. Row r is read at slot phase 8r - 3 (phase 8r of the capture
  counter), and the bank is freed at slot phase 245, so its next frame can
  start at phase 246. A frame that is being written when
  enable falls is completed.
* Each slot reads one complex sample a cycle, so a frame is taken every 256
  cycles while frames wait. A source that sends one frame every 288 cycles or
  more never has a beat dropped, whatever the phase of the slots.
* The split writes the frame's 127 pair words into its spectrum bank while the
  pair reader reads the previous frame from the other bank, and the accumulator
  updates 127 entries a frame. The sustained rate is one frame per 256 cycles.

Windows
-------

The window's first frame, last frame, length and fit range, and the frame's
scale bits, travel with each frame as tags from the FFT input. The FFT input
samples the latest configuration snapshot at each slot start. The length and
fit range are taken at a window's first frame and hold for that window. After
``WINDOW`` valid frames the window ends and the next valid frame starts a new
one. Clearing ``enable`` abandons the open window: no result is posted for it,
and the first valid frame after ``enable`` is set again starts a new window.
While ``enable`` is clear, capture starts no frame and waiting frames are read
and discarded.

A window's saturation flag is set if any frame of it saturated at any 16-bit
rounding point or any 20-bit product.

Clocks
------

=========== ========= ==========================================
clock       period    domain
=========== ========= ==========================================
``clk``     941 ps    capture, FFT, buffer, accumulator, regression,
                      core side of the crossings
``fab_clk`` 4.0 ns    packets, registers, fabric side of the
                      crossings
=========== ========= ==========================================

In scan shift both clocks run at 10 ns. The two clocks are asynchronous. Clock
gates (``tical_clock_gate`` on ICGx1_ASAP7_75t_L) are placed on the FFT
butterflies and delay lines, the LIFO and split, the accumulator pipeline, the
regression unit and the capture read register, each from a registered enable.
Every gate is forced open while its domain is in reset and while ``scan_en`` is
high.

The clock trees are built by the flow's tree builder with BUFx24 at the root
and BUFx12 leaves of at most 16 sinks within 20 um, and clock wires are
estimated on M5. A clock gate with more than 32 flops is sized up to ICGx8DC
before the tree is built, so that it drives the root of its subtree with a
sharp edge. Under a gate of 32 flops or fewer (the 64 LIFO words) the builder's
BUFx24 are sized down after the tree, leaves to BUFx4 and the rest to BUFx6f,
because five BUFx24 under each word filled the LIFO rows. The SRAM clock pins
are taken off their nets before the tree is built, so that no separate macro
tree arrives ahead of the flops. Right after the tree each SRAM gets a leaf
buffer of its own beside its clock pins, fed from the net that feeds the
nearest leaf of its register tree. A register that the builder hangs straight
on a trunk net also gets a leaf buffer of its own (BUFx4), so that it passes
as many stages as its neighbours. Every trunk net that then drives more than
six clock buffers, gates or dummy loads gets one more level of buffers of its
driver's size, each for at most six of its loads, because the builder ends
some trunks with a BUFx24 driving up to 21 leaf buffers over 60 um. The scan
chains are then stitched again with the flops of each leaf kept together, so
that most scan links need no hold buffer for the skew between leaves, and
each chain gets a BUFx2 at its ``scan_in`` and ``scan_out`` port. The SDC is
then read again with the built tree before timing and hold repair.

Resets
------

``rst_n`` resets the core domain and ``fab_rst_n`` the fabric domain. Both are
active low and asserted asynchronously at the port. Each reaches its domain
through a two-flop reset synchronizer, followed by a tree of registered copies
in which no flop drives more than 48 resets. Registers use synchronous reset,
because no ASAP7 scan flop has an asynchronous reset, so the clocks must run
while a reset is low. Datapath registers that valid bits qualify have no reset.

A reset of the core alone discards captured samples, keeps ``coef_valid`` low,
clears the previous results to zero and stops configuration snapshots. The
fabric keeps its registers and answers packets. Estimates that would have been
posted are lost.

A reset of the fabric alone keeps ``cfg_ready`` and ``sts_valid`` low and
returns every register to its reset value. The core keeps estimating with the
last snapshot it took, and its posts to the status stream are dropped. The drop
counter is itself in reset, so those drops are not counted.

Each side tells the other its synchronized reset state. A side entering reset
first raises its reset state and holds its handshake toggles for a set time
(16 core cycles, or 2 fabric cycles), so that the other side has seen the reset
state before the toggles clear and a cleared toggle is never taken for a
request or an acknowledge. While the other side is in reset, a side holds its
own toggles at zero and ignores the handshake. The holding registers of both
crossings have no reset, so a one-sided reset cannot tear data that the other
side is capturing.

The minimum reset length covers the port synchronizer (3 edges, one of them
for the asynchronous assertion), the reset tree (3 levels), the toggle hold
and the other domain's synchronizer (3 of its edges):

========= ============================== ====================================
reset     minimum low time               derivation
========= ============================== ====================================
rst_n     32 ``clk`` cycles (30.1 ns),   3 + 3 + 16 core edges, and 3 fabric
          which hold 4 ``fab_clk``       edges for the other side's
          cycles                         synchronizer
fab_rst_n 8 ``fab_clk`` cycles (32 ns),  3 + 3 + 2 fabric edges, and 3 core
          which hold 10 ``clk`` cycles   edges for the other side's
                                         synchronizer
========= ============================== ====================================

A reset takes hold in its domain at most 6 edges after the port falls, and the
domain leaves it 6 edges after the port rises. The first transfer after a
reset is accepted from then on: ``cfg_ready`` rises. Capture accepts beats
once the first configuration snapshot has reached the core, after the 20th
to the 24th ``clk`` edge after ``rst_n`` rises.

Crossings
---------

* Configuration snapshot, fabric to core: the core requests a snapshot at
  each slot start while none is open, by toggling a request. The fabric
  copies its registers into a holding register and toggles the acknowledge.
  The core copies the holding register when the synchronized acknowledge
  changes, and the copy reaches the core 12 to 16 cycles after the slot
  start, depending on the phase of ``fab_clk``. The holding register is
  stable while the request is open, so the copy is a qualified crossing.
* Results, core to fabric: at a post the core writes the results and flags into
  a holding register and toggles a request. The fabric copies them into its
  pending estimate and toggles the acknowledge. Posts are at least 4,096 cycles
  apart and the handshake takes under 20, so a post never meets an open
  request.
* Resets: each side's reset state crosses through a ``tical_sync`` two-flop
  synchronizer.

Crossing paths are bounded by ``set_max_delay -ignore_clock_latency`` of 0.9 ns
with ``set_false_path -hold``.

Scan
----

Every flop is a scan flop (SDFH). There are 16 chains, split by clock domain so
that no lock-up latch is needed: chains 0 to 14 in the ``clk`` domain and chain
15 in the ``fab_clk`` domain, balanced in length within each domain. The scan
ports stand in the RTL with ``scan_out`` tied low, and the chains are stitched
after placement. No chain ends on a synchronizer's first stage. Shift mode
times ``scan_en`` from the port to every scan enable and clock-gate test
enable, launched on both clocks with the 4 ns shift budget.

Floorplan
---------

The outline is a rectangle, 3:2 wide, at 56% starting utilization (synthesized
cells and macros over the core). It is derived from the synthesized area by the
floorplan script and frozen at RTL freeze. The floorplan follows the data flow
from west to east.

================ =====================================================
region           contents
================ =====================================================
west channel     adc input registers, capture write data, read mux
capture column   capture banks 0 and 1, flush with the south and north
                 core edges, with a channel between them for the
                 sample pair and ``clk``
FFT region       butterflies and multipliers in pipeline order, delay
                 RAMs beside BF1 and BF2, LIFO and split at the east end
spectrum column  spectrum banks 0 and 1, stacked
accumulator      product pipeline, accumulate logic, accumulator RAMs
east strip       regression unit and the coefficient port
north strip      packet unit, crossings, fabric pins
south strip      scan and reset pins
================ =====================================================

================== ============== ================
macro              role           size (um)
================== ============== ================
fakeram7_64x256    capture bank   33.25 x 46.8
fakeregfile_64x64  FFT delay RAM  8.36 x 28.0
fakeram7_128x64    spectrum bank  16.72 x 21.6
fakeregfile_128x64 accumulator    8.36 x 33.6
================== ============== ================

Outline derivation
~~~~~~~~~~~~~~~~~~

The floorplan script takes the cell area of the synthesized netlist and the
macro area, and sizes the core for 56% at 3:2. For the frozen RTL (66c196a,
run ``base`` of the run records):

============================ =====================
quantity                     value
============================ =====================
synthesized cells            95,700, 12,872 um^2
macros                       4,865 um^2
core at 56%                  31,672 um^2
core                         218.052 x 145.260 um, 31,674 um^2
die (2.16 um margin)         222.372 x 149.580 um
die area                     33,262 um^2
============================ =====================

The outline was frozen with the RTL and the flow now takes the core from the
Makefile (``FROZEN_CORE``). The floorplan script still prints the outline that
a new netlist would give, so a drift shows. For the netlist of run ``v13``
(8d9b4f9) it prints a core of 218.052 x 145.530 um, one row taller than the
frozen one, and the frozen core holds that netlist at 56.1% starting
utilization. Placement of run ``v13`` holds 92,587 standard cells, besides
4,473 taps and the eight macros. The columns follow the data flow
from west to east: west channel 0 to 19.7 um, capture 19.7 to 53.0 um, FFT
53.0 to 138.7 um, spectrum 138.7 to 158.9 um, accumulator 158.9 to 192.1 um
and the east strip to 218.1 um (core coordinates). Each column takes the width
its macros, halos and 14 um channels need, and the cell area shares the rest.

=========================== ================ ======== ==============
macro                       origin (um, die) orient   west halo (um)
=========================== ================ ======== ==============
capture bank 0              21.870, 2.160    R0       5.0
capture bank 1              21.870, 100.584  MX       5.0
FFT delay RAM 0 (BF1)       73.116, 2.160    R0       4.0
FFT delay RAM 1 (BF2)       99.468, 2.160    R0       4.0
spectrum bank 0             144.288, 53.184  R0       3.0
spectrum bank 1             144.288, 74.784  R0       3.0
accumulator RAM 0           185.868, 41.184  R0       4.0
accumulator RAM 1           185.868, 74.784  R0       4.0
=========================== ================ ======== ==============

The capture banks sit flush with the south and north core edges, leaving a
channel of about 52 um between them, wider than the 33 um of the plan because
the core came out taller. The halo on each macro's pin side is a soft
blockage sized for five BUFx2 hold buffers an input at half density.

The power grid is built by the flow's grid script:

======= ============================================ ==========================
layer   shapes                                       connection
======= ============================================ ==========================
M1 M2   rails on the rows
M5      0.12 um straps at 5.4 um, and at 2.7 um      M4 SRAM supply pins
        over each SRAM
M6      0.288 um straps at 5.4 um
M7      0.544 um straps at 10.8 um                   M6 and M8, cut pitch
                                                     0.078 um
M8 M9   1.6 um straps at 5.4 um, the block's         M8 to M9, cut pitch
        supply pins                                  0.114 um
======= ============================================ ==========================

Every macro has its pins on its west edge (M4) and faces the logic that uses
them, with room beside its pins for hold buffers. Channels that hold rows are
at least 14 um wide, so that they get taps. Signals use M1 to M7. The grid has
rails on M1 and M2, straps on M5 and M6 with a macro grid over each SRAM,
sparse M7 straps joining M6 to M8, and M8 and M9 straps that carry power and
form the block's supply pins. The grid is cut around each macro by the rows'
own halo (1.08 um east and west, 0.54 um north and south), so that every rail
beside a macro meets an M5 strap. The supply comes in through 16 um bumps, each
rail's on a 50 um grid and the two rails interleaved from (25, 25) um, and each
bump feeds the two or three M9 straps of its rail under it. Static IR drop
stays under 3% on each rail at the workload's power with 1.5 mW added for each
SRAM.

Power
-----

Sign-off's power figure is taken on the workload (test ``workload`` of the
testbench: continuous input, one frame every 256 cycles, four windows of 16
frames) on the final netlist with extracted parasitics, at TT, with 1.5 mW
added for each SRAM. ``make power-units`` splits it by unit, group, SRAM
instance and clock-gate domain, with each unit's cells and area, what each
SRAM's Liberty model charges, and each unit's register clock and data
activity. For release 1.1 (run ``rel11b``) it is 78.64 mW:

==================================== ======= ====== ========= ==========
part                                 mW      share  cells     planned
==================================== ======= ====== ========= ==========
SRAM macros (8)                      46.79   59.5%
FFT                                  18.29   23.3%  57,072    31,000
clock network                        9.72    12.4%  1,686
regression                           1.42    1.8%   21,148    6,000
accumulator                          1.10    1.4%   12,345    12,000
capture, spectrum buffer, packets    1.32    1.7%   7,726     4,000
==================================== ======= ====== ========= ==========

The SRAMs' clock pins alone take 33.69 mW (42.8%): their models charge
2.69 pJ a cycle for each clock pin whatever the enables, and every SRAM clock
pulses in every cycle while the enables are high in 11% to 50% of cycles.
Of the registers' 10.68 mW internal power, 8.05 mW is clock pulses that leave
the value unchanged.

Release 1.3 is planned as a power recovery inside the released abstract (the
same LEF), from the measurement of release 1.1 above. Its targets are a sign-off power of at most 60.0 mW on the same
workload, from gating each SRAM clock pin by its enable (19.7 to 20.0 mW
under the models), and at most 28.5 mW for the logic and clock without the
SRAMs (31.85 mW now), from circular buffers for the flop delay lines of BF3 to
BF5 and clock gates on the enable registers. A lighter clock trunk is a
further candidate. The measurement, the ranked candidates with their costs,
their risk to each target and their verification, the design review's
findings on them, and how the repository carries releases 1.0 and 1.1 once
the sources move on, are in the run record of 2026-12-27 on power by unit
(runs/2026-12-27-power-by-unit.rst).

RTL freeze
----------

The RTL is frozen at 66c196a, with the outline above (core 218.052 x
145.260 um, die 222.372 x 149.580 um, 33,262 um^2). The last changes before
the freeze gave each half of the split's table its own position copy, which
the control fanout report asked for, and merged the two copy modules into
``tical_copies``. From the freeze on, coverage runs in CI, and every RTL change
needs a reason from a report, a review or a failing test, given in its commit
and in the run records.

Release 1.1 is release 1.0 with one functional ECO, the reset fit range
above. Its RTL is the frozen RTL with ``eco/eco1.patch`` applied to a copy,
which also carries the model, case, model test and bench changes, so
``rtl/`` and the tests in the checkout stay those of release 1.0 and its
database is rebuilt exactly. The ECO's sign-off level ``tical_eco1`` starts
its frozen table from release 1.0's final database. The table keeps the
ports, pin shapes, pin order, outline, clock tree and the placement of every
start cell but the six gates that fed the two changed register inputs, which
are removed and named as exceptions. It leaves out the netlist and its
logic, because those two inputs get 20 new gates, and the base layers,
because the fill gives way around the new and removed gates.

Release 1.2 is a new layout of the sources in the tree, which carry the patch
of release 1.1, the fixed post time above, and half copies of every 24-bit
register take, so that no control flop drives more than 48 sinks with the
scan input that stitching hangs on its output net. Its shift constraints
leave ``scan_en`` free. It keeps the frozen outline, floorplan, pin script
and flow, and its sign-off level is ``tical``. The ECO scripts of release
1.1 (``eco/``) run at 0dab5e6, the last commit whose ``rtl/`` holds release
1.0.
