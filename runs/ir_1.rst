ir_1: where the static drop of the s13 layout sits, and a trial grid
=====================================================================

The sign-off command's ir check on the s13 layout (runs/route_5.rst) gave 5.00% on VDD and 5.74% on VSS against
3%. Its voltage map puts the worst cells in the port band under the spine and in the channels between the spine's
macros, and it puts every VSS cell at least 3.8 mV above ground. The 38 SRAMs draw 127.6 mW of the 174 mW, and
the cells of the port band (y under 20 um) only 7.3 mW, so the drop is not a matter of local power density.

What-if analyses
----------------

To find the resistive part, OpenROAD's ``analyze_power_grid`` was run on the database that the ir check exported
from the s13 layout, with each instance at the power that the check's power step gave it, the same layer
resistances, and boxes on the M9 straps at the points of signoff/wbh.power.toml. With the grid as built it gave
the check's own 40.2 mV on VSS. The grid was then removed and rebuilt with other pitches on the same placement.
These are estimates for choosing the next grid, not sign-off figures, and the scripts are not part of the project.

.. list-table::
   :header-rows: 1

   * - grid (pitch for each net), feeds
     - VDD
     - VSS
   * - s13: M7, M8, M9 at 20 um, point feeds
     - 35.0 mV (5.00%)
     - 40.2 mV (5.74%)
   * - s13 grid, each feed spread over 16 um of its strap
     - 32.0 mV (4.57%)
     - 20.2 mV (2.89%)
   * - M8 at 10 um, M7 and M9 at 20 um, point feeds
     - 25.5 mV (3.64%)
     - 26.5 mV (3.79%)
   * - M8 at 5 um and 2.0 um wide, M7 and M9 at 20 um, point feeds
     - 24.4 mV (3.49%)
     - 21.2 mV (3.03%)
   * - M7 and M8 at 10 um, M9 at 20 um, point feeds
     - 16.6 mV (2.37%)
     - 19.4 mV (2.77%)
   * - M7 and M8 at 10 um, M9 at 20 um, feeds over 16 um
     - 14.7 mV (2.10%)
     - 14.5 mV (2.07%)
   * - M8 and M9 straps 2.0 um wide, feeds over 16 um, otherwise s13
     - not run
     - 20.0 mV (2.86%)

The M8 and M9 mesh is not what limits the drop. The distance from a cell to the nearest via stack does: the rails
are 18 nm wide on M1 and M2 (about 28 ohm/um in parallel), and with M7 feed straps 20 um apart for each net a rail
point can lie 10 um from its stack. Halving the M7 pitch brings both rails under 3% with the feed points as they
are. With point feeds VSS drops more than VDD. Its M8 straps lie 5.8 um from the feed rows, against 4.2 um for
VDD, and spreading each feed over 16 um of its strap, which covers that run, halves the VSS drop while the worst
VDD point barely moves.

Trial layout
------------

A layout with M7 and M8 at 10 um for each net (not landed) moved the placement, because the extra M7 straps take
11% of that layer's tracks:

- detailed routing left one M1 corner-spacing violation on the pin B2 of an AOI221x1 that abuts an INVx1;
- two rounds of padding those cells and routing every net again cleared it, but raised the wire length from
  1.043 to 1.097 m and the setup WNS at SS from +21.4 ps at global route to -46.7 ps;
- the clock tree gave u_bank_22.u_ram a lead of 61.5 ps at SS and 25.5 ps at FF, under the 40 ps that the fast
  corner needs.

The cause of the short lead was found on that database. Twelve SRAM clock buffers hang on one tree net
(clknet_2_2__f_core_clk) and are chosen one after the other, and each one added slows the net for those tapped
before it. Taking u_bank_21's buffer off the net alone made u_bank_22's clock 9.5 ps later at SS. A second trial
(s15, also not landed) took at most three SRAM buffers on a tree net, kept the port buffers out of repair and
mirrored the cell of a last router violation, routing only that cell's nets again:

.. list-table::
   :header-rows: 1

   * - figure
     - s13
     - s14
     - s15
   * - setup WNS at SS after placement (ps)
     - -23.8
     - -23.7
     - -40.9
   * - least SRAM lead after the tree, SS / FF (ps)
     - 84.3 / 46.2
     - 61.5 / 25.5
     - 45.9 / 11.7
   * - router violations after the first pass
     - 0
     - 1
     - 0
   * - setup WNS at SS after routing (ps)
     - +42.6
     - -46.7
     - +5.2

Mirroring the cell was tried on the s14 database as well: the one violation went, with no open net, and the wire
length did not change (1.043 m). The limit of three taps a net made the leads worse, because the SRAMs then took
nets that lead by less. The s13 layout therefore stays, and the drop stays open in signoff/pending with this
cause. The next layout needs a tap pass that measures every SRAM's lead again once all buffers hang on the tree,
before the grid at 10 um can land.

A third trial (s16, not landed) kept the grid at 10 um and the port buffers out of repair, dropped the limit of
taps a net, and measured every SRAM's lead again once all buffers hung on the tree, tapping those short of their
offsets again in up to two passes. Its routed layout gave setup +18.6 ps at SS and hold +10.2 ps at FF in the
flow, no router violation, and SRAM leads of at least 115.2 ps at SS and 81.4 ps at FF. The sign-off command's
checks on it (power, ir, electrical, grid, placement, macros) gave:

.. code-block:: text

   ir  VDD  Worstcase IR drop: 1.61e-02 V  Percentage drop: 2.29 %
   ir  VSS  Worstcase IR drop: 1.95e-02 V  Percentage drop: 2.78 %
   fail slew/func/SS: 27 pins over; worst sram_clock_buffer_19/A 0.4184 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: prb_ready

The grid at 10 um meets the drop limit on a routed layout. The second pass tapped SRAMs onto nets far up the
tree, whose long stubs break the clock slew limit, and ``prb_ready`` still met logic: timing-driven global
placement buffers that port first (rebuffer8446 on s13 and s16), so the port buffer stage adds none there, and
the do-not-touch mark, given only to the buffers that stage adds, missed it. s13 stays.

Before routing
--------------

The specification asks for an IR run on the placed design before routing. The sign-off command's power and ir
checks were run on the placed s13 design (``-D stage=7_place``, ``--only power,ir``) and stopped before judging:

.. code-block:: text

   ERROR power  error run: extraction found no routed net; see .../parasitics/SS.log
   ERROR ir     error run: extraction found no routed net; see .../parasitics/SS.log
   [WARNING RCX-0107] Nothing is extracted out of 102406 nets!

Both checks need a routed layout, so the drop is judged on routed layouts only (s9, s12, s13 and the s16 trial).

