place_1: first placement of the full netlist
=============================================

The synthesized netlist of 66,732 standard cells and 38 macros was taken through every layout stage up to
detailed placement and an early global route, at 8 threads and the slow corner, with the functional
constraints. The outline came to 343.44 x 190.08 um from 10,948 um2 of cells (16,180 flops at scan area),
219 um2 of spares and 29,418 um2 of macros. The port band under the wings is 22.1 um, so the outline holds.

Cause and fix
-------------

The first floorplan stopped with no harvest data macro found. The RTL names them by generate block
(``u_harvest_buf.g_pair[p].g_half[h].u_data.u_ram``) where the interface names ``u_data_<p>_<h>``. The
pattern of the data macros now takes both forms, and the floorplan check strips the DEF escapes before it
matches.

The spare stage left a core point 32.0 um from any group, inside the west harvest data column. The gap
between that column and the west wing is 9.2 um, and the 2 um candidate grid of the fill-in had no free point
in it. The grid is now 1 um. The development netlist had shown the same fault at the east data column, whose
back abutted the check and state macros, and a 10 um gap was put there.

The worst setup path runs from ``orn_valid`` through eleven gates to ``u_scan_sched.orn_ready``. With the
415 ps input delay it misses by 436 ps. Layout cannot recover this, because the logic depth is in the RTL:
the notification port must be registered before the ready decision.

.. code-block:: text

   415.0  415.0 ^ input external delay
    33.8  448.8 ^ orn_valid (in)
    ...
    47.1 1209.2 v u_scan_sched.orn_ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
  -436.0   slack (VIOLATED)
   [INFO GRT-9010] 577 gcell edges exceed the adjusted capacity by 702 tracks; all have free tracks.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - harvest data macros found
     - 0
     - 4
   * - farthest core point from a spare group (um)
     - 32.0
     - 23.6
   * - spare groups
     - 114
     - 106
   * - spare area (share of standard cells)
     - 2.54 %
     - 2.36 %

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - scan chains
     - 15 of 1,075 flops on core_clk, 1 of 49 on fab_clk, 6 reset synchroniser flops left out
   * - scan_en tree
     - 3 levels placed by chain runs, 551 buffers after repair
   * - utilisation after detailed placement
     - 64 % (41,513 um2 of 65,281 um2)
   * - setup WNS and TNS, ideal clocks
     - -436 ps, -16.7 ns (-316 ps after the early global route)
   * - hold WNS, ideal clocks
     - -5.9 ps
   * - stage times
     - floorplan 4 s, power grid 2 s, scan swap 1 s, global placement 16 s, stitching 4 s, spares 2 s,
       placement 6 s, early global route 22 s

The floorplan check passes on this layout and fails on a copy with the north-west spare group removed
(34.6 um). Not run: clock tree, routing, the sign-off command (early or full), the IR-drop analysis of the
grid, and hold at the fast corner. The hold and setup figures use ideal clocks.
