ir_2: static drop of the placed layout, before routing
======================================================

The sign-off command's power and ir checks stop on a placed layout, because their extraction needs routed nets
(runs/ir_1.rst, section Before routing). The placed layout's drop is therefore estimated by the project's own
run, ``make ir-placed``, which stands in for that one step only. flow/ir_placed.tcl opens ``7_place.odb`` with the
flow's libraries, constraints and layer resistances, estimates parasitics from the placement and runs the router's
grid analysis on VDD and VSS at the slow corner, against 0.7 V. The sources are the feed points of the sign-off
settings, every 40 um along each M9 strap, which scripts/power_sources.py writes from ``7_place.def`` as squares
of the strap's width. scripts/check_ir_placed.py holds each net to ``ir_drop_pct`` (3%).

Both placed databases were run with 4 threads:

.. code-block:: text

   make ir-placed FLOW_DIR=build/s17_flow IR_PLACED_DIR=build/ir_placed/s17 -o build/s17_flow/7_place.odb
   make ir-placed FLOW_DIR=build/s13_flow IR_PLACED_DIR=build/ir_placed/s13 -o build/s13_flow/7_place.odb

``-o`` keeps make from checking the layout stages of those folders again. Each run took about 10 s and 1.0 GB,
of which the grid analysis took about 1 s a net.

.. code-block:: text

   PASS ir placed VDD: 14.6 mV, 2.09% of 0.70 V (limit 3%), worst at (198.6660, 115.0200) rebuffer15999/VDD
   PASS ir placed VSS: 13.8 mV, 1.97% of 0.70 V (limit 3%), worst at (177.0120, 63.4500) rebuffer11524/VSS
   FAIL ir placed VDD: 32.9 mV, 4.70% of 0.70 V (limit 3%), worst at (230.0980, 52.8000) u_harvest_buf.u_state.u_ram/VDD
   FAIL ir placed VSS: 24.3 mV, 3.48% of 0.70 V (limit 3%), worst at (230.0980, 30.4320) u_harvest_buf.u_check.u_ram/VSS

The first two lines are s17 (M7 and M8 at 10 um), the last two s13 (M7, M8 and M9 at 20 um).

Power model
-----------

The first runs took the tool's default activity, 0.1 toggles a cycle on each input, propagated through the logic.
That gave 222 mW and 7.18% on VDD for s17, with the worst cells in XOR trees of the port band. The port band
(y under 20 um) then drew 25 mW, against 7.3 mW under the workload on the routed s13 layout. Every data net is
therefore set to 0.2 toggles a cycle, and clock nets keep their clock activity. This gives 184 mW in all, a little
above the workload's 174 mW.

With no clock tree yet, each of the 32 lane clock gates drives its 236 clock pins through one net, so its
switching power (about 50 uW) sits in one cell and raised the VSS drop of s17 from 1.30% to 4.98% at activity
0.1. The script moves that power onto the gated clock pins, where the tree's buffers will be placed. Each SRAM
counts at no less than 3 mW, with any ``macro_mw`` of signoff/wbh.power.toml added to its Liberty power. All 38
drew about 3.37 mW from their Liberty, so none was raised.

.. list-table::
   :header-rows: 1

   * - power model
     - power
     - s17, VDD / VSS
     - s13, VDD / VSS
   * - propagated default activity, clock gates as placed
     - 222 mW
     - 7.18% / 7.15%
     - not run
   * - propagated default activity, clock gate power shared
     - 222 mW
     - 7.18% / 7.15%
     - 15.90% / 19.28%
   * - every data net at 0.1, clock gates as placed
     - 169 mW
     - 2.40% / 4.98%
     - 9.73% / 5.33%
   * - every data net at 0.1, clock gate power shared
     - 169 mW
     - 1.78% / 1.30%
     - 4.66% / 3.42%
   * - every data net at 0.2, clock gate power shared (flow/ir_placed.tcl)
     - 184 mW
     - 2.09% / 1.97%
     - 4.70% / 3.48%
   * - sign-off command, routed, workload activity
     - 174 mW
     - 2.29% / 2.78% (s16 trial, same grid)
     - 5.00% / 5.74%

All rows but the last were run with copies of the script that differed only in these settings.

Comparison with the routed figures
----------------------------------

The placed run reads 0.2 to 0.8 points under the routed figures of the 10 um grid and 0.3 to 2.3 points under
those of s13. It tells the two grids apart, but on s13 it does so at the SRAM pins of the spine, not where the
routed check found its worst points. The worst standard cells of s13 read 20.4 mV (2.91%) on VDD at
``u_candidate.column[1171]`` (197.1, 115.0) and 15.3 mV (2.19%) on VSS at ``u_harvest_buf.line_id[0]``
(240.3, 22.4), both under the limit. The routed check put its worst points in the port band, at
``rebuffer2784`` (35.0 mV) and at the clock leaf buffer ``clkbuf_leaf_81_core_clk`` (40.2 mV). The placed run
reads 13.3 mV at ``rebuffer2784`` and at most 13.8 mV on VSS within 3 um of the leaf buffer's place, because the
band has no clock tree or hold buffers yet and its power is the estimate's. A placed reading under 3% is therefore
no assurance for the routed layout. Where it is within about 1 point of the limit, the routed check decides.

Rows at the cut ends of the M7 straps
-------------------------------------

The s19 trial (same grid, the clock tree of runs/cts_2.rst and signals off M1) failed the placed run on VDD:

.. code-block:: text

   FAIL ir placed VDD: 22.3 mV, 3.18% of 0.70 V (limit 3%), worst at (197.9640, 115.0200) rebuffer11476/VDD
   PASS ir placed VSS: 16.6 mV, 2.37% of 0.70 V (limit 3%), worst at (177.3900, 66.1500) PHY_EDGE_ROW_243_6_Right_8098/VSS

The worst fourteen pins all lie on the row at y = 115.02 um, just above the top edge of the spine's data SRAM
``u_harvest_buf.g_pair[1].g_half[1]`` (114.0 um), where timing repair had put a cluster of buffers. The core's M7
straps stop 1.5 um beyond the top and bottom edges of every macro (at 115.533 um there), so the rails of the first
two rows above the halo meet no via stack along the macro's 33 um width and are fed only from the straps beside
it. Two ways of moving the rows or the strap ends failed. A halo of 2 um at the top and bottom edges cut the rows
back, but the grid builder then ended the straps at the new halo too (116.073 um on VDD, 116.17 um on VSS, with the
first row at 116.1 um). Hard placement blockages over those rows stopped placement, because the taps stand in
them.

The pdn stage now puts a soft placement blockage over the rows between each macro's top or bottom edge and the
nearest end of a cut strap of either net, one row further, 14 in all. Global placement keeps standard cells out of
them, but the detailed placer does not heed a soft blockage, and on s20 the final layout has 250 cells in these
and the two soft blockages of the harvest channel's mouths, most of them inverters and buffers of repair and 8
clock buffers. s20 is s19 with these blockages:

.. code-block:: text

   PASS ir placed VDD: 12.7 mV, 1.81% of 0.70 V (limit 3%), worst at (230.0980, 30.8160) u_harvest_buf.u_check.u_ram/VDD
   PASS ir placed VSS: 14.8 mV, 2.12% of 0.70 V (limit 3%), worst at (177.0120, 55.3500) rebuffer11355/VSS

The routed s20 layout is judged by the sign-off command's power and ir checks in runs/signoff_4.rst.

Left out
--------

- Routed wires. Signal parasitics come from the placement estimate, and clock nets carry no wire capacitance.
- The clock tree and hold buffers. The pin load of ``core_clk`` (7.56 pF, about 3.6 mW) is driven by the port and
  counted in no cell.
- The workload's activity, for which every data net toggles 0.2 times a cycle.
- Corners. Standard cells take their SS power (Liberty at 0.63 V and 100 C) while the drop is taken against 0.7 V.
  The SRAM views are typical only. The sign-off command takes the typical corner.
- Layer resistances. The run takes the flow's (the platform's values and the M8 and M9 values that the flow
  adds), while the sign-off command takes the kit's.
- SRAM pin metal. The analysis warned that 38 VDD and 35 VSS SRAM pins have metal that no wire or via joins to a
  source (at most 3.6% of a pin's area) and took it as joined to the nearest metal inside the macro. Every SRAM's
  VDD pin is among them, that of the worst VDD point of s13 included.
- The drop of the chip's grid up to the feed points.

tests/check_ir_placed.sh was run on both written reports and passed: the check failed the copies with VSS at
3.50%, with VDD missing and with an unreadable line, failed a missing report, and passed a copy with both nets
at 1%. ``make signoff-scripts`` and ``make test-signoff-scripts`` were not run as a whole, and no routed layout
was given to the placed run. The runs table (runs/runs.csv) holds timing figures only, so this run has no row
there. On a layout with the 20 um grid the check fails, and ``make signoff-scripts`` with it.
