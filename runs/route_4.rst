route_4: scan enable, spare ties, SRAM clock taps, port buffers and macro via stacks
====================================================================================

Eight layouts (s5 to s12) of one netlist, the frozen RTL's (86,552 cells, 21,920 registers), each taken from the
floorplan to the merged GDS with 8 threads. Each changed one thing that the run before had shown. The figures
come from the flow's own reports, and the slack is from its own extraction with the typical-only SRAM views, so
it is an estimate.

Cause and fix
-------------

Lane clock gates (s5). The 32 lane gates shared one scan enable buffer at their centroid, and 12 of their SE pins
were over the 320 ps slew limit by up to 50.4 ps (s4). The gates are now grouped by lane channel, four to a
buffer. The change also emptied the list of scan flop enables, so from s5 to s8 every scan flop's SE pin was
left undriven. The own scan shift check failed all 16 chains and the four-state reset check found the control
outputs unknown on the routed netlist, while the router, timing and equivalence reports showed nothing. s9
buffers the flops again (21,946 pins through three levels).

Spare ties (s7). The only router marker of s3 and of s6 was a corner spacing on M1 of a spare group's tie net
(``spare_75_low``, ``spare_93_low``), where M1 jumpers joined neighbouring input pins of one spare gate. The
inputs of each gate now alternate between two tie cells. Every later layout routed with no marker.

SRAM clock taps (s7 to s11). After the repairs and routing the SRAM lead fell by up to 10 ps from the value at
which its tap was chosen (``u_bank_4``: 29.8 ps at FF in s5). A 15 ps margin on every tap (s7) sent the upper
data macros to taps over 200 ps ahead at SS, and their chip-enable inputs missed setup by 29.6 ps after routing.
Taps are now ranked (margin within the 120 ps ceiling first), and a tap that still leads by more than the
ceiling gets buffers beside the SRAM pin while the fast corner keeps 55 ps (s11: one buffer each for the two
upper data macros, about 100 ps at SS and 79 ps at FF).

Port buffers (s10). The whole sign-off of s9 (runs/signoff_1.rst) found 24 ports meeting logic with no buffer.
The placement stage now buffers every signal port first (956 input and 699 output buffers). The repair then put
inverter pairs behind two scan input buffers, which the floorplan check now follows.

Macro via stacks (s12). The sign-off DRC of s9 found 30 M6.W.2 markers, one at each via stack from a macro's M5
straps to an M8 strap, whose M6 landing was 1.536 um tall against the 0.64 um width limit. The stacks now have
four rows of cuts, with a 0.288 um landing.

.. code-block:: text

   s6  route: 1 violations, 0 unrouted nets        Corner Spacing  net:spare_93_low  M1
   s7  u_harvest_buf.read_groups[12] -> g_pair[0].g_half[1].u_data.u_ram/ce_in   -29.6 ps
   s8  FAIL scan shift: 0 of 16 chains, 1522 shifts at 10 ns
   s12 route: 0 violations, 0 unrouted nets
   s12 PASS scan shift: 16 of 16 chains, 1522 shifts at 10 ns, 4 s
   s12 PASS sram lead SS: least 76.6 ps (u_bank_5.u_ram/clk), limit 72 ps, none short

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - router markers
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - least SRAM lead SS / FF after the tree (ps)
     - scan shift
   * - s5
     - gate enables by channel
     - 0
     - +8.6
     - +9.0
     - 70.3 / 29.8
     - fails
   * - s6
     - 15 ps tap margin
     - 1
     - +26.9
     - +9.0
     - 89.0 / 52.8
     - fails
   * - s7
     - two tie cells per spare group
     - 0
     - -29.6
     - +7.1
     - 85.9 / 50.4
     - fails
   * - s8
     - tap ranks
     - 0
     - +32.6
     - +8.8
     - 93.7 / 55.1
     - fails
   * - s9
     - flop enables restored, rank by the nearer offset
     - 0
     - +16.4
     - +4.3
     - 88.5 / 47.5
     - passes
   * - s10
     - port buffers
     - 0
     - -15.2
     - +9.3
     - not recorded
     - not run
   * - s11
     - delay buffers on taps over the ceiling
     - 0
     - +3.8
     - +9.8
     - 69.7 / 40.0
     - not run
   * - s12
     - four-row macro via stacks
     - 0
     - +48.2
     - +8.9
     - 77.2 / 42.3
     - passes

The s10 miss was the SEC-DED decode (``merge_data`` to ``out_uncorrectable``, -15.2 ps), which met in every other
layout. It is the path with the least margin of the RTL, and the final slack moved by up to 43 ps between global
route and extraction over these layouts, so it stays the first path to watch. The SRAM lead after the tree is
measured again on the routed layout by the own clock check (s12: 76.6 ps at SS and 43.0 ps at FF).

s12 has 106,253 standard cells (SLVT 7.4%), a design area of 45,968 um2 (65% of the core), 135 spare groups (2.31%
of the cell area, farthest core point 23.6 um), 16 chains (15 of 1,457 or 1,458 flops and one of 52), and the port
registers of ``core_clk`` within 29.7 ps of their mean arrival at SS against 41.7. Not run on s9 to s12 by the flow
itself: DRC, LVS and IR drop, which the whole sign-off runs.
