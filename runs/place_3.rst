place_3: the notification handshake as a select
===============================================

The netlists of commits b352184 (86,452 standard cells) and d108878 (86,552) were each taken through the same flow
with the same settings, the 20 um harvest channel, 8 threads and the SS and FF corners, as builds s2 and s3. Both
come to the outline of 357.696 x 198.720 um. This record compares their placements, with ideal clocks.

Cause and fix
-------------

In s2 ``orn_valid``, which arrives 415 ps into the cycle, ran through the slot update, the search for the next free
slot and the full test before it reached ``u_scan_sched.orn_ready`` and ``free_slot``. Placement left that path at
-75.2 ps at SS, the only failing endpoints being ``orn_ready`` and ``free_slot[0..1]``. In d108878 the scheduler
forms the next busy vector, free slot and ready for both outcomes of the handshake from registered state and the
freed rows, and ``orn_valid`` only selects at the registers. The logic on the path fell from five gates to three.
The bench's twelve runs pass on the changed RTL (commit d108878).

.. code-block:: text

   s2  orn_valid -> u_scan_sched.orn_ready                           -75.2
   s2  orn_valid -> u_scan_sched.free_slot[0]                        -14.1
   s2  orn_valid -> u_scan_sched.free_slot[1]                         -2.1
   s3  u_harvest_buf.merge_data[62] -> out_uncorrectable[0]            7.1
   s3  u_harvest_buf.merge_data[260] -> out_uncorrectable[4]           7.9
   s3  orn_valid -> u_scan_sched.orn_ready                            17.0

.. list-table::
   :header-rows: 1

   * - figure
     - s2 (b352184)
     - s3 (d108878)
   * - setup WNS, SS (ps)
     - -75.2
     - 7.1
   * - setup TNS, SS (ps)
     - -91.4
     - 0
   * - hold WNS, ideal clocks (ps)
     - -10.0
     - -10.7
   * - cells after placement
     - 97,339
     - 97,585
   * - SLVT share
     - 2.6 %
     - 2.8 %
   * - scan_en buffers
     - 1,263
     - 1,288
   * - design area (um2)
     - 45,122
     - 45,136
   * - placement stage time (s)
     - 23
     - 24

Results
-------

The worst path of s3 is now the SEC-DED decode into ``u_harvest_buf.out_uncorrectable``. On the s3 placement the
clock tree stage ended at +2.7 ps of setup at SS and +5.5 ps of hold at FF, and the global route stage at +22.3 ps
and +5.6 ps (run route_2).

The handshake path still spends 221 ps of its 352 ps after the input delay in eleven inverters. They carry
``orn_valid`` from the west pin to the slot logic of the scheduler in the spine, near (115, 132) um, and the result
back to the ``orn_ready`` register beside the pin, so the slack of this path depends on the layout. The same netlist
placed with the 26 um channel (run route_3) ended placement at -9.9 ps, and after its clock tree the path stood at
-60.0 ps before the repair on the global routes.

The placement hold figures use ideal clocks. Not run for this comparison: the shift mode's timing and the sign-off
command. The slack figures come from the flow's own timing with the typical-only SRAM views and are estimates.
