============================
gudja-bfc core specification
============================

gudja-bfc is the beamformer-correlator core of a 16-input radio array
correlator chip. It takes one sample set of 16 complex inputs for one channel
every I cycles, flags interference by spectral kurtosis, turns each frame of 64
spectra from time-major to channel-major order, and then forms four beams and
the full 16-input correlation matrix of every channel. Beams leave every sample
set on a 32-bit stream on the compute clock. Visibilities are normalized by
their valid-sample counts and leave once per channel on a 64-bit stream on the
fabric clock.

The core is one hard macro on IHP SG13G2 at 137.5 MHz. It has two levels: the
top ``bfc_top`` and the partition ``bfc_tile``, which is hardened once and
placed four times (``u_tile0`` to ``u_tile3``).

.. contents::
   :local:
   :depth: 1

Terms and parameters
====================

``MAC_UNITS`` (N) is the number of complex multiply-accumulate units in each
tile. It is a parameter of ``bfc_tile`` whose default comes from ``bfc_pkg``
(8). The accepted range is 6 to 10. The sample-set interval is
I = ceil(30/N) cycles of ``clk``: 4 at N = 8 or 9, 3 at N = 10, 5 at N = 6 or 7.
Every schedule in this document is written for any I from 3 to 5.

- A *sample set* is 16 inputs of one channel at one time, 128 bits.
- A *spectrum* is 8 sample sets, channels 0 to 7. The set with channel 7 carries
  ``s_axis_tlast``.
- A *frame* is 64 spectra, 512 sets. Set n of a frame (0 to 511) is spectrum
  t = n / 8 (integer division), channel c = n mod 8.
- A *sub-block* is 32 spectra: b = t / 32, so a frame has two.
- Cycle k is the clock period that begins at rising edge k. A value "on a pin in
  cycle k" was launched by edge k and is taken by edge k + 1.

Sample format
-------------

Input k (0 to 15) of a sample set occupies ``s_axis_tdata[8k+7:8k]``: the real
part in bits [8k+3:8k] and the imaginary part in bits [8k+7:8k+4], both 4-bit
two's complement. A value of -8 in either part marks the sample invalid.

Inside the core a sample travels as 9 bits: bits [3:0] real, [7:4] imaginary,
[8] flag. A sample whose flag is set has both parts zero.

Data flow
=========

.. code-block:: text

   s_axis -> stream_rx -> ingest (8 x 64x64 SRAM) -> flagger -> flag store
                      \-> corner turn (4 x 256x64 SRAM) -> zeroing -> feed -> 4 tiles
   config -> weight store (256x64 SRAM) -> weight broadcast -> 4 tiles
   4 tiles -> pbeam -> beam sum -> m_axis_beam
   4 tiles -> drain -> normalizer -> vis FIFO (to fabric_clk) -> m_axis_vis

========================  =====  ==============================================
unit                      level  job
========================  =====  ==============================================
``bfc_stream_rx``         top    input register, splits sets from configuration
                                 beats, interval and framing checks, set counter
``bfc_config``            top    configuration beats: thresholds, weight writes,
                                 bank select
``bfc_ingest``            top    power and squared-power sums per input, channel
                                 and sub-block (read-modify-write)
``bfc_flagger``           top    kurtosis tests, flag store (two frames)
``bfc_corner_turn``       top    in-place frame store, channel-major read,
                                 zeroing and flags
``bfc_weight_store``      top    double-banked weights, fetch and broadcast
``bfc_feed``              top    spine registers and feed permutation per tile
``bfc_beam_sum``          top    sum of four partial beams, rounding, beam stream
``bfc_vis_norm``          top    drain schedule, reciprocal table, normalization
``bfc_vis_fifo``          top    asynchronous FIFO to ``fabric_clk``, output
                                 register
``bfc_tile``              tile   34 products with counts, shadow bank and drain,
                                 4 partial beams
========================  =====  ==============================================

Every kit cell that the RTL names sits behind a wrapper: ``bfc_sram_64x64``,
``bfc_sram_256x64`` (``A_DLY`` tied high, BIST inputs tied off, byte mask all
ones), ``bfc_clock_gate`` (``sg13g2_slgcp_1``, test enable on ``scan_en``),
``bfc_sync`` (two-flop synchronizer) and ``bfc_reset_sync`` (asynchronous
assertion, release through two flops, held inactive when ``test_mode`` is high).

SRAM read data leave the macro about 5.2 ns after the clock at the slow corner,
against a 7.27 ns period, so every SRAM output is registered in a flop next to
the macro before any logic. The SRAM interface registers (address, data and
enables) have no asynchronous reset. Their enables are cleared synchronously
from the synchronized reset, so that a reset never changes an SRAM input inside
its hold window.

Ports
=====

``bfc_top``
-----------

All ports except ``m_axis_vis_*``, ``fabric_clk``, ``fabric_rst_n`` and the
fabric scan chain belong to ``clk``.

============================  ====  =====  ====  =========================================
port                          dir   width  edge  description
============================  ====  =====  ====  =========================================
``clk``                       in    1      W     compute clock, 137.5 MHz
``rst_n``                     in    1      W     compute reset, active low, asynchronous
``s_axis_tdata``              in    128    W     sample set or configuration beat
``s_axis_tvalid``             in    1      W     beat present (no TREADY)
``s_axis_tuser``              in    1      W     1: configuration beat, 0: sample set
``s_axis_tlast``              in    1      W     on the channel-7 set of each spectrum
``scan_en``                   in    1      W     scan shift enable
``test_mode``                 in    1      W     test mode: resets held inactive
``scan_in``                   in    6      W     compute-domain chains
``scan_out``                  out   6      W     compute-domain chains
``fabric_clk``                in    1      E     fabric clock, 100 MHz, asynchronous
``fabric_rst_n``              in    1      E     fabric reset, active low, asynchronous
``m_axis_beam_tdata``         out   32     E     two beams per beat
``m_axis_beam_tvalid``        out   1      E     beat present (no TREADY)
``m_axis_beam_tlast``         out   1      E     second beat of a set
``m_axis_beam_tuser``         out   1      E     first beat of channel 0, sample 0
``m_axis_vis_tdata``          out   64     E     two visibilities per beat
``m_axis_vis_tvalid``         out   1      E     beat present
``m_axis_vis_tready``         in    1      E     sink takes the beat
``m_axis_vis_tlast``          out   1      E     last beat of a block
``m_axis_vis_tuser``          out   6      E     block marks, see `Visibility stream`_
``scan_in_fabric``            in    1      E     fabric-domain chain
``scan_out_fabric``           out   1      E     fabric-domain chain
============================  ====  =====  ====  =========================================

Scan chain k of ``scan_in``/``scan_out`` for k = 0 to 3 runs through
``u_tileK``. Chains 4 and 5 hold the top's own compute-domain flops. The RTL
declares the scan ports and ties the outputs low; chains are stitched after
placement.

``bfc_tile``
------------

Every pin is on the tile's south edge. Every data input is registered at its
pin and every data output is driven by a register at its pin. ``clk``,
``rst_n``, ``scan_en``, ``test_mode`` and the scan ports are exempt, since
registering them would break the reset and scan shift.

====================  ====  =====  ==================================================
pin                   dir   width  description
====================  ====  =====  ==================================================
``clk``               in    1      compute clock
``rst_n``             in    1      reset, already synchronized by the top
``scan_en``           in    1      scan shift enable
``test_mode``         in    1      test mode
``scan_in``           in    1      scan chain
``scan_out``          out   1      scan chain
``feed_data``         in    108    12 samples of 9 bits, slot j in bits [9j+8:9j]
``feed_valid``        in    1      sample set present
``feed_first``        in    1      sample 0 of a channel
``weight_data``       in    64     four complex weights of one beam
``weight_valid``      in    1      word is for this tile
``weight_index``      in    2      beam number
``pbeam_data``        out   112    four partial beams, beam b in bits [28b+27:28b]
``pbeam_valid``       out   1      partial beams present
``drain_valid``       in    1      read request for the shadow bank
``drain_index``       in    6      product number p, 0 to 33
``drain_data``        out   35     ``{count[6:0], im[13:0], re[13:0]}`` of product p
====================  ====  =====  ==================================================

Input stream
============

``s_axis`` has no TREADY, so every beat is taken or dropped. A beat is a
transfer in a cycle with ``s_axis_tvalid`` high.

- A beat with ``s_axis_tuser`` low is a sample set. Sets must be at least I
  cycles apart (a set in cycle k allows the next from cycle k + I).
- A beat with ``s_axis_tuser`` high is a configuration beat. It may come in
  any cycle, back to back with other configuration beats or next to sets.
- ``s_axis_tlast`` is read on sample sets only.

``bfc_stream_rx`` registers every beat at the pin. It keeps a framing state
and a set counter n (0 to 511).

==============================  ============================================================
event                           outcome
==============================  ============================================================
reset or restart                state *hunt*: sets are dropped until a set with ``tlast``;
                                that set is dropped too, and the next set is set 0 of frame 0
set in *run* state, in time     taken as set n; n advances (511 wraps to 0, next frame)
set with ``tlast`` and          taken; the frame goes on
n mod 8 = 7
set with ``tlast`` and          framing error: the set is dropped, a restart is made, and
n mod 8 /= 7                    the set counts as the ``tlast`` that ends the hunt, so the
                                next set is set 0 of frame 0
set without ``tlast`` and       framing error: the set is dropped and a restart is made;
n mod 8 = 7                     the hunt waits for the next ``tlast``
set less than I cycles after    framing error: the set is dropped and a restart is made;
the previous set                the hunt waits for the next ``tlast``, which may be on any
                                later set
configuration beat              passed to ``bfc_config`` in every state; no effect on framing
beat while the compute          dropped
domain is in reset
==============================  ============================================================

A *restart* resets the set counter, the frame counter, ingest, the flagger and
its flag store, and the corner turn, exactly as a reset does. The stored frame
is discarded unread, so the corner turn reads nothing during the first frame
after a restart. The tiles drop their partial channel (the next ``feed_first``
restarts their accumulators). The weight store's fetch schedule follows the set
counter, so it restarts with it (see `Weights`_). The beam stream and the
visibility stream are not reset: what they have already taken still leaves, the
next visibility block carries the *lost* mark, and the next beam set to leave
is channel 0, sample 0 of a frame, with ``m_axis_beam_tuser`` high. A restart
never affects the configuration registers or the weight SRAM contents.

Without a restart the first frame after a reset produces no reads either, so
the first beam set leaves during the second frame.

Configuration
=============

A configuration beat carries an opcode in ``s_axis_tdata[127:120]``.

======  ==============  ==============================================================
opcode  name            fields
======  ==============  ==============================================================
0x01    thresholds      [15:0] low threshold L, [31:16] high threshold H, unsigned,
                        12 fraction bits (a threshold of 1.0 is 4096)
0x02    weight write    [71:64] address ``{bank, channel[2:0], tile[1:0], beam[1:0]}``,
                        [63:0] weight word
0x03    bank select     [0] bank for the frames that follow (see `Weights`_)
other   (unknown)       the beat is ignored; nothing changes
======  ==============  ==============================================================

Bits not named are ignored. After reset L = 0, H = 0xFFFF and the bank select
is 0. The weight SRAM contents are undefined after power-up and are not
changed by a reset.

A weight word holds the four complex weights of one beam of one tile: input
slot j (0 to 3, the tile's own inputs 4t + j) in bits [16j+15:16j], the real
part in [16j+7:16j] and the imaginary part in [16j+15:16j+8], 8-bit two's
complement.

Ingest
======

Each of the eight 64x64 SRAMs (``u_ingest_sram0`` to ``7``) holds two inputs:
SRAM m holds inputs 2m and 2m+1. A word holds, for input 2m in bits [31:0] and
input 2m+1 in bits [63:32], the fields ``{S2[18:0], S1[11:0], invalid}`` with
``invalid`` in bit 0. The address is ``{channel[2:0], slot[2:0]}``. The slot is
a ring of eight sub-blocks: slot = (2 f + b) mod 8, where f counts frames since
the last reset or restart.

For each valid sample, p = re^2 + im^2 (at most 98) is added to S1 and p^2 (at
most 9604) to S2, so S1 <= 3136 and S2 <= 307,328 over 32 samples. An invalid
sample adds nothing and sets ``invalid``. The first sample of a sub-block
writes its own terms rather than adding.

Every set makes one read-modify-write in each SRAM in fixed slots. With the
set taken at the input register by edge a:

======  ============================================
edge    ingest SRAM
======  ============================================
a + 1   read of ``{channel, slot}`` (e0)
a + 2   read data registered; flagger read (e1)
a + 3   sum written to the same address (e2)
======  ============================================

At I = 3 these slots fill every cycle, so no stage can be added to the loop.
The flagger read at e1 never meets an ingest access, and no SRAM sees more
than one access in a cycle.

Flagger
=======

When set n completes a sub-block (spectrum t = 31 or 63, channel c), the
flagger reads that word in the e1 slot of the next set and tests both inputs.
There is one kurtosis engine for each pair of ingest SRAMs (four inputs),
placed beside the pair, so that only flags cross the field.

With M = 32, the spectral kurtosis is SK = (M+1)/(M-1) * (M S2 / S1^2 - 1).
The test is done exactly in integers. With A = (M+1)(M S2 - S1^2) 2^12 and
B = (M-1) S1^2, an input is flagged for that sub-block when

- ``invalid`` is 0, S1 > 0, and A < L B or A > H B.

A sub-block with ``invalid`` set is not tested, and its flag is 0. A sub-block
with S1 = 0 holds only zero samples; it is not tested and its flag is 0, since
zero samples add nothing to any product. A sample exactly at a threshold is not
flagged.

Flags are kept for two frames, 2 x 256 bits, indexed by frame parity, input,
channel and sub-block. The corner turn reads the flags of frame F while those of
frame F+1 are written. Every flag bit of a frame is written during that frame or
within 40 sets after it, so no flag survives from two frames earlier. The
flag of sub-block 1 of channel c in frame F is needed when set 64c + 32 of frame
F+1 arrives, so the flagger has at least 40 sets for channel 0 and more for
later channels.

Corner turn
===========

The four 256x64 SRAMs hold exactly one frame in place. The north pair
(``u_ct_sram_n0``, ``u_ct_sram_n1``) holds inputs 0 to 7 (``s_axis_tdata[63:0]``)
and the south pair (``u_ct_sram_s0``, ``u_ct_sram_s1``) inputs 8 to 15. A 9-bit
address A selects SRAM A[8] of each pair and row A[7:0]; a set spans one SRAM of
each pair.

Set n of frame f is written at address A_f(n) = rotl9(n, 3 (f mod 3)), where
rotl9 rotates a 9-bit value left and f counts frames since the last reset or
restart. For n = 64c + t, rotl9(n, 3) = 8t + c is the arrival number of channel
c, sample t, so A_{f+1}(n) = A_f(8t + c): set n of frame f+1 lands where channel
c, sample t of frame f was stored. The sequence repeats every three frames.

When set n of frame f+1 arrives (f >= 0), the corner turn reads channel
c = n / 64, sample t = n mod 64 of frame f from the same address A_{f+1}(n) and
then writes the new set there. The reads therefore follow the input exactly, and
the first frame after a reset or restart makes no reads.

=======  ===============================================================
edge     corner-turn SRAM (set taken at the input register by edge a)
=======  ===============================================================
a + 1    read of A_{f+1}(n) (cycle 0 of the beam latency)
a + 2    read data registered beside the macro; write of the new set
a + 3    zeroing and flags, sample-set bus register (144 bits)
=======  ===============================================================

A read and the write of the same set meet on one address: the read returns the
word of frame f and the write then replaces it. Each SRAM sees at most one
read and one write per set.

At read, each sample is replaced by zero and its flag bit set when either part is
-8, or when the flag of its (input, channel, sub-block t / 32) in frame f is
set. The two pairs each form 72 bits, and together they make the 144-bit
sample-set bus: input k in bits [9k+8:9k].

Feed
====

``bfc_feed`` registers the bus once more in the spine, directly across from each
tile's pins. Tile t receives 12 samples:

- slots 0 to 3: inputs 4t to 4t+3 (its own group),
- slots 4 to 7: inputs of group (t+1) mod 4 in order,
- slots 8 to 11: inputs of group (t+2) mod 4, in order for tiles 0 and 1 and in
  the order 1, 0, 3, 2 for tiles 2 and 3.

``feed_valid`` is high for each read, and ``feed_first`` with it when the read
is sample 0 of a channel. The spine register launches the feed at edge a + 4.

Tile
====

Products
--------

Each tile computes 34 products of its feed slots, ``x_a conj(x_b)`` for the slot
pair (a, b) below, over the 64 samples of one channel. With a = (ar, ai) and
b = (br, bi), the real part is ar br + ai bi and the imaginary part
ai br - ar bi. Products 0 to 3 are autos (real part only, ar^2 + ai^2); 4 to 9
pair the tile's own inputs, 10 to 25 own by next group and 26 to 33 own slot a
by opposite slot b where a + b is even. The table gives the input numbers
(x, y) for each tile; the four tiles together cover each of the 136 pairs of
16 inputs once. A pair listed as (x, y) is accumulated as x times the
conjugate of y, so the visibility of inputs (y, x) is its conjugate. The table is
printed by the reference model (``python3 model/bfc_model.py --product-table``).

   ===  ========  ======  ======  =======  =======  =======  =======
   p    kind      slot x  slot y  tile 0   tile 1   tile 2   tile 3
   ===  ========  ======  ======  =======  =======  =======  =======
   0    auto      0       0       0,0      4,4      8,8      12,12
   1    auto      1       1       1,1      5,5      9,9      13,13
   2    auto      2       2       2,2      6,6      10,10    14,14
   3    auto      3       3       3,3      7,7      11,11    15,15
   4    own       0       1       0,1      4,5      8,9      12,13
   5    own       0       2       0,2      4,6      8,10     12,14
   6    own       0       3       0,3      4,7      8,11     12,15
   7    own       1       2       1,2      5,6      9,10     13,14
   8    own       1       3       1,3      5,7      9,11     13,15
   9    own       2       3       2,3      6,7      10,11    14,15
   10   next      0       4       0,4      4,8      8,12     12,0
   11   next      0       5       0,5      4,9      8,13     12,1
   12   next      0       6       0,6      4,10     8,14     12,2
   13   next      0       7       0,7      4,11     8,15     12,3
   14   next      1       4       1,4      5,8      9,12     13,0
   15   next      1       5       1,5      5,9      9,13     13,1
   16   next      1       6       1,6      5,10     9,14     13,2
   17   next      1       7       1,7      5,11     9,15     13,3
   18   next      2       4       2,4      6,8      10,12    14,0
   19   next      2       5       2,5      6,9      10,13    14,1
   20   next      2       6       2,6      6,10     10,14    14,2
   21   next      2       7       2,7      6,11     10,15    14,3
   22   next      3       4       3,4      7,8      11,12    15,0
   23   next      3       5       3,5      7,9      11,13    15,1
   24   next      3       6       3,6      7,10     11,14    15,2
   25   next      3       7       3,7      7,11     11,15    15,3
   26   opposite  0       8       0,8      4,12     8,1      12,5
   27   opposite  0       10      0,10     4,14     8,3      12,7
   28   opposite  1       9       1,9      5,13     9,0      13,4
   29   opposite  1       11      1,11     5,15     9,2      13,6
   30   opposite  2       8       2,8      6,12     10,1     14,5
   31   opposite  2       10      2,10     6,14     10,3     14,7
   32   opposite  3       9       3,9      7,13     11,0     15,4
   33   opposite  3       11      3,11     7,15     11,2     15,6
   ===  ========  ======  ======  =======  =======  =======  =======

Accumulation
------------

The N multiply-accumulate units serve the 30 cross products in I cycles: cross
product q = p - 4 is handled by unit q mod N in slot q / N. The four autos have
their own squarers. Each cross product has a 14-bit signed accumulator for each
part (at most 64 x 98 = 6272 in magnitude), each auto a 13-bit unsigned
accumulator, and each product a 7-bit count of samples in which neither of its
two inputs is flagged (0 to 64). A flagged sample has zero parts, so it adds
nothing. Each accumulator group is enabled by its slot through a clock gate.

``feed_first`` restarts every accumulator: sample 0 of a channel writes its
terms rather than adding. This also drops a partial channel after a restart.
The accumulate path closes in one cycle.

Shadow bank and drain
---------------------

When the tile has taken 64 samples since ``feed_first`` (samples 0 to 63), the
34 results move to a shadow bank. If sample 63 was on ``feed_data`` in cycle
k63, the shadow bank is loaded at edge k63 + I + 3 exactly, and it holds the
channel until the same point of the next channel.

A request on ``drain_valid``/``drain_index`` in cycle c puts product p of the
shadow bank, as it stands in cycle c + 1, on ``drain_data`` in cycle c + 2. The
output holds its value until the next request. ``drain_data`` is
``{count[6:0], im[13:0], re[13:0]}``; an auto has its 13-bit value in ``re``
(bit 13 zero) and ``im`` = 0. An index above 33 returns zero. Requests for a
channel whose sample 63 was on the feed in cycle k63 are therefore answered
from that channel in cycles k63 + I + 2 to k63 + 65 I + 1 at least.

Partial beams
-------------

Each tile forms 4 beams over its own 4 inputs (slots 0 to 3) for every sample,
with no conjugation: beam b = sum over j of w(b, j) x_j, where the real part of
each term is wr xr - wi xi and the imaginary part wr xi + wi xr. The sums are
14-bit signed per part (at most 7168 in magnitude, since a valid part is
-7 to 7). Beam b is in ``pbeam_data[28b+27:28b]`` as ``{im[13:0], re[13:0]}``.
If a sample is on ``feed_data`` in cycle k, its partial beams are on
``pbeam_data`` with ``pbeam_valid`` in cycle k + 3.

Weights in the tile
-------------------

The tile has two weight register sets of 4 beams x 4 inputs. A word on
``weight_data`` with ``weight_valid`` in cycle k is written to the pending set at
beam ``weight_index``. The pending set becomes the active set when the tile
takes a sample with ``feed_first``, and that sample already uses it. A word
must be on the pins at least two cycles before the ``feed_first`` that should use
it; the top keeps a much larger margin.

Weights
=======

The weight SRAM (``u_weight_sram``, 256x64) holds two banks. Address
``{bank, channel[2:0], tile[1:0], beam[1:0]}`` holds the word for that beam of
that tile.

The fetch follows the set counter, in every frame, with or without reads: when
set n = 64c is taken (c = 0 to 7), the weight store reads the 16 words of
channel (c+1) mod 8 and sends word (t, b) to tile t with its own
``weight_valid`` and ``weight_index`` = b. Channel c + 1 is then read out from
set 64(c+1) of the next frame on, at least 48 sets after its fetch has ended.
The fetch of channel 0, at set 448, first latches the bank select, and that
bank serves all eight channels of the next frame.

After a reset or restart the set counter starts again at 0, so the weights for
channel 0 are fetched at set 448 of the first frame, before its first read.
Weights already waiting in the tiles from before the restart are overwritten by
later fetches before any sample uses them.

Weight writes and fetch reads share the single-port SRAM. A write has priority;
the fetch reads in cycles without a write. A cycle that carries a sample set
carries no configuration beat, so each set leaves the SRAM free for at least one
cycle and a fetch of 16 words needs at most 16 sets.

==========================================  ==================================================
requests that meet                          outcome
==========================================  ==================================================
weight write and fetch in one cycle         the write goes first; the fetch waits a cycle
write to the inactive bank                  seen from the next frame after a bank select
write to the active bank                    the order against the fetch of that channel is
                                            free: a channel can get old and new words mixed;
                                            later channels see the new word
bank select beat                            takes effect at the next fetch of channel 0 (set
                                            448); after that set is taken, the old bank is no
                                            longer read and may be rewritten
two bank selects before set 448             the last one counts
==========================================  ==================================================

Beam stream
===========

``bfc_beam_sum`` registers the four partial beams of the four tiles, adds them
per part (16-bit), drops 7 bits with rounding half to even and saturates to
8-bit two's complement (-128 to 127). With s the sum, q = floor(s / 128) and
r = s - 128 q, the result is q + 1 when r > 64 or when r = 64 and q is odd, and
q otherwise.

Each read produces one beam set of two beats:

=====  =================================  =================================  ========
beat   ``tdata[15:0]``                    ``tdata[31:16]``                   tlast
=====  =================================  =================================  ========
1      beam 0 ``{im[7:0], re[7:0]}``      beam 1                             0
2      beam 2                             beam 3                             1
=====  =================================  =================================  ========

``m_axis_beam_tuser`` is high on beat 1 of the set for channel 0, sample 0 of a
frame, and low otherwise. The output link restarts its set count there, so it
recovers the read schedule after a restart or reset. Beat 1 and beat 2 are in
consecutive cycles and ``tvalid`` is low between sets.

Beam latency
------------

The latency is fixed. For a set taken at the input register by edge a, the read
is at edge a + 1 (cycle 0) and the two beats are on the port in cycles a + 11 and
a + 12. The latency counted from the read cycle to the second beat's cycle,
both included, is 12 cycles, the specification's limit.

=====  ==========================================
cycle  stage
=====  ==========================================
0      SRAM samples the read address
1      read data registered at the macro
2      zeroing and flags, sample-set bus register
3      spine register at the tile pins (``feed_``)
4      tile input register
5      16 complex products
6      four-input sums, ``pbeam_`` output register
7      return register at the top
8      sum of four tiles
9      round and saturate
10     first beat on the port
11     second beat on the port
=====  ==========================================

Visibility stream
=================

Normalization
-------------

After sample 63 of channel c has been sent to the tiles, ``bfc_vis_norm`` drains
the 136 results of that channel: visibility v = 34 t + p is product p of tile t.
It divides each part by the count n through a 65-entry table. With
s(n) = ceil(log2 n) (s(1) = 0) and R(n) = round(2^(16 + s(n)) / n), which lies in
[2^16, 2^17), the result is

  out = V R(n) / 2^(8 + s(n)), rounded to nearest with ties away from zero,

a 16-bit signed value with 8 fraction bits. A count of zero gives zero. No
17-bit table divides exactly, so the table defines the result, not V/n. For
example an auto of 7 + 7j on 53 valid samples gives V = 5194, and
5194 x 79138 / 2^14 = 25088.02, so out = 25088 (98.0). The results never
exceed 98 in magnitude, so no saturation is needed.

   =====  ===  ======  =====  ===  ======  =====  ===  ======  =====  ===  ======
   n      s    R(n)    n      s    R(n)    n      s    R(n)    n      s    R(n)
   =====  ===  ======  =====  ===  ======  =====  ===  ======  =====  ===  ======
   0      --   0       1      0    65536   2      1    65536   3      2    87381
   4      2    65536   5      3    104858  6      3    87381   7      3    74898
   8      3    65536   9      4    116508  10     4    104858  11     4    95325
   12     4    87381   13     4    80660   14     4    74898   15     4    69905
   16     4    65536   17     5    123362  18     5    116508  19     5    110376
   20     5    104858  21     5    99864   22     5    95325   23     5    91181
   24     5    87381   25     5    83886   26     5    80660   27     5    77672
   28     5    74898   29     5    72316   30     5    69905   31     5    67650
   32     5    65536   33     6    127100  34     6    123362  35     6    119837
   36     6    116508  37     6    113360  38     6    110376  39     6    107546
   40     6    104858  41     6    102300  42     6    99864   43     6    97542
   44     6    95325   45     6    93207   46     6    91181   47     6    89241
   48     6    87381   49     6    85598   50     6    83886   51     6    82241
   52     6    80660   53     6    79138   54     6    77672   55     6    76260
   56     6    74898   57     6    73584   58     6    72316   59     6    71090
   60     6    69905   61     6    68759   62     6    67650   63     6    66576
   64     6    65536
   =====  ===  ======  =====  ===  ======  =====  ===  ======  =====  ===  ======

Blocks
------

Each channel gives one block of 68 beats. Beat j holds visibility 2j in
``tdata[31:0]`` and 2j + 1 in ``tdata[63:32]``, each as ``{im[15:0], re[15:0]}``.
``tlast`` is on beat 67.

=========  =========================================================================
tuser bit  meaning
=========  =========================================================================
0          *start*: beat 0 of a block
3:1        channel of the block
4          *cut*: this beat closes a block that could not be completed; its data
           are zero and it carries ``tlast``
5          *lost*: on beat 0 of a block, visibilities were lost since the last
           complete block (a cut block, a reset of either domain, or a restart)
=========  =========================================================================

Drain timing and overflow
-------------------------

The drain requests one result per cycle while the FIFO has room for every beat
that the requests in flight can make, and waits otherwise. At 137.5 MHz and
I = 4 a block needs at least 136 of its 256 cycles; the fabric side drains a beat
per ``fabric_clk`` cycle while ``m_axis_vis_tready`` is high, so the sink needs
TREADY high for about 37% of ``fabric_clk`` cycles at I = 4 and 49% at I = 3.

A block's requests end when the tiles' shadow bank is about to take the next
channel (cycle k63' + I + 1, where k63' is the cycle in which sample 63 of the
next channel is sent). If the block is not complete by then, its remaining
visibilities are dropped, a cut beat closes it as soon as the FIFO has room, and
the next block carries *lost*. The FIFO holds 16 beats.

Resets
======

``rst_n`` resets the compute domain and ``fabric_rst_n`` the fabric domain. Both
assert asynchronously and release through ``bfc_reset_sync``, two flops, so the
logic leaves reset at the second rising edge at which the reset input is high.
A beat at ``s_axis`` is taken from the third such edge on; beats before it are
dropped. In test mode the resets are held inactive.

=================================  ============================================================
event                              outcome
=================================  ============================================================
``rst_n`` alone, mid-traffic       ``s_axis`` beats are dropped; configuration, thresholds and
                                   bank select return to their reset values; ``m_axis_beam``
                                   tvalid falls at once and stays low until the second frame
                                   after the reset; the visibility output register and the
                                   FIFO contents are kept and leave as usual; a block left open
                                   in the FIFO is closed by a cut beat after the reset, and the
                                   next block carries *lost*
first cycle after ``rst_n``        beats are taken from the third edge with ``rst_n`` high; a
                                   configuration beat there takes effect; a set there may end
                                   the hunt
``fabric_rst_n`` alone,            ``m_axis_vis_tvalid`` falls at once and the beat in the output
mid-traffic                        register is discarded; the FIFO is flushed; blocks made while
                                   the fabric domain is in reset are dropped; writes restart at
                                   the next block start, which carries *lost*; the compute domain
                                   and the beam stream go on
first cycle after                  ``m_axis_vis_tvalid`` stays low until the FIFO has a beat;
``fabric_rst_n``                   TREADY is ignored while tvalid is low
=================================  ============================================================

The FIFO write pointer, the *open block* state and the channel of the open block
are written on ``clk`` but cleared only through the fabric reset, synchronized to
``clk``. A compute reset therefore never moves a pointer that the fabric side
samples. After a fabric reset, the read side waits until the write side reports
through its own synchronizer that it has been cleared and released, so both
pointers restart from zero together. The output register is cleared only by
``fabric_rst_n`` and holds its beat until TREADY takes it.

Clock-domain crossings
======================

=============================================  =============================================
crossing                                       scheme
=============================================  =============================================
FIFO write pointer, Gray, ``clk`` to fabric    two-flop synchronizer (``bfc_sync``)
FIFO read pointer, Gray, fabric to ``clk``     two-flop synchronizer (``bfc_sync``)
FIFO words, ``clk`` to fabric                  read only under the synchronized write pointer
``rst_n``, ``fabric_rst_n``                    ``bfc_reset_sync``
fabric reset status to ``clk``                 ``bfc_reset_sync`` on ``clk``
write-side reset status to fabric              ``bfc_sync``
=============================================  =============================================

Each crossing is bounded in timing with a maximum delay of one destination
period and no hold check.

Clocks and modes
================

===============  ==============  =========  ===========  =======================================
clock            port            period     uncertainty  relation
===============  ==============  =========  ===========  =======================================
``clk``          ``clk``         7.2727 ns  0.22 / 0.05  compute, 137.5 MHz
``fabric_clk``   ``fabric_clk``  10 ns      0.30 / 0.05  asynchronous to ``clk``
both             both ports      40 ns      as above     mode ``shift`` only, still asynchronous
===============  ==============  =========  ===========  =======================================

Uncertainty is given as setup / hold. The modes are ``func`` (``scan_en`` and
``test_mode`` low) and ``shift`` (both high, 25 MHz on each clock port under its
functional name). Scan chains never mix the two domains. The crossings keep the
same bounds in both modes.

Timing targets hold at the slow corner (1.08 V, 125 C) with 5% OCV, and hold is
also met at the fast corner. Input delay on ``s_axis_*`` is 2.9 ns, output delay
2.9 ns on ``m_axis_beam_*`` and 4.5 ns on ``m_axis_vis_*``, against the mean
clock arrival at the port registers. Every port is driven by ``sg13g2_buf_4``
and loaded with 10 fF.

Compute-clock insertion delay is at most 5.1 ns to every flop and SRAM, with
skew within 0.7 ns, measured flat across the top and the four tiles. The top
delivers the clock to each tile pin earlier than to its own flops by the tile's
own insertion delay. The SRAM clock pins lead the flops around them by about
0.3 ns inside the skew, because SRAM input hold binds at the macros (1.03 ns on
``A_DIN`` and 0.86 ns on ``A_ADDR`` at the slow corner).

Scan and clock gating
=====================

Every flop is a scan flop (``sg13g2_sdfrbpq_1`` or its sizes) except the first
stages of synchronizers. Clock gates are ``bfc_clock_gate`` instances in the RTL
with ``scan_en`` on the test enable. The six compute chains are stitched by
location after placement, one through each tile and two through the top, and
one fabric chain. In test mode the resets are held inactive.

Implementation
==============

Targets
-------

- Outline 1.3:1, width to height, fixed at RTL freeze.
- Tiles start at 58% utilization. Plain channels between tiles are at most 40 um
  wide.
- Samples and compute clock on the west edge; beams, visibilities and fabric
  clock on the east edge. Every tile pin is on the tile's south edge.
- Tiles route on Metal1 to Metal4 with their grid on Metal5. The top routes on
  Metal1 to Metal5 with its grid on Metal5 and TopMetal1. TopMetal2 is left to
  the chip.
- Static IR drop within 1.5% in the tile and 1.5% at the top, so that the sum of
  the two levels stays within 3% per rail.
- One tile abstract serves all four instances.
- Every top-level net from a spine register to a tile pin routes within 1.3
  times its Manhattan length.

Floorplan
---------

The SRAMs stand in one column in the west field, in facing pairs (R0 and MX) so
that each pair's pins meet one logic channel. From north to south: two ingest
pairs, the north corner-turn pair, the weight SRAM with its pins facing down into
the spine's west end, the spine's west end, the south corner-turn pair and two
ingest pairs. The four tiles stand in two rows east of the field, ``u_tile0``
(north-west) and ``u_tile1`` (north-east) at R0 with their pins facing south,
``u_tile2`` and ``u_tile3`` mirrored (MX) with their pins facing north. The spine
runs between the tile rows from the field to the east edge. Feed and return
registers sit in the spine across from the tile pins, the beam sum under the
channel between the tile columns, and the normalizer, FIFO and output registers
at the spine's east end.

No vertical signal layer crosses an SRAM, so vertical wires in the field use a
band along the west edge and the gap beside the tiles. With the set split 64/64
between a north and a south corner-turn pair and the kurtosis engines beside the
ingest pairs, about 160 wires cross the largest SRAM.

The sizes below are the plan's first estimate and are replaced by the figures of
the first placed run.

================================  ====================================================
item                              first estimate
================================  ====================================================
tile cells                        16,500 (about 21.5 um2 a cell after scan)
tile core at 58%                  about 0.61 mm2, 760 x 800 um
top cells of its own              15,000
die                               about 2,490 x 1,915 um (1.30:1)
west field                        about 880 um wide (SRAMs are 784.48 um wide)
SRAM column height                8 x 64.36 + 5 x 118.78 = 1,109 um
spine height between tile rows    about 285 um
================================  ====================================================
