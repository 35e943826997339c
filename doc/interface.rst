===================
gudja-bfc interface
===================

This document gives what is seen at the ports of ``bfc_top`` and ``bfc_tile``:
the ports, the two stream formats, configuration, the outcome wherever two
requests meet on one resource, and what each stream does around a reset. It is
the reference for the testbench. The internal schedules are in the gudja-bfc
core specification, whose terms (I, set n, frame, sub-block, cycle k) are used
here.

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
``m_axis_vis_tuser``          out   6      E     block marks (see Blocks)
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
the previous set, with or       the hunt waits for the next ``tlast``, which may be on any
without ``tlast``               later set
configuration beat              passed to ``bfc_config`` in every state; no effect on framing
beat while the compute          dropped
domain is in reset
==============================  ============================================================

A *restart* resets the set counter, the frame counter, ingest, the flagger and
its flag store, and the corner turn, exactly as a reset does. It takes effect at
the edge that would have taken the offending set. A feed already launched by
that edge still goes to the tiles and its beam set still leaves; reads of earlier
sets that had not yet reached the feed are cancelled. The stored frame is
discarded unread, so the corner turn reads nothing during the first frame after
a restart. The tiles drop their partial channel (the next ``feed_first``
restarts their accumulators). The weight store's fetch schedule follows the set
counter, so it restarts with it (core specification, section Weights).

The beam stream and the visibility stream are not reset. A block whose sample
63 was on the feed by that edge is drained whole, and the first block whose
sample 63 reaches the feed after it carries the *lost* mark. After the beam sets
already launched, the next beam set to leave is channel 0, sample 0 of a frame,
with ``m_axis_beam_tuser`` high. A restart never affects the configuration
registers or the weight SRAM contents.

The interval is measured between consecutive sample-set beats at the port in
every state, dropped sets included, so a set less than I cycles after a dropped
set is also early. Sets dropped while the compute domain is in reset do not
count. An early set during the hunt makes another restart and does not end the
hunt, even when it carries ``tlast``.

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
0x03    bank select     [0] bank for the frames that follow (see below)
other   (unknown)       the beat is ignored; nothing changes
======  ==============  ==============================================================

Bits not named are ignored. After reset L = 0, H = 0xFFFF and the bank select
is 0. For a beat taken at the input register by edge k, new thresholds and a
new bank select are in force from edge k + 1 and a weight write reaches the SRAM
at edge k + 2. The flagger takes the thresholds once per sub-block, when set 248
or 504 is taken, and uses them for all tests of that sub-block. A bank select
counts for the fetch at set 448 if it is taken before that set. The weight SRAM
contents are undefined after power-up and are not changed by a reset. A weight
write taken by edge k is made if ``rst_n`` falls after edge k + 1 and dropped if
it falls before, and no other word changes.

A weight word holds the four complex weights of one beam of one tile: input
slot j (0 to 3, the tile's own inputs 4t + j) in bits [16j+15:16j], the real
part in [16j+7:16j] and the imaginary part in [16j+15:16j+8], 8-bit two's
complement.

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
consecutive cycles and ``tvalid`` is low between sets. While ``tvalid`` is low,
``m_axis_beam_tdata`` holds the data of the last beat, or zero when no beat has
left since the last compute reset.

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

The 136 results of each channel are normalized as the core specification
describes (section Visibility stream, Normalization) and leave as one block.

Blocks
------

Each channel gives one block of 68 beats. Beat j holds visibility 2j in
``tdata[31:0]`` and 2j + 1 in ``tdata[63:32]``, each as ``{im[15:0], re[15:0]}``.
``tlast`` is on beat 67.

=========  =========================================================================
tuser bit  meaning
=========  =========================================================================
0          *start*: beat 0 of a block, low on every other beat
3:1        channel of the block, on every beat
4          *cut*: this beat closes a block that could not be completed; its data
           are zero and it carries ``tlast``
5          *lost*: on beat 0 of a block, visibilities were lost since the last
           complete block (a cut block, a reset of either domain including power-up,
           or a restart), low on every other beat
=========  =========================================================================

Drain timing and overflow
-------------------------

The first request of a channel's block is made in cycle k63 + I + 2, where k63 is
the cycle in which sample 63 of that channel is on ``feed_data``. The drain
requests one result per cycle while the FIFO has room for every beat
that the requests in flight can make, and waits otherwise. At 137.5 MHz and
I = 4 a block needs at least 136 of its 256 cycles; the fabric side drains a beat
per ``fabric_clk`` cycle while ``m_axis_vis_tready`` is high, so the sink needs
TREADY high for about 37% of ``fabric_clk`` cycles at I = 4 and 49% at I = 3.

A block's requests end when the tiles' shadow bank is about to take the next
channel (cycle k63' + I + 1, where k63' is the cycle in which sample 63 of the
next channel is sent). If the block is not complete by then, its remaining
visibilities are dropped, a cut beat closes it as soon as the FIFO has room, and
the next block carries *lost*. A block always ends on a beat boundary. A block
that never sent beat 0 is dropped with no cut beat, and the next block carries
*lost*. The FIFO holds 16 beats.

A cut beat has zero data, ``tlast``, *cut* set, *start* and *lost* clear, and the
channel of the block that it closes. After a compute reset, a block left open is
cut as soon as the FIFO has room, without waiting for the next block.

Requests that meet
==================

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

Other resources never see two requests at once, by their fixed slots:

- The flagger reads an ingest SRAM only in the e1 slot of a set, where ingest
  neither reads nor writes.
- A corner-turn read and the write of the same set meet on one address: the read
  goes first and returns the word of the frame before.
- Configuration beats back to back are taken one per cycle, in order. A beat
  next to a sample set is taken like any other.

Resets
======

``rst_n`` resets the compute domain and ``fabric_rst_n`` the fabric domain. Both
assert asynchronously and release through ``bfc_reset_sync``, two flops, so the
logic leaves reset at the second rising edge at which the reset input is high.
A beat at ``s_axis`` is taken from the third such edge on; beats before it are
dropped. In test mode the resets are held inactive. Each reset must stay low
across at least two rising edges of its own clock. A shorter pulse may reset
part of the domain only.

=================================  ============================================================
event                              outcome
=================================  ============================================================
``rst_n`` alone, mid-traffic       ``s_axis`` beats are dropped; configuration, thresholds and
                                   bank select return to their reset values; ``m_axis_beam``
                                   tvalid falls at once (a reset between the two beats of a set leaves beat 1
                                   without beat 2) and stays low until the second frame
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
