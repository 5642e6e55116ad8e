place_2: setup repair at placement, two corners
===============================================

The same netlist as place_1 (66,732 cells, 38 macros) was placed again with the slow (SS) and fast (FF) libraries
read as two corners into every stage, and with a setup repair after the design repair of the placement stage.
SLVT cells are read too, but only the repair may use them.

Cause and fix
-------------

place_1 ended at -436 ps because the placement stage only repaired slew and load. The stage now runs the setup
repair at the slow corner. Hold is left to the clock tree stage, since it means little with ideal clocks. The
repair sized 39,544 cells (30,592 of them by threshold voltage, most to slower cells on paths with slack) and
rebuilt 286 cones. SLVT came to 4.0% of the cells against the 28% limit.

The paths that still miss are the ones the RTL is being retimed for:

.. code-block:: text

   orn_valid            -> u_scan_sched.orn_ready      -117.8 ps
   orn_valid            -> u_scan_sched.free_slot[0]    -29.6 ps
   u_harvest_buf.out_data[75] -> u_harvest_buf.wq_ecc[8] -18.7 ps
   u_harvest_buf.merge_data[492] -> out_uncorrectable[7]  -2.9 ps

.. list-table::
   :header-rows: 1

   * - figure
     - place_1
     - place_2
   * - setup WNS, SS (ps)
     - -436.0
     - -117.8
   * - setup TNS, SS (ns)
     - -16.7
     - -0.18
   * - failing endpoints
     - 309
     - 5
   * - hold WNS, ideal clocks (ps)
     - -5.9
     - -6.6
   * - SLVT share
     - 0 %
     - 4.0 %
   * - design area (um2)
     - 41,513
     - 41,512
   * - placement stage time (s)
     - 6
     - 28

With the repair free to buffer every net, scan_in[0] got a pair of inverters, and the floorplan check, which
follows buffers only, found 11 of 16 chains at their scan_in. The scan inputs are now kept out of the placement
repair, since their port timing counts from the clock tree, and the check passes (utilisation 63.2%). On the
layout of route_1, with the stacked macros apart, the placement ends at -120.5 ps and -0.17 ns.

Not checked here: the scan_en tree is now counted as 1,075 buffers in 23 levels (551 in 4 before the setup repair).
Scan_en is constant in the functional mode, so only the shift mode times it, and that was not run.
