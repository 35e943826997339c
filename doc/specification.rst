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

The weight SRAM is the one SRAM whose contents must survive a reset. No signal
that forms the weight SRAM's command changes between clock edges when a reset
falls, so a reset gives the whole access or none. Its address, data, enable and
write-enable registers, the enable of its write-data clock gate and every
register that feeds them are cleared synchronously or have no reset. The command
registers of the ingest and corner-turn SRAMs are cleared synchronously too, but
their address and enable logic is fed by the set counter and other registers
with an asynchronous reset. A reset discards the contents of those SRAMs, so
this rule is applied to the weight SRAM only.

Interface
=========

Ports, stream formats, configuration beats, the outcome of requests that meet
and the behaviour around each reset are given in the gudja-bfc interface
document. This specification gives the core's internal schedules.

Reset values
------------

Each reset clears the outputs of its own domain asynchronously. Wherever the
reset input falls between two clock edges, the outputs below are at their reset
values at once, before the next edge of that domain's clock. They stay there
while the domain is in reset and until the domain next loads them after release
(the first beat of a stream, the first partial beam or drain request of a tile).
The outputs of the other domain do not change when a reset falls.

==============================================================  =====================  =====
output                                                          reset                  value
==============================================================  =====================  =====
``m_axis_beam_tvalid``, ``_tlast``, ``_tuser``, ``_tdata``      ``rst_n``              0
``m_axis_vis_tvalid``, ``_tlast``, ``_tuser``, ``_tdata``       ``fabric_rst_n``       0
tile ``pbeam_valid``, ``pbeam_data``, ``drain_data``            ``rst_n`` of the tile  0
==============================================================  =====================  =====

``scan_out`` and ``scan_out_fabric`` carry the scan chains and have no reset
value.

Ingest
======

Each of the eight 64x64 SRAMs (``u_ingest/u_sram0`` to ``u_sram7``) holds two inputs:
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

There is one kurtosis engine for each pair of ingest SRAMs (four inputs), placed
beside the pair, so that only flags cross the field. An engine tests one input
at a time: it computes S1^2 serially, divides A by B to 16 quotient bits by
restoring division and compares the quotient with the thresholds, in 20 cycles,
while the next word's S1^2 is formed.

The tests of sub-block b start with the set after set 248 (b = 0) or 504
(b = 1) and go in channel order. Each pair gives one word per read, in the e1
slot of a set, whenever its engine can take the next input. Sub-block b of
channel c completes at set 248 + c or 504 + c, and the first read of channel c
comes at least 4c + 1 sets after set 248 or 504, so no word is read before it
is complete. The slot ring keeps a word for four frames, so none is overwritten
before it is read.

With M = 32, the spectral kurtosis is SK = (M+1)/(M-1) * (M S2 / S1^2 - 1).
The test is done exactly in integers. With A = (M+1)(M S2 - S1^2) 2^12 and
B = (M-1) S1^2, an input is flagged for that sub-block when

- ``invalid`` is 0, S1 > 0, and A < L B or A > H B.

A sub-block with ``invalid`` set is not tested, and its flag is 0. A sub-block
with S1 = 0 holds only zero samples; it is not tested and its flag is 0, since
zero samples add nothing to any product. A sub-block whose kurtosis equals a
threshold exactly (A = L B or A = H B) is not flagged.

Flags are kept for two frames, 2 x 256 bits, indexed by frame parity, input,
channel and sub-block. The corner turn reads the flags of frame F while those of
frame F+1 are written. Each group of 16 flags (one frame parity, channel and
sub-block) is written once, after its last test, and every flag bit is written
every frame, 0 for a skipped sub-block, so no flag survives from two frames
earlier. A restart clears all 512 bits.

The flags of channel c, sub-block 1 of frame F are needed when set 64c + 32 of
frame F+1 arrives. Channel 0 is the tightest case: its tests start after set
504 and must end before set 32 of the next frame, 40 sets later, which at I = 3
is 120 cycles for four inputs per engine. Later channels of sub-block 1 finish
long after the frame ends, each before its own deadline. The simulation at
``MAC_UNITS`` = 10 checks every flag against the reference model.

Corner turn
===========

The four 256x64 SRAMs hold exactly one frame in place. The north pair
(``u_corner_turn/u_sram_n0`` and ``u_sram_n1``) holds inputs 0 to 7
(``s_axis_tdata[63:0]``) and the south pair (``u_sram_s0``, ``u_sram_s1``)
inputs 8 to 15. A 9-bit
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
Each tile has its own copy of the feed registers, ``feed_valid`` and
``feed_first`` included, although each input's sample goes to three tiles. The
copies carry a keep attribute so that synthesis does not merge them.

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

The weight SRAM (``u_weight_store/u_sram``, 256x64) holds two banks. Address
``{bank, channel[2:0], tile[1:0], beam[1:0]}`` holds the word for that beam of
that tile.

The fetch follows the set counter, in every frame, with or without reads: when
set n = 64c is taken (c = 0 to 7), the weight store reads the 16 words of
channel (c+1) mod 8 and sends word (t, b) to tile t with its own
``weight_valid`` and ``weight_index`` = b. Channel c + 1 is read out from set
64(c+1) on (set 0 of the next frame for channel 0), at least 48 sets after its
fetch has ended.

For set 64c taken at edge a, the first word is read at edge a + 5 at the
earliest, and a word read at edge e is on ``weight_data`` in cycle e + 1. The 16
words are read in order, {tile, beam}, at the first 16 edges from a + 5 at which
no write reaches the SRAM. The same set carries ``feed_first`` of channel c,
which the tile takes at edge a + 5. The active set copies the pending set at
that edge, and the new words reach the pending set at edge a + 8 at the
earliest, so they never reach it before channel c has taken it.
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

The outcome of a weight write that meets a fetch is given in the interface
document, section Requests that meet.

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
5194 x 79138 / 2^14 = 25088.06, so out = 25088 (98.0). The results never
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

The block format, the drain timing and overflow are in the interface document.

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
period and no hold check. The two Gray pointers are bounded by the shorter of
their two periods (7.2727 ns) instead: a pointer's bits must not skew by a whole
source period, or two increments could be in flight at once.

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

The net-length script measures connections, not nets. A connection runs from a
spine register to a tile input pin, or from a tile output pin to one cell that
it feeds, through any buffers, inverters or delay cells that repair put in
between. A net with several sinks therefore gives one connection for each sink.
The routed length of a connection is the sum, over its nets, of the shortest
path along the routed wire from the point where it leaves the driver's pin to
the point where it meets the sink's pin, and its Manhattan length runs from the
first pin to the last. The placer puts each spine register beside its pin, with
no rule of its own. Registers moved in line with their pins were tried (run
top-route-13): they stacked at the pins' x, left the later hold cells no room
beside them and pulled the return registers away from the beam sum, so the
alignment was taken out.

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
ingest pairs, we first estimated about 160 wires across the largest SRAM. The
global route counts more: up to 255 nets pass an SRAM in the band and 110 in
the gap (run top-route-3). With a band of 70 um and a gap of 25 um that was up to
83% and 95% of their Metal2 and Metal4 tracks. The band is therefore 110 um wide
(428 tracks). The gap was first widened to 45 um (184 tracks) and reached 66% in
run top-route-4, so it is now 50.4 um (206 tracks), taken from the east margin
at the same outline. That brings every channel to 60% or less of its raw
tracks, the budget of the floorplan (run top-route-7).

=================================  ====  ======  ===
channel at the SRAM's middle       nets  tracks  use
=================================  ====  ======  ===
band, ``u_ingest.u_sram3``         233   428     54%
band, ``u_weight_store.u_sram``    215   428     50%
gap, ``u_corner_turn.u_sram_n1``   109   206     53%
gap, ``u_weight_store.u_sram``     120   206     58%
=================================  ====  ======  ===

Sizes
-----

The first synthesis came out well above the estimates, so the planned sizes
were corrected from it. ``MAC_UNITS`` stays at 8, the smallest value that keeps
the sample rate: the tile grows with more units, and most of its size is the 64
beam multiplies, which do not depend on ``MAC_UNITS``. The last column holds the
sizes of the frozen RTL (tile run tile-route-4 and the top's floorplan from it).

==================================  ==============  ==============================  ==========================================
item                                first estimate  first synthesis (tile-place-2)  frozen RTL
==================================  ==============  ==============================  ==========================================
tile cells (no buffers or ties)     16,500          23,672, 3,617 flops             22,891, 3,809 flops
top cells of its own                15,000          27,041, 5,470 flops             27,423, 5,758 flops
tile core                           760 x 800 um    856.80 x 858.06 um              862.08 x 861.84 um, 58.0% at the floorplan
tile die                                            872.16 x 873.18 um              877.44 x 876.96 um
die                                 2,490 x 1,915   2,694.24 x 2,072.70 um          2,764.80 x 2,126.88 um (1.300:1)
west field                          about 880 um    879.84 um                       945.12 um (SRAMs are 784.48 um wide)
SRAM column height                  1,109 um        1,109 um                        8 x 64.36 + 5 x 118.78 = 1,109 um
spine height between tile rows      about 285 um    296.1 um                        342.72 um
plain channel between tile columns  40 um max       39.84 um                        39.84 um
==================================  ==============  ==============================  ==========================================

The die follows from the tile: the field width plus two tile widths, the channel
and an east margin give the width, and the height is the width over 1.3. The
rows of tiles sit at the north and south edges, and what is left between them is
the spine.

The next table counts every cell of both levels by unit. Its figures come from
a hierarchical synthesis: the flow's synthesis commands with the hierarchy kept
after mapping, so that each module is mapped on its own and counted by
``stat -liberty``. Cells exclude buffers and ties, as above, and the area is
that of the counted cells. A unit includes its clock gates and SRAM wrappers,
and ``bfc_top`` itself holds no logic. The synthesis was of commit 63ea317,
whose ingest kept its own copy of the sample word at each SRAM (128 flops and 8
clock gates). That change was withdrawn (runs top-route-10 to top-route-13), so
the ingest of the current RTL has those 128 flops and 8 gates fewer.

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 12 57

   * - unit
     - cells
     - flops
     - area (um2)
     - contents
   * - ``bfc_stream_rx``
     - 270
     - 161
     - 8,863
     - 128-bit input register, framing, set counter, interval check
   * - ``bfc_config``
     - 83
     - 33
     - 1,970
     - thresholds, bank select, weight-write decode
   * - ``bfc_ingest``
     - 7,069
     - 957
     - 103,463
     - read registers of the eight SRAMs (512 flops), power and squared
       power of 16 inputs with their registers (304 flops), the
       read-modify-write adders, sample-word copies (128 flops)
   * - ``bfc_flagger``
     - 8,399
     - 1,156
     - 118,472
     - four kurtosis engines (564 flops), flag store of 512 flops with its
       group writes and read select, threshold snapshot
   * - ``bfc_corner_turn``
     - 1,395
     - 552
     - 34,201
     - read registers of the four SRAMs (256 flops), set word (128),
       zeroing and flags, sample-set bus register (144)
   * - ``bfc_weight_store``
     - 254
     - 160
     - 8,724
     - fetch schedule, 64-bit write and broadcast registers
   * - ``bfc_feed``
     - 448
     - 439
     - 21,653
     - one copy of the 108-bit feed register for each tile (432 flops)
   * - ``bfc_beam_sum``
     - 3,144
     - 684
     - 56,620
     - return registers of the four tiles (448 flops), eight four-input
       16-bit sums, rounding and saturation, beat register
   * - ``bfc_vis_norm``
     - 5,076
     - 416
     - 64,601
     - drain schedule and token pipeline, 65-entry reciprocal table, the
       14 x 17-bit product of each part in two halves, rounding
   * - ``bfc_vis_fifo``
     - 3,323
     - 1,327
     - 83,725
     - 16 words of 71 bits (1,136 flops) with their read select, input and
       output registers, Gray pointers and their synchronizers
   * - ``bfc_reset_sync`` (2)
     - 14
     - 4
     - 269
     - compute and fabric reset synchronizers
   * - top, all units
     - 29,475
     - 5,889
     - 502,560
     -
   * - ``bfc_tile_mac`` (8)
     - 4,843
     - 144
     - 50,980
     - operand select of each slot pair, one complex product of 4-bit
       samples, product register
   * - ``bfc_tile_acc`` (8)
     - 3,648
     - 1,050
     - 76,535
     - 30 accumulators of 35 bits, one shared adder set for each unit
   * - ``bfc_tile_beam``
     - 12,705
     - 1,026
     - 163,819
     - 64 multiplies of an 8-bit weight by a 4-bit sample, four-input sums,
       pending and active weight sets (512 flops), term and output registers
   * - ``bfc_tile`` logic of its own
     - 3,743
     - 1,591
     - 98,525
     - pin registers, sample hold, auto squarers and sums, shadow bank
       (1,130 flops), 34-way drain select, clock gates
   * - tile, all units
     - 24,939
     - 3,811
     - 389,859
     -

Five units hold 92% of the top's cells, and the partial beams half of the
tile's. The reason for each:

- The flagger tests exactly, in integers. Each of its four engines forms S1^2
  with a serial multiplier and divides by a 33-bit restoring division, about
  1,600 cells each, and the flag store keeps two frames of 256 flags.
- The ingest computes the power and its square for 16 inputs in parallel, a
  7 x 7-bit multiply each, and adds both to the 19-bit and 12-bit fields of
  the word read back. More than half of its flops register SRAM read data
  next to the macros, as every SRAM output must be.
- The normalizer multiplies each part by a 17-bit reciprocal, split in two
  halves to fit the period, and decodes the 65-entry table in logic.
- The FIFO holds 16 beats of 71 bits in flops, with a 16-way read select.
- The beam sum registers all four tiles' 112-bit partial beams at the spine
  before it adds them.
- The tile's partial beams need 64 real multiplies per sample, which do not
  depend on ``MAC_UNITS``, and two weight sets of 256 bits.

The flow's flat synthesis maps each level as one module and shares logic and
constants across unit boundaries, so its totals are lower. The tile gives
22,891 cells and 3,809 flops (run tile-route-5, the same tile RTL), 8% below the
sum of its units. The flow's synthesis of the top RTL of commit 63ea317 gave
27,505 cells and 5,886 flops, 7% below, and that of the current top RTL gives
27,423 cells and 5,758 flops (run top-route-13).

Clock tree
----------

The tile has its own tree from ``clock_tree_synthesis``, with no leaf buffer
driving more than eight clock pins. The top's tree is built around the SRAMs and
tiles, which are taken off the clock first:

- The tree builder makes the register tree. Every root that it leaves with more
  than eight loads is split until none has more. Each clock gate then moves
  beside the root buffers of its subtree: the gate, an ``sg13g2_slgcp_1`` with
  no larger size, drove up to 300 um to that root, 0.2 ns on the estimate and
  0.5 ns once extracted.
- Every branch below the tree, each clock gate's and the free flops of each leaf
  buffer, gets a buffer of its own and then delay stages in front of it until it
  is 0.25 ns past the latest branch. The builder alone left branches behind
  gates up to 0.5 ns late. The reserve leaves every branch a stage that a later
  balance can take out.
- A delay line at the clock pin, ending in a ``sg13g2_buf_16`` that drives the
  1.2 mm to the tree's root, brings the flops' mean arrival to 4.65 ns at the
  slow corner.
- The beam sum's return branch is brought 0.15 ns short of the others. Its
  registers take the tile outputs, which have over 4 ns of setup slack and
  0.2 ns of hold slack at the fast corner, and feed the four-input sum, the
  top's longest logic, which missed by 0.88 ns with the branches level (run
  top-route-13). The corner turn's word gate is brought as far ahead, for
  the same reason: its set-word registers take the sample set with over 5 ns
  of setup slack and launch the top's worst paths, over the field to the
  ingest's squared-power registers (release-2), and their hold-critical
  loads, the SRAM data pins, have hold delay cells of their own.
- The spine's feed branch is brought 0.1 ns past the others. Its registers
  launch into the tile pins over short wires while the tiles' pin registers
  capture at the same time, so their hold rested on the clock estimate alone,
  and the ECO's wider hold margin put a delay cell on nearly every feed
  connection, off the line between register and pin (release-3: 214 spine
  connections over 1.3 times their length; run top-route-26 with the lag:
  46, none of them a feed-data connection through a hold cell). The lag
  comes out of the top's margin in the feed pins' 5.55 ns setup budget.
- Each SRAM clock pin hangs on a buffer of the register tree whose output comes
  about 0.3 ns ahead of the flops around the macro.
- A trunk of ``sg13g2_buf_16`` stages along the middle of the spine, tapped from
  the delay line, feeds one buffer beside each tile clock pin. The tile pins are
  early by the tile's own insertion (1.33 ns in the routed tile), so the tiles'
  flops see the clock with the top's.
- The tree is balanced twice more on better wires: on the global routes before
  the repair there, and on the extracted parasitics in the ECO. Each branch,
  SRAM and tile clock pin is measured and moved towards its target by removing
  a delay stage in front of its buffer, swapping one for a faster cell, or adding
  one. The target is 4.65 ns (less 0.15 ns for the return and word gates, plus
  0.1 ns for the feed gate), or up to
  0.15 ns more where a branch that has no stage left to remove is later.
  Branches balanced on the estimate came out up to 0.8 ns apart on the global
  routes (run top-route-10). The ECO's balance, the last, adds up to three
  stages in front of an early branch, each measured before the next is sized,
  and moves an SRAM clock pin from 0.07 ns early: with one stage sized to the
  gap, an SRAM pin that lacked 0.42 ns got 0.28 ns and set the flat skew at
  0.754 ns (run release-1; 0.670 ns in run top-route-21).
- The ECO's balance moves a branch, SRAM or tile clock pin no further than its
  paths allow: later by no more than the setup slack of the paths that its
  sinks launch, earlier by no more than that of the paths that they take, each
  less 0.2 ns. Unlimited, it delayed an ingest read gate by 0.38 ns (release-3)
  and 0.42 ns (run top-route-26) where the read register's paths into its
  SRAM's data pins had 0.04 and 0.06 ns of setup slack, and they came out at
  -0.499 and -0.673 ns, which the ECO's sizing cannot recover. The 0.2 ns
  covers the error that the balance made on its own stages in run top-route-26,
  which it measures before their nets have parasitics. A branch so limited stays
  where the route stage left it.
- The ECO's balance is routed and extracted on its own (``6_2_balance``) before
  the ECO's repairs, which then read parasitics for every clock net. Each net
  that the balance edits loses its extracted parasitics, and a long clock wire
  then counts as none: in one session with the repairs, a branch that the
  balance delayed came out at least 0.2 ns later at the fast corner than the
  repairs had seen (run top-route-26: hold repaired to 0.15 ns there came out
  at -0.052 ns at a flagger divisor gate's flops).
- The ECO's balance runs twice, each pass routed and extracted. The first
  moves branches both ways; the second (``6_4_trim``) reads the first's
  extraction and only takes stages out or swaps them for faster ones. The
  first pass's new stages are measured before their nets have parasitics: of
  the 187 branches that it delayed in run top-route-28, 48 came out more than
  0.1 ns past the target, 0.03 to 0.46 ns later than measured, and two stages
  that legalization put 60 and 76 um from their tap took 0.79 ns where a
  flagger group gate lacked about 0.2 ns (that group's flops at 5.193 ns,
  over the cap). The trim took those out (run top-route-29: latest flop
  4.865 ns, skew 0.667 ns).
- In the trim pass, a branch that holds a port register under 4.45 ns (the
  window's floor and 0.05 ns) may still gain stages, within its setup limits.
  The stream receiver's and the corner turn's port registers stayed at
  4.336 ns after the first pass (run top-route-29), since their paths into
  the flagger had no setup slack to give until the first pass had moved the
  flagger registers that take them; with this the port registers start at
  4.427 ns (run top-route-31). Giving the registers that hold a branch back a
  twin buffer of their own instead left them earlier still (4.293 ns, run
  top-route-30), since they are port registers themselves.
- Ahead of the ECO's balance, a leaf buffer that drives a flop clock pin with
  over 0.15 ns of slew at the slow corner is moved to the centroid of its
  loads, and the level is routed and extracted again (``6_0_leaf``). The tree
  stage can leave a leaf buffer beside the rest of its gate's tree: three leaf
  buffers of the flagger engine 2's operand gate stood 240 um from their
  twelve flops, whose clock slew was 0.196 ns at the slow corner and 0.154 ns
  at the typical one, over the 150 ps limit (release-6). Moved, the long wire
  is the buffer's input, and the worst clock slew at the typical corner falls
  to 0.080 ns (run top-route-32). The flow does not time the typical corner.
  Its slews there were 0.79 times those at the slow corner, so the 0.15 ns
  threshold stands for about 0.12 ns at the typical corner.

The SRAMs keep their lead for hold at their data inputs. Every data and address
pin with at least 2 ns of setup slack has its own hold delay cell, but the
ingest's write data has only 0.3 to 1.1 ns of setup slack, so it gets none, and
its 1.03 ns of hold at the slow corner is met by the lead and the path itself
(0.08 to 0.25 ns of hold slack in run top-route-9). The read paths do not need
the lead: their setup slack is 0.87 ns or more with it (run top-route-9).

The skew of 0.7 ns is shared as follows, at the slow corner, flat across all
compute-clock sinks:

==============================================  ====================================
part                                            allowance
==============================================  ====================================
top flops around the 4.65 ns target             4.50 to 4.80 ns (the return and set-word
                                                registers 4.35 to 4.65 ns, the feed
                                                registers 4.60 to 4.90 ns)
SRAM clock pins, 0.3 ns ahead of their flops    4.30 to 4.45 ns
tile flops (the tile's own tree spreads 0.25    4.45 to 4.80 ns, from their pins at
ns, 1.19 to 1.44 ns after its pin)              the top's mean less 1.33 ns
kept for extraction after the last balance      0.1 ns (0.2 ns before the feed lag)
==============================================  ====================================

The sinks then span 4.30 to 4.90 ns, 0.6 ns, and the rest of the 0.7 ns is
kept for what the routed tree moves after the ECO's balance. The insertion cap
of 5.1 ns keeps 0.2 ns above the latest top flop, and the port registers stay
inside their window of 4.4 to 5.1 ns. The routed trees spread wider than this
plan: in release-3 the latest sink, a flagger group gate's flop, came out at
5.075 ns, and in run top-route-26 another at 5.238 ns, over the cap.

Repair
------

Slew and capacitance are repaired with a margin of 20% at placement and 30% at
global route at the top (0 and 20% in the tile), since three repair buffers of
the field ended 1 to 5% over 300 fF once extracted after a margin of 20% (run
top-route-8). Hold is repaired at both corners with a margin of 0.05 ns after
the tree and at global route, by ``repair_timing -hold``. One delay cell per
endpoint there instead put 2,500 cells after the tree, crowded the SRAM pin
channels, and left the global route after the route stage's repair with
overflow that its antenna repair did not get through in 50 minutes (runs
top-route-19 and -20).

The ECO repairs the routed top on its extracted parasitics, and only with
moves that keep them. A net whose pins are reconnected loses its extracted
parasitics, and the timing then sees it with no wire: in run release-1 the
ECO's setup repair reached +0.001 ns on its estimate by swapping pins on 22
instances along the set word's field wires, and the routed level came out at
-0.658 ns on the same paths. Setup is therefore repaired by sizing alone (no
pin swaps, clones, new or removed buffers). The resizer cannot insert
buffers there anyway: a net that it would buffer has no estimated route to
rebuild, and it stops with ``RSZ-0075`` (``makeBufferedNet failed``). The ECO
puts an ``sg13g2_buf_8`` by script beside the driver of every net over 150 um
whose driver pin has less than 0.2 ns of setup slack, and of every net that
misses slew or capacitance, so that the buffer drives the wire. The driver's
own slack sees every path through it: a search of the worst path, or the ten
worst, into each endpoint never reached the set-word register that drives
its 330 um field wire in 0.82 ns (runs top-route-22 and -25). For the same reason the
ECO's design repair may use only ``sg13g2_buf_8`` and ``sg13g2_buf_16``, and
the clock balance's new stages are legalized before the repairs add their
cells (runs top-route-15 to -18).

The ECO's hold cells go in front of single load pins: for each endpoint that
misses, the pin of its worst hold path nearest the endpoint whose own setup
slack pays for the cell, so the cell drives that pin alone and takes no wire
of the net (a delay cell that ``repair_timing -hold`` put on the trunk of a
fanout tree drove 1 mm of field wire in 1.9 ns, run top-route-14). The margin
is 0.05 ns on every path. While the balance ran in the same session, the
margin was 0.15 ns on paths that start or end at a sink whose clock the balance
moved, since routed hold came out up to 0.13 ns below the ECO's estimate there
(run top-route-15); the balance moved the clock of 5,113 of 5,680 sinks (run
top-route-21), so that margin applied almost everywhere, and it still left
-0.052 ns (run top-route-26). The balance's stages now have parasitics when
hold is repaired.

An antenna diode is a load too. After the ECO's antenna repair, a net that
the diodes took over its fanout limit has the real loads with the most setup
slack moved to an ``sg13g2_buf_8`` beside them, as many as bring it back to
the limit, and is routed again (run top-route-21 left one net at nine loads).

RTL freeze
----------

The RTL is frozen as of commit d45628a, after the runs tile-route-4 and
top-route-3. The outline that follows from it is 2,764.80 x 2,126.88 um
(1.300:1), from tiles of 877.44 x 876.96 um that start at 58.0% utilization.
From here on an RTL change needs a reason from a report, a review or a failing
test, which its commit names.

Tile port budgets
-----------------

Every data pin of the tile is registered at the pin, and the top's feed and
return registers sit in the spine across from the pins, so a port path at either
level is one register, a short wire and at most one buffer. Of the 7.27 ns
cycle, 0.22 ns is setup uncertainty, which leaves 7.05 ns. The tile takes 1.5 ns
of it: the placed tile needs 0.32 to 0.39 ns of setup at its data inputs and has
0.44 to 0.49 ns clock to output (``pbeam_valid`` 0.98 ns). The top takes the
other 5.55 ns: about 0.4 ns of spine-register clock to output, 0.3 ns for up to
150 um of spine wire with one buffer, and up to 0.7 ns of skew between the
levels, with the rest as margin. ``rst_n`` comes from the top's synchronizer over
about 2 mm of buffered wire to four tiles, so it gets 3.5 ns outside.

The hold side of a data input counts on the spine register's own clock to
output. A scan flop gives 0.12 ns at the fast corner with no load and 0.17 ns
with 23 fF, so the top promises 0.15 ns at every data input. With a promise of
0 the tile put a 0.75 ns hold delay cell in front of three pin registers, and
the 5.55 ns budget had no room for it (run tile-route-4).

``feed_valid`` and ``feed_first`` also drive the enable of the weight activation
gate directly from the pins. The gate's clock pin is about 0.65 ns ahead of the
registers, so those two pins get 4.8 ns outside. With 5.55 ns the routed tile
missed setup there by 0.027 ns (run tile-route-3).

===============================================  ========================================
tile port                                        budget, against the mean clock arrival
===============================================  ========================================
``feed_data``, ``weight_*``, ``drain_valid``,    input, max 5.55 ns, min 0.15 ns
``drain_index``
``feed_valid``, ``feed_first``                   input, max 4.8 ns, min 0.15 ns
``pbeam_*``, ``drain_data``                      output, max 5.55 ns, min 0
``rst_n``                                        input, max 3.5 ns, min 0
``scan_in``, ``scan_out``                        10 ns in shift, 1.82 ns in func
===============================================  ========================================
