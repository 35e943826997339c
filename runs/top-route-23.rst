==========================================================================
top-route-23: driver-buffer search over ten paths per endpoint (experiment)
==========================================================================

The ECO of commit 0ef1d26 with one line changed by hand and not committed:
the driver buffers' search over ``find_timing_paths -group_path_count 2000
-endpoint_path_count 10`` instead of 200 and 1. ``make top-eco_final
THREADS=4`` on release-1's 6_final, 54 minutes, beside the release run; at
four threads its result is not the same database as a run at eight.

.. code-block:: text

   eco      Driver buffers: 16 on long nets that miss setup and on nets that miss slew or capacitance
   7_final  setup slow -0.510 ns (tns -1.657), hold slow +0.104, fast +0.046
            worst path: u_corner_turn.set_word[43]$_DFF_P_/Q (0.823 ns, no driver buffer) ->
            u_ingest.g_sram[2].g_input[1].power_squared_q[6]$_DFF_P_/D

The register's net was still not buffered. A probe of the ECO (the script up
to the driver-buffer search, then a report through the pin) shows that the
search did see it: the estimated slack through ``set_word[43]/Q`` there is
-0.164 ns. The loop then looks the net up in the database by the timer's
name, ``set_word[43]``, while the database calls it ``set_word\[43\]``;
``findNet`` returned NULL and the loop passed over it without a word. Every
bus-bit net was skipped this way in runs top-route-21 to -23, and by the
driver buffers of the ECO since they were written.

Fix: the name is mapped to the database's, and a net that still is not found
stops the stage with an error (run top-route-24). With one path per endpoint,
the register's net is still not searched: the two changes are tried together
in run top-route-25.
