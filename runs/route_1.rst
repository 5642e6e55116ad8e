route_1: global and detailed route, fill and GDS
================================================

The clock tree of cts_1 was routed at 8 threads: global route on M1 to M7 for signals and M4 to M7 for clocks,
with the capacity cut by 0.5, 0.45 and 0.3 on M1 to M3, 0.25 on M4, 0.2 on M5 and 0.15 on M6 and M7, then setup
and hold repair on the global routes, detailed route, fill with the filler cells of all three Vt flavours, and
extraction. The layout was written as ``final.odb``, ``final.def`` and ``final.v`` before extraction, and streamed
to ``final.gds`` with the cells' own GDS merged in.

Cause and fix
-------------

The first detailed route ended with 33 spacing markers on M4, all at the joints of banks stacked in one column,
where a bank's lowest pin lies on its bottom edge against the obstruction of the bank below. The router reported
them as pins hemmed in by obstructions. The banks now stand 0.384 um (eight M4 tracks) apart, which left 3 markers,
at the same kind of joint in the harvest data columns and between the check and state macros. The gap was then
given to every stacked pair. The port band under the wings shrinks from 22.1 to 20.9 um, and the floorplan check
still passes.

Extraction alone left the timer without wires (the final report read +51.6 ps of setup and -41.8 ps of hold).
The stage now writes the extracted SPEF and reads it back for both corners.

.. code-block:: text

   [INFO GRT-9010] 653 gcell edges exceed the adjusted capacity by 734 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (222.3, 9.1) (224.6, 11.4) um: 108% of what detailed routing can fill
   route: 0 violations, 0 unrouted nets
   u_scan_sched.orn_ready        -79.6 ps   (orn_valid through the ready decision)
   u_harvest_buf data macro      -26.1 ps   (return path into the buffer)
   u_scan_sched.free_slot[0]     -25.7 ps
   u_race_tracker.free_id[0]     -21.9 ps   (from u_harvest_buf.credit_count[7], 58 ps of clock skew against it)
   u_harvest_buf.handoff_valid   -15.2 ps

.. list-table::
   :header-rows: 1

   * - figure
     - no gap
     - banks apart
     - every stack apart
   * - router markers
     - 33
     - 3
     - 0
   * - unrouted nets
     - 0
     - 0
     - 0

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - setup TNS (ns)
     - hold WNS, FF (ps)
     - time (s)
   * - placement
     - -120.5
     - -0.17
     - ideal clocks
     - 22
   * - clock tree
     - -189.1
     - -0.93
     - 5.4
     - 122
   * - global route (estimates)
     - -128.4
     - -0.76
     - 5.1
     - 19
   * - detailed route
     - not timed
     -
     -
     - 106
   * - final (extracted)
     - -79.6
     - -0.17
     - 3.9
     - 14

No gcell edge is over its real capacity. The figure of 734 tracks counts the edges over the capacity left after
the cuts, mostly on M2, M4 and M6 in the port band under the check and state macros (x 222 to 225 um). The design
area is 42,113 um2 (65% of the core) after 4,800 hold buffers in all, most of them on input ports. SLVT cells are
6.2% of 82,372. Detailed routing took 106 s at 8 threads and the GDS merge about 30 s; the three fakeram cells stay
empty in the GDS, as they have no layout in the kit.

Not run: the sign-off command (DRC, LVS, extracted timing, IR drop) on this layout, and the floorplan check of the
routed design. The slack figures come from the flow's own extraction with the typical-only SRAM views and are
estimates.
