route_2: the 20 um harvest channel that did not close
=====================================================

Build s3 (the netlist of commit d108878 on the placement of place_3) was routed at 8 threads with the settings of
route_1 and the 20 um harvest channel, x 155.5 to 175.5 um. After the repair on the global routes, 223 gcell edges
stood over the adjusted capacity by 229 tracks and none over the real capacity. Of the 180 edges that the congestion
report lists, 82 lie in the harvest channel and 73 in the port band under the east half of the spine. Detailed
routing stopped after 21 rounds with 6 violations and no unrouted net.

Cause and fix
-------------

Five of the six violations lie at x 155.5 to 155.7 um and y 41.6 to 50.3 um, at the east edge of the lower west data
macro (``g_pair[0].g_half[0]``), inside its write-data pin field (y 39.6 to 51.8 um). That macro has its 256
write-data pins on every M4 track over 12 um of its channel edge, and the east macro across the channel has the pins
of the same nets at the same height. Each of the five involves one of the write-data nets of bits 45, 128, 179 and
223 (``net2899``, ``net2982``, ``net3033``, ``net3077``), and the other party is another of them, a write-data net
of the set-state banks (``net16148``) or a buffer net (``net15228``). The sixth is an M1 corner spacing on the tie
net of spare group 75 at (241.3, 41.2) um, under a spare OAI22.

.. code-block:: text

   violation type: Short
           srcs: net:net2982 net:net15228
           bbox = (155.5090, 42.8800) - (155.6030, 42.9120) on Layer M6
   violation type: Short
           srcs: net:net2899 net:net3033
           bbox = (155.6160, 41.6530) - (155.6400, 41.7470) on Layer M5
   violation type: Lef58SpacingEndOfLine
           srcs: net:net3077 net:net16148
           bbox = (155.6210, 50.2560) - (155.6530, 50.2800) on Layer M4
   violation type: Corner Spacing
           srcs: net:spare_75_low
           bbox = (241.3270, 41.2110) - (241.3440, 41.2180) on Layer M1

The seven nets were then removed and routed again alone on the routed layout (build s3_repair). That cleared the
shorts and spacing faults but left each of the seven nets open at one pin, four of them at the write-data pins of
the lower east data macro (x 175.5 um), one at bank 9 (x 90.2 um), one at x 114.7 um and the spare tie net at
(237.6, 43.3) um. The fix is a harvest channel of 26 um (commit 84d4176, run route_3).

.. list-table::
   :header-rows: 1

   * - figure
     - s2, netlist of b352184
     - s3, netlist of d108878
     - s3, seven nets rerouted
   * - gcell edges over the adjusted capacity
     - 263
     - 223
     - not reported
   * - tightest global route area (um)
     - (152.8, 39.9) (155.0, 42.2), 110 %
     - (287.3, 196.1) (289.6, 198.7), 105 %
     - not reported
   * - router violations
     - 0
     - 6
     - 7 opens
   * - unrouted nets
     - 0
     - 0
     - 7 with an open pin
   * - detailed route time (s)
     - 48
     - 169
     - 98

Results
-------

The netlist before d108878 (build s2) routed without violations on the same 20 um channel, with more edges over the
adjusted capacity than s3 and its tightest area in the same pin field. The 20 um channel was therefore at its limit,
and a small change of placement moved it from clean to six faults. The overflow figure of the global route did not
predict the outcome.

On the global routes of s3 setup was +22.3 ps at SS and hold +5.6 ps at FF. Detailed routing was not timed, and the
layout was not filled, streamed or extracted. Not run: the sign-off command, the floorplan check of the routed
design and every later stage. The slack figures come from the flow's own timing with the typical-only SRAM views
and are estimates.
