==========================================================================
top-route-24: driver buffers find bus-bit nets
==========================================================================

The ECO with the fix of top-route-23: the driver buffers look each net up by
the database's name (``set_word\[43\]``), and stop with an error if it is
not there. The search is still one path per endpoint, as in release-2.
``make top-eco_final THREADS=8`` on release-1's 6_final, 48 minutes, beside
the release run.

.. code-block:: text

   eco      Driver buffers: 18 on long nets that miss setup and on nets that miss slew or capacitance
            Fanout: 0 buffers split nets that the diodes took over their limit
   7_final  setup slow -0.517 ns (tns -1.496), hold slow +0.110, fast +0.044
            worst path: u_corner_turn.set_word[43]$_DFF_P_/Q (0.823 ns, no driver buffer) ->
            u_ingest.g_sram[2].g_input[1].power_squared_q[6]$_DFF_P_/D
            no slew, capacitance or fanout violation in the flow's report

Six more nets were buffered (18 against 12), but not the one on the worst
path: the search takes the worst path of each endpoint on the estimate, and
at ``power_squared_q[6]`` that path starts at another set-word bit (-0.280 ns
there against -0.164 ns through ``set_word[43]/Q``, from the probe of
top-route-23). Run top-route-25 combines the fix with ten paths per endpoint.
