g5600_3: layout g3, the grade kept for sign-off
================================================

g3 is the grade's layout from commit 4d82f5c, built by ``make g5600-gds`` at 8 threads on 2026-12-26 (and again,
byte for byte equal in its final DEF, by ``make signoff-5600`` in a clean checkout). It takes the grade's RTL with
the port registers (g5600_2), the repair margins of g5600_2, the SLVT spare groups beside the snoop port
registers and the credit counter (eco_5600), and the grade's grid (grid_5600).

Before and after
----------------

==============================  ============  ============  ============
figure                          g5600_2 (x6)  g3            run
==============================  ============  ============  ============
setup after placement           +7.3 ps       +24.1 ps      flow reports
setup after the tree            +20.5 ps      +26.5 ps      flow reports
setup after global route        +22.8 ps      +31.9 ps      flow reports
setup, routed, router           +22.3 ps      +45.4 ps      flow reports
setup, report stage             +32.0 ps      +48.8 ps      ``make g5600-report``
hold at FF, report stage        +6.9 ps       +6.3 ps       ``make g5600-report``
snoop decode, flow timing       not run       +98.8 ps      ``make g5600-eco-margins``
credit compare, flow timing     not run       +102.3 ps     ``make g5600-eco-margins``
==============================  ============  ============  ============

g3 routed with 0 router violations and 0 unrouted nets, at 66% utilization (46,530 um2 of cells and macros in the
core). Of its 111,336 standard cells 11.1% are SLVT and 10.0% LVT. Global route ended with 0 edges short of
tracks.

The own checks of ``make g5600-signoff-scripts`` and ``make g5600-check-floorplan`` passed on g3:

.. code-block:: text

   PASS scan shift: 16 of 16 chains, 1562 shifts at 10 ns, 7 s
   PASS vt share: SLVT 11.1% of 111336 standard cells, limit 28%; RVT 87843 (78.9%), LVT 11183 (10.0%), SLVT 12310 (11.1%)
   PASS clock core_clk SS: insertion delay 323.5 to 350.4 ps (mean 340.7), skew 26.9 ps over 22754 register clock pins
   PASS clock core_clk FF: insertion delay 188.0 to 211.3 ps (mean 201.9), skew 23.3 ps over 22754 register clock pins
   PASS sram lead SS: least 76.6 ps (u_harvest_buf.g_pair[1].g_half[1].u_data.u_ram/clk), limit 72 ps, none short
   PASS sram lead FF: least 41.3 ps (u_harvest_buf.g_pair[1].g_half[1].u_data.u_ram/clk), limit 40 ps, none short
   PASS ir placed VDD: 13.4 mV, 1.91% of 0.70 V (limit 3%), worst at (230.0980, 52.8000) u_harvest_buf.u_state.u_ram/VDD
   PASS ir probed VSS: 15.9 mV, 2.28% of 0.70 V (limit 3%), worst at (176.9580, 53.1900) ir_probe_VSS_0/VSS
   PASS spare area: 374.2 um2 in 141 groups, 2.40% of the other standard cells
   PASS spare distance: farthest core point (358, 199) lies 23.8 um from a group, limit 25

The reset check passed on the RTL, the synthesized and the routed netlist, and ``make g5600-equivalence-final``
proved the routed netlist equal to the grade's RTL. The SRAM lead at FF (41.3 ps) stands 1.3 ps above its limit,
the least margin of the own checks.

Not run on g3 here: the sign-off command's whole run, which is recorded on its own.
