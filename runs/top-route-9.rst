========================================================
top-route-9: clock fanout split in the ECO, not signed off
========================================================

top-route-9 ran the ECO stage again from the 6_final of top-route-7 and
top-route-8, with two additions (the commit that follows f8feed9):

- After the clock balance, every clock buffer with more than eight loads gets a
  twin beside it, again until none has more. The beat gate's root and its twin
  from the tree stage (16 loads each) were split once more.
- ``repair_design`` in the ECO keeps a margin of 10% on slew and capacitance.

It was stopped after the final report of 7_final, with no sign-off run, because
the session's time ran out. The flow's own final report:

.. code-block:: text

   clkbuf_0_u_stream_rx.beat_clk_split takes 8 of the 16 loads of clkbuf_0_u_stream_rx.beat_clk
   clkbuf_0_u_stream_rx.beat_clk_twin_split takes 8 of the 16 loads of clkbuf_0_u_stream_rx.beat_clk_twin
   ECO: 6 buffers for slew, 14 cells resized, 137 hold buffers, 565 nets routed again, 24 minutes
   7_final  setup slow -0.380 ns (tns -0.727), hold slow +0.035 ns, fast +0.000 ns
   max fanout   none over
   max slew     _43282_/A 2.67 ns against 2.51 ns (and the two other pins of that net)
   max capacitance  place15954/X 0.31 pF against 0.30 pF, u_weight_store.u_sram.u_macro/A_DOUT[1] 0.07 pF against 0.06 pF

The split removes the fanout misses. The margin changed nothing on the three
slew pins and two capacitance pins: the net ``_18651_`` from ``_43277_``
(``sg13g2_o21ai_1``) carries 0.173 pF of wire for 276 um between its pins, and
the ECO's ``repair_design`` on extracted parasitics did not buffer it. Setup is
0.013 ns worse than in top-route-8 on the same path. The README's figures stay
those of top-route-8.
