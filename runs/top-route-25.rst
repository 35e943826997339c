==========================================================================
top-route-25: driver-buffer search over ten paths per endpoint, bus-bit names
==========================================================================

The ECO of commit 4b1b84f with the search of top-route-23 changed by hand and
not committed (``find_timing_paths -group_path_count 2000
-endpoint_path_count 10 -slack_max 0.2``). ``make top-eco_final THREADS=8``
on release-1's 6_final, 40 minutes.

.. code-block:: text

   eco      Driver buffers: 24 on long nets that miss setup and on nets that miss slew or capacitance
   7_final  setup slow -0.492 ns (tns -1.659), hold slow +0.111, fast +0.048
            worst path: u_corner_turn.set_word[43]$_DFF_P_/Q (0.823 ns, no driver buffer) ->
            u_ingest.g_sram[2].g_input[1].power_squared_q[6]$_DFF_P_/D

Still not buffered. Ten paths per endpoint and 2,000 in all did not reach the
path through ``set_word[43]/Q`` (-0.164 ns on the estimate, against -0.280 ns
at its endpoint): many set-word bits feed the same squared-power registers,
and their paths fill the search first. Enumerating paths is the wrong way to
find these nets. Next (run top-route-26): every net over 150 um whose driver
pin's own setup slack is under 0.2 ns is a candidate. On the routed database
of top-route-22 that rule names 84 nets, ``set_word[43]`` among them (a
standalone run of the loop, not a stage).
