route_3: the 26 um harvest channel, routed clean
================================================

The netlist of commit d108878 (86,552 standard cells, 21,920 registers, 38 macros), as in route_2, was taken from
floorplan to GDS at 8 threads as build s4, with the harvest channel widened from 20 to 26 um (commit 84d4176) and
every other setting as in route_2. The whole flow took 469 s.

.. code-block:: text

   outline: cells 14362.5 um2 (21920 flops at scan area) + spares 287.3 + macros 29418.4 = 44068.2 um2 at 62%
   outline: core 71081.3 um2, 357.696 x 198.720 um, utilisation 62.00%
   floorplan: wings 106.880 um wide, spine 106.880 to 250.816 um, port band 29.568 um under the wings
   floorplan: harvest channel 152.488 to 178.488 um, macros from y 20.016 to 114.000 um
   route: 0 violations, 0 unrouted nets

Cause and fix
-------------

Route_2 ended with six violations, five of them in the write-data pin field at the east edge of the lower west data
macro. The data macros now stand 3 um further out on each side, so that the channel is 26 um wide (x 152.5 to
178.5 um), and the logic strips beside the harvest group shrink from 15.4 to 12.4 um. The check and state macros
keep their column 10 um east of the east data column. After the repair on the global routes, 356 gcell edges stood
over the adjusted capacity by 361 tracks, more than in route_2, and none over the real capacity. The tightest area
was (149.3, 47.9) (151.6, 50.2) um at 106%, in the same pin field. Detailed routing then closed in 95 s.

.. list-table::
   :header-rows: 1

   * - figure
     - route_2, 20 um
     - route_3, 26 um
   * - gcell edges over the adjusted capacity
     - 223
     - 356
   * - router violations
     - 6
     - 0
   * - detailed route time (s)
     - 169
     - 95
   * - setup WNS at SS after placement (ps)
     - 7.1
     - -9.9
   * - setup WNS at SS after the clock tree (ps)
     - 2.7
     - -73.8
   * - setup WNS at SS on the global routes (ps)
     - 22.3
     - 9.1
   * - final setup WNS at SS, hold WNS at FF (ps)
     - not run
     - 18.5, 7.2

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - time (s)
   * - placement
     - -9.9
     - -9.9
     - -9.2, ideal clocks
     - 35
   * - clock tree
     - -73.8
     - -629.2
     - 3.3
     - 241
   * - global route
     - 9.1
     - 0
     - 7.3
     - 38
   * - detailed route
     - not timed
     -
     -
     - 95
   * - final (extracted)
     - 18.5
     - 0
     - 7.2
     - 15

After the clock tree the latest paths were the SEC-DED decode into ``u_harvest_buf.out_uncorrectable`` (-73.8 ps)
and ``orn_valid`` to ``u_scan_sched.orn_ready`` (-60.0 ps), which the repair on the global routes closed. The final
worst setup path is again the SEC-DED decode (+18.5 ps at SS), and the worst hold path runs from ``scan_in[15]`` to
``u_ahb_regs.pending_addr[3]`` (+7.2 ps at FF). Every SRAM input pin meets hold at FF after the clock tree, the least
being ``u_bank_3.u_ram/addr_in[0]`` at +36.3 ps of 3,564 pins. The design area is 46,213 um2 (65% of the core) in
109,147 cells, of which 5.4% are SLVT. The 15 core chains hold 1,457 or 1,458 flops and the fabric chain 52. The 135
spare groups are 2.31% of the standard-cell area, and the farthest core point is 23.6 um from a group. The GDS was
written with 275 cells, of which the three fakeram cells have no layout in the kit.

.. code-block:: text

   sram                                             tries  near   lead_ss   lead_ff
   u_bank_5.u_ram                                       4   284      73.8      36.7
   u_bank_19.u_ram                                      2   957      75.6      46.0
   u_bank_31.u_ram                                      4    37     272.3     163.5
   u_bank_30.u_ram                                      7    38     272.5     163.7
   register_latency_slow min 386.2 mean 409.3 max 434.8 skew 48.6
   register_latency_fast min 223.8 mean 244.5 max 275.0 skew 51.2
   port_registers_slow 1707 mean 410.0 spread 19.8 limit 41.7
   port_registers_fast 1707 mean 247.2 spread 15.7 limit 41.7

Left open are the SRAM leads and one slew limit. Bank 5 leads the registers by 73.8 ps at SS and 36.7 ps at FF, and
bank 19 by 75.6 ps at SS, short of the 80 and 40 ps aimed at. Banks 6, 7, 30 and 31 found no tree net in reach and
lead by 252 to 273 ps at SS. The final design rule report lists 12 lane clock gates whose test enable (``scan_en``)
exceeds the 320 ps slew limit by up to 50.4 ps (``g_lane[23]``), and the flow does not repair them.

The slack figures come from the flow's own extraction with the typical-only SRAM views and are estimates. Not run on
this layout: the sign-off command (its DRC, LVS, timing on its own extraction at every corner and mode, power and IR
checks), the floorplan check of the routed design, the routed netlist's equivalence, the scan shift check and the
shift mode's timing.
