Shortwing-TICAL interface
=========================

The block has a converter sample bus on its west edge, a coefficient port to the
correction block on its east edge, and two 32-bit packet streams to the
management network on its north edge. Times are in ``clk`` cycles (941 ps)
unless a fabric cycle (4 ns) is named.

Ports
-----

===== ================= ==== ===== ========= =============================================
edge  port              dir  width clock     description
===== ================= ==== ===== ========= =============================================
west  ``clk``           in   1               core clock, 941 ps
west  ``adc_data``      in   192   clk       16 samples a beat, sample i in bits 12i+11:12i
west  ``adc_valid``     in   1     clk       beat valid
east  ``coef_valid``    out  1     clk       one-cycle post of new results
east  ``coef_gain``     out  24    clk       ``a0``, held until the next post
east  ``coef_skew``     out  24    clk       ``b1``, held until the next post
east  ``coef_bw``       out  24    clk       ``a2``, held until the next post
north ``fab_clk``       in   1               fabric clock, 4.0 ns
north ``fab_rst_n``     in   1               fabric reset, active low, asynchronous
north ``cfg_valid``     in   1     fab_clk   configuration word valid
north ``cfg_last``      in   1     fab_clk   last word of a packet
north ``cfg_data``      in   32    fab_clk   configuration word
north ``cfg_ready``     out  1     fab_clk   configuration word accepted
north ``sts_valid``     out  1     fab_clk   status word valid
north ``sts_last``      out  1     fab_clk   last word of a packet
north ``sts_data``      out  32    fab_clk   status word
north ``sts_ready``     in   1     fab_clk   status word accepted
south ``rst_n``         in   1               core reset, active low, asynchronous
south ``scan_en``       in   1               scan shift enable
south ``scan_in``       in   16    clk/fab   chain inputs, bit 15 on ``fab_clk``
south ``scan_out``      out  16    clk/fab   chain outputs, bit 15 on ``fab_clk``
===== ================= ==== ===== ========= =============================================

Sample bus
----------

The earlier sample of a beat is in the lower bits. Even samples belong to
converter channel A and odd samples to channel B. A beat transfers on a ``clk``
edge with ``adc_valid`` high. There is no back-pressure: beats that find no free
capture bank, or that arrive while the core is in reset or capture is disabled,
are dropped. Frame assembly is given in the specification (Frame schedule).

Coefficient port
----------------

At the end of a window that is not quiet, ``coef_gain``, ``coef_skew`` and
``coef_bw`` take the new results and ``coef_valid`` is high for exactly that
cycle. The values hold until the next post. After a core reset they are zero
and ``coef_valid`` is low. A quiet window posts nothing. The correction block
always accepts, so there is no ready.

Packet streams
--------------

Both streams transfer a 32-bit word on a ``fab_clk`` edge with valid and ready
high. ``*_last`` marks a packet's final word. ``sts_valid``, ``sts_last`` and
``sts_data`` hold steady from the first cycle that ``sts_valid`` is high until
that word transfers.

Every request packet is answered by exactly one response packet.
``cfg_ready`` is high while the packet unit can take a word. It falls after the
last word of a request and stays low until the last word of its response has
transferred, so at most one response waits. While the fabric is in reset,
``cfg_ready`` and ``sts_valid`` are low.

Request header (first word of every request):

======= ============================================
bits    field
======= ============================================
31:28   opcode: 1 write, 2 read
27:24   zero
23:16   tag, returned in the response
15:8    zero
7:0     register address
======= ============================================

A write packet has two words, the header and the data, with ``cfg_last`` on the
data. A read packet has one word, the header, with ``cfg_last`` on it. Nonzero
reserved fields are ignored.

Response packet (two words):

====== ======= ============================================
word   bits    field
====== ======= ============================================
0      31:28   type 1 (response)
0      27:24   status code
0      23:16   tag of the request
0      15:8    zero
0      7:0     register address of the request
1      31:0    register value after the request, zero on an error
====== ======= ============================================

``sts_last`` is on word 1.

============ ============================================================
status code  meaning
============ ============================================================
0            done
1            unknown opcode
2            bad length: the packet's word count does not match its opcode
3            write to a read-only register
4            unknown register address
5            value out of range
============ ============================================================

On any error nothing is written. Checks are made in the order of the codes, so
a read packet of two words with an unknown address returns code 2.

Estimate packet (four words), sent at the end of every window, quiet windows
included:

====== ======= ============================================
word   bits    field
====== ======= ============================================
0      31:28   type 2 (estimate)
0      27:24   zero
0      23:16   flags
0      15:0    window sequence number
1      31:0    ``a0`` (gain), sign-extended from 24 bits
2      31:0    ``b1`` (skew), sign-extended from 24 bits
3      31:0    ``a2`` (bandwidth), sign-extended from 24 bits
====== ======= ============================================

``sts_last`` is on word 3. The values are those posted on the coefficient port,
or the held ones for a quiet window. The sequence number counts completed
windows from zero after a core reset, modulo 2^16.

====== =====================================================================
flag   meaning
====== =====================================================================
bit 0  saturation in some frame of the window
bit 1  singular fit: the bandwidth result is held
bit 2  quiet window: all results held, nothing posted
bit 3  an earlier estimate was replaced before it was sent
====== =====================================================================

Status ordering and back-pressure
---------------------------------

The status stream sends one packet at a time, with at least one idle cycle
between packets. At a packet boundary a waiting
response goes ahead of a waiting estimate. An estimate packet is frozen from
the first cycle its ``sts_valid`` is high until its last word transfers. A newer
estimate waits in a pending register. If an estimate arrives while the pending
register holds one that has not started, the newer estimate replaces it, the
drop counter increments (saturating at 65,535), and the newer estimate carries
flag bit 3. Estimates that arrive while the fabric is in reset are lost and not
counted.

Registers
---------

All registers are in the fabric domain. Unused bits read as zero and are
ignored on write.

======= ========== ==== ============== ===================================================
address name       type reset          fields
======= ========== ==== ============== ===================================================
0x00    CONTROL    RW   0x00000000     bit 0 ENABLE
0x01    WINDOW     RW   0x00000010     bits 7:0 frames a window, 16 to 128 (else code 5)
0x02    SCALE      RW   0x000000FF     bits 7:0 scale bits of BF1 (bit 0) to BF8,
                                       bit 8 the split's
0x03    FIT        RW   0x00007D02     bits 6:0 KMIN, bits 14:8 KMAX, each 1 to 127
                                       (else code 5); KMIN above KMAX gives quiet windows
0x04    DROPS      RO   0x00000000     bits 15:0 estimates replaced before sending
0x05    ID         RO   0x54494341     constant
======= ========== ==== ============== ===================================================

Requests that meet
------------------

* A register write and a configuration snapshot on the same fabric edge: the
  snapshot holds the value from before the write, and the next snapshot takes
  the new one. The core takes a snapshot once a frame slot (256 cycles), and a
  setting applies from the first frame slot that starts after the snapshot that
  holds it (length and fit range from the next window's first frame).
* A read of DROPS on the edge at which the counter increments returns the old
  count.
* A response and an estimate that become ready together: the response goes
  first.
* A snapshot request that is still open at the next slot start: that slot
  makes no new request, and the open one completes.
* Two estimates while the status stream is held off: the first one that started
  is finished, the older pending one is replaced.
* A core post and a fabric reset: the estimate is lost, and the coefficient port
  still posts.

Reset timing
------------

``rst_n`` must be low for at least 32 ``clk`` cycles and ``fab_rst_n`` for at
least 8 ``fab_clk`` cycles, with both clocks running (specification, Resets).
Six edges of its own clock after its reset port rises, each domain takes
transfers. In the fabric ``cfg_ready`` is then high. In the core the first
frame slot starts two ``clk`` cycles later, and its snapshot brings the fabric's
registers back into the core, because a core reset returns the core's copy of
them to the reset values (ENABLE clear). Capture is enabled when that snapshot
arrives, at most 24 ``clk`` cycles after the reset ends. Beats before then are
dropped. A frame that starts in the first cycle after the reset is therefore
lost: its beats are dropped until capture is enabled, and its remaining beats
form a partial frame that the next gap abandons.
