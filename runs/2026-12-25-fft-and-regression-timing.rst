FFT and regression timing at placement
======================================

Run ``ci`` placed the RTL of ac8b37d with the FFT edits of that hour, at a
placement density of 0.70 in place of 0.62. The scan enable tree met, and the
worst paths moved into the regression unit::

    wns max -349.59
    tns max -34876.13

All 382 failing endpoints were in ``u_regress``. The worst ran from
``b_index`` to ``c_r2`` through about 40 logic levels, a Booth multiply by the
pair index and its correction in one stage, and the solver's shared 65-bit
adder missed by 120 to 145 ps with its select logic.

The FFT changes that run ``fftt`` (RTL of d905c53) then placed were:

* the twiddle address path registered after the table, Booth recoded a cycle
  later, with digit copies for each row set,
* the twiddle multiply in three stages in place of two,
* the window table output registered before the coefficient is formed,
* a registered top word for the pair LIFO, with a bypass.

================ ==================== =====================
FFT unit         ``lvt`` worst (ps)   ``fftt`` worst (ps)
================ ==================== =====================
u_fft/u_tw3      -762                 +199
u_fft/u_tw2      -375                 +277
u_fft/u_input    -130                 +160
u_fft/u_pack0    -108                 +181
u_fft/u_split    -108                 +35
================ ==================== =====================

Run ``fftt`` still read WNS -360.0 ps, because all 370 failing endpoints are in
the regression unit, whose per-pair and solver stages are being split next.
The twiddle multiply stages now sit at 59 to 73% of the period after
placement, and the table stages at 49 to 57%, so the stage window of the
specification (70% to 100%) is not met by them. Merging the multiply back into
two stages is estimated at 74 to 80%, and is not tried yet.
