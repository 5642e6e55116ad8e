route_5: the core one row inside the die, and the drop on the edge rails
=========================================================================

The sign-off command's power and ir checks on the s12 layout (runs/route_4.rst), with each SRAM at its own
Liberty power, gave 174 mW and these drops:

.. code-block:: text

   fail drop/VDD: 4.7806 % (at most 3), 33.5 mV at rebuffer2781 (152.28, 15.93)
   fail drop/VSS: 56.034 % (at most 3), 392 mV at input12294 (140.859, 0)

Cause and fix
-------------

The worst VSS point was a port input buffer in the bottom row. The rail on the die's south edge had 7 via stacks to
the straps, where every other rail has one at each strap of its net, because pdngen leaves out a stack that would
stand half outside the die. The port buffers of s10 and later put a row of cells on that rail. The core now starts one
row (0.27 um) above the die's south edge and ends one row below its north edge, and the wings stand one row lower,
rounded to the M4 track grid. A first try that left the wings off that grid stopped detailed routing with no access
point on 4,448 bank pins. The die stays 357.696 x 198.720 um, and the supply pins are now the M9 straps alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - s12
     - s13
   * - VDD drop
     - 4.78% (33.5 mV)
     - 5.00% (35.0 mV)
   * - VSS drop
     - 56.0% (392 mV)
     - 5.74% (40.2 mV)
   * - setup WNS at SS, flow extraction (ps)
     - +48.2
     - +42.6
   * - hold WNS at FF (ps)
     - +8.9
     - +6.3
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - least SRAM lead, SS / FF, routed (ps)
     - 76.6 / 43.0
     - 81.9 / 45.6

Both drops still miss 3%. Their worst points lie in the port band under the spine (y under 20 um), where the port
registers, port buffers and hold buffers are densest and the nearest feed points are 20 um away on the M9 straps.
This is open in signoff/pending. The drops are estimates, since the SRAMs' power is only what their Liberty states.
Not run on s13: the DRC deck, LVS and the rest of the whole sign-off.
