Shortwing-TICAL interface
=========================

The block has a converter sample bus on its west edge, a coefficient port to the
correction block on its east edge, two 32-bit packet streams to the management
network on its north edge, and the core reset and scan ports on its south edge.
Times are in ``clk`` cycles (941 ps) unless a fabric cycle (``fab_clk``, 4 ns)
is named. An edge is a rising clock edge.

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
south ``scan_en``       in   1               scan shift enable, low in functional mode
south ``scan_in``       in   16    clk/fab   chain inputs, bit 15 on ``fab_clk``
south ``scan_out``      out  16    clk/fab   chain outputs, bit 15 on ``fab_clk``
===== ================= ==== ===== ========= =============================================

The scan chains are stitched after placement. In the RTL ``scan_out`` is tied
low and ``scan_in`` is unused, so an RTL simulation sees the scan ports as
constants. ``cfg_data[15]`` and ``cfg_data[27:24]`` are read by nothing.

Sample bus
----------

The earlier sample of a beat is in the lower bits. Even samples belong to
converter channel A and odd samples to channel B. A beat transfers on a ``clk``
edge with ``adc_valid`` high, and there is no back-pressure. A frame of 32 beats
starts at a beat with ``adc_valid`` high while capture is enabled and the next
capture bank is free, and every following beat with ``adc_valid`` high belongs
to it. Beats are dropped:

* while both capture banks hold frames that the FFT has not read,
* while capture is disabled (``CONTROL.ENABLE`` clear in the core's copy of
  the registers), except for the rest of a frame that had started,
* while the core is in reset, and until the first configuration snapshot after
  the core reset has arrived (Resets, below).

A beat with ``adc_valid`` low inside a frame abandons the frame, and the same
bank is filled again from the next valid beat. A source that sends one frame
every 288 cycles or more never has a beat dropped. The frame slots, the bank
order and the latency of a frame are given in the specification (Frame
schedule).

Coefficient port
----------------

At the end of a window that is not quiet, ``coef_gain``, ``coef_skew`` and
``coef_bw`` take the new results on the same edge on which ``coef_valid``
rises, and ``coef_valid`` is high for exactly that cycle. The values hold until
the next post. A singular fit posts with ``coef_bw`` unchanged. A quiet window
(specification, Regression) posts nothing. After a core reset the values are zero and ``coef_valid`` is
low. ``coef_valid`` rises 1,244 ``clk`` cycles after the start of the frame
slot that takes the window's last frame, for every window. Slots start on the
8th ``clk`` edge after ``rst_n`` rises and every 256 cycles after that, and a
frame whose last beat is in cycle ``c`` is taken by the first slot that starts
at ``c + 5`` or later (specification, Frame schedule). Posts are therefore at
least 4,096 cycles apart (16 frames of 256 cycles). The correction block
always accepts, so there is no ready.

Packet streams
--------------

Both streams transfer a 32-bit word on a ``fab_clk`` edge with valid and ready
high. ``*_last`` marks a packet's final word. ``sts_valid``, ``sts_last`` and
``sts_data`` hold steady from the first cycle that ``sts_valid`` is high until
that word transfers.

Every request packet is answered by exactly one response packet. ``cfg_ready``
is high while the packet unit can take a word. It falls after the edge on which
the last word of a request transfers and rises again after the edge on which
the last word of its response transfers, so at most one response waits. The
words of one request are taken back to back, and an estimate packet on the
status stream does not hold off requests.

Request header (first word of every request):

======= ============================================
bits    field
======= ============================================
31:28   opcode: 1 write, 2 read
27:24   reserved
23:16   tag, returned in the response
15:8    reserved
7:0     register address
======= ============================================

A write packet has two words, the header and the data, with ``cfg_last`` on the
data. Only bits 14:0 of the data word are kept. A read packet has one word, the
header, with ``cfg_last`` on it. Reserved fields are ignored. A packet ends at
the word with ``cfg_last``, whatever its length, and its opcode, tag and
address come from its first word.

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

``sts_last`` is on word 1. For a write the value is the register as written,
with its unused bits zero.

============ ============================================================
status code  meaning
============ ============================================================
0            done
1            unknown opcode
2            bad length: the packet's word count does not match its opcode
3            write to a read-only register
4            unknown register address (above 0x05)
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
0      23:16   flags (bits 23:20 zero)
0      15:0    window sequence number
1      31:0    ``a0`` (gain), sign-extended from 24 bits
2      31:0    ``b1`` (skew), sign-extended from 24 bits
3      31:0    ``a2`` (bandwidth), sign-extended from 24 bits
====== ======= ============================================

``sts_last`` is on word 3. The values are those posted on the coefficient port,
or the held ones for a quiet window. The sequence number counts completed
windows from zero after a core reset, modulo 2^16, quiet windows included.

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
(``sts_valid`` low) between packets. When the stream is idle, a waiting
response goes ahead of a waiting estimate. On an idle stream, ``sts_valid`` of
the response rises on the first edge after the one on which the request's
last word transfers. An estimate packet is frozen from the first cycle its
``sts_valid`` is high until its last word transfers. A newer estimate waits
in a pending register. If an estimate arrives while the pending register holds
one that has not started, the newer estimate replaces it, the drop counter
(DROPS) increments, saturating at 65,535, and the newer estimate carries flag
bit 3. Estimates that arrive while the fabric is in reset are lost
and not counted.

Registers
---------

All registers are in the fabric domain. Unused bits read as zero and are
ignored on write. The core works on a copy of CONTROL, WINDOW, SCALE and FIT
that it takes once a frame slot (configuration snapshot).

======= ========== ==== ============== ===================================================
address name       type reset          fields
======= ========== ==== ============== ===================================================
0x00    CONTROL    RW   0x00000000     bit 0 ENABLE
0x01    WINDOW     RW   0x00000010     bits 7:0 frames a window, 16 to 128 (else code 5)
0x02    SCALE      RW   0x000000FF     bits 8:0 scale bits: bit 0 for BF1 to bit 7 for
                                       BF8, bit 8 for the split
0x03    FIT        RW   0x00007502     bits 6:0 KMIN, bits 14:8 KMAX, each 1 to 127
                                       (else code 5), and KMIN above KMAX gives quiet windows.
                                       Release 1.0 reset to 0x00007D02 (KMAX 125)
0x04    DROPS      RO   0x00000000     bits 15:0 estimates replaced before sending
0x05    ID         RO   0x54494341     constant
======= ========== ==== ============== ===================================================

A write takes effect on the ``fab_clk`` edge on which its data word
transfers. A setting applies from the first frame slot that starts after the
snapshot that holds it. ENABLE and SCALE act per frame, and a frame never runs
under two SCALE settings. WINDOW, KMIN and KMAX are taken at a window's first
frame and hold for that window. Clearing ENABLE abandons the open window (no
result and no estimate), and the first valid frame after ENABLE is set again
starts a new window with sequence numbers running on.

Requests that meet
------------------

These are the only places where two requests can meet on one register,
buffer or stream. Every other order is free.

* A register write and a configuration snapshot on the same fabric edge: the
  snapshot holds the value from before the write, and the next snapshot takes
  the new one.
* A snapshot request that is still open at the next slot start: that slot
  makes no new request, and the open one completes. The core keeps its
  previous copy until a snapshot arrives.
* A read of DROPS on the edge at which the counter increments: the response
  carries the old count.
* A response and an estimate that are both waiting when the stream goes idle:
  the response goes first, and the estimate follows after one idle cycle.
* A request whose last word transfers on the edge on which a waiting estimate
  starts: the estimate is sent first, and the response follows it after one
  idle cycle.
* An estimate that arrives on the edge on which the pending estimate starts:
  the pending one is sent, the new one waits in its place, DROPS is unchanged
  and the new one has no flag bit 3.
* An estimate that arrives while the pending one has not started: the older
  one is replaced (Status ordering and back-pressure).
* A request while a response waits: ``cfg_ready`` is low, so the request is
  held by the fabric and nothing is lost.
* A core post while the fabric is in reset: the estimate is lost and not
  counted, and the coefficient port still posts.
* A core post and a core reset: the coefficient port posts normally until the
  reset takes hold. The estimate packet of a post is lost only if ``rst_n``
  falls before the post's handoff to the fabric has completed, which takes
  under 20 cycles after ``coef_valid``.
* Beats and the capture banks: a beat that finds no free bank is dropped
  (Sample bus). A frame that is being written when ENABLE is cleared is
  completed and then discarded.

Inside the core, no two accesses meet on one SRAM word. A capture bank is
written only while it is free and read only while it is full. The two
spectrum banks are written and read in alternate frames, so the split and the
pair reader never use one bank in the same cycle (specification, Spectrum bank
mapping). Each accumulator address is read and written once a frame, two
cycles apart, so no bypass is needed.

Resets
------

Both resets are active low and may fall at any time. Each reaches its domain
through a two-flop synchronizer and three levels of registered copies, so its
clock must run while it is low. A reset takes hold in its domain at most 6
edges of that domain's clock after the port falls, and the domain leaves it on
the 6th edge after the port rises. The minimum low times are those of the
specification (Resets), with both clocks running:

========================= ================================= =============================================
reset                     minimum low time                  first access allowed after the port rises
========================= ================================= =============================================
``rst_n`` alone           32 ``clk`` cycles (30.1 ns)       a beat on the 25th ``clk`` edge after
                                                            ``rst_n`` rises at the latest, once the first
                                                            snapshot has arrived, and packets at any time
``fab_rst_n`` alone       8 ``fab_clk`` cycles (32 ns)      ``cfg_ready`` is high after the 6th
                                                            ``fab_clk`` edge, so the first request word
                                                            transfers on the 7th
both together             each port its own minimum         as for each alone, and capture waits for the
                                                            first snapshot, which needs the fabric out of
                                                            reset too
========================= ================================= =============================================

A core reset alone (``rst_n`` low, ``fab_rst_n`` high):

* ``coef_valid`` is low and the coefficients are zero from the moment the
  reset takes hold, and previous results stay zero until the next post.
* Captured samples and the open window are discarded, and beats are dropped.
  Estimates that would have been posted are lost, and the sequence number
  restarts at zero.
* The core's copy of the registers returns to the reset values (ENABLE clear),
  and no snapshot is taken. The fabric keeps its registers and DROPS, answers
  packets, and finishes any estimate packet it has started.
* After the release the first frame slot starts after the 8th ``clk`` edge.
  Its snapshot brings the fabric's registers back into the core, and capture
  is enabled when that snapshot arrives, after the 20th to the 24th edge
  depending on the phase of ``fab_clk``, if ENABLE is set. A frame that starts
  in the first cycle after the reset ends is therefore lost: its early beats
  are dropped, and its remaining beats form a partial frame that the next gap
  abandons.

A fabric reset alone (``fab_rst_n`` low, ``rst_n`` high):

* ``cfg_ready`` and ``sts_valid`` are low from the moment the reset takes hold
  until the 6th ``fab_clk`` edge after the release. A request that was being
  received is discarded without a response, and a packet that was being sent
  ends without its last word, so the receiver must drop it.
* Every register, DROPS included, returns to its reset value. The pending
  estimate is lost, and estimates that arrive during the reset are lost and
  not counted.
* The core keeps estimating with its last snapshot, and the coefficient port
  posts as usual. The first snapshot request after the release is made at the
  first slot start after the core sees the fabric out of reset, and the
  snapshot (specification, Crossings) takes the registers as they are then,
  which is normally their reset values. ENABLE then clears in the core and
  the open window is abandoned. Capture resumes with the first snapshot after
  software has written the registers again.

Both resets together discard everything that each discards alone. They may
rise in either order. Until the fabric is out of reset the core takes no
snapshot, so capture stays disabled until the first snapshot after both
releases.
