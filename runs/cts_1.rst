cts_1: clock trees and the SRAM clock taps
==========================================

The placed design of place_2 (with the stacked macros 0.384 um apart, see route_1) was given its clock trees at 8
threads. The register tree of core_clk is built with the 38 SRAM clock pins taken off the clock, from BUFx12f,
BUFx8 and BUFx6f cells on M5 wire estimates, with a skew limit of 30 ps. fab_clk gets its own tree of 7 buffers
for 52 sinks. Each SRAM is then clocked from a buffer tapped into the register tree ahead of the leaves, so that
it leads the registers within 30 um of its clock pin by 80 ps at SS and 40 ps at FF.

Cause and fix
-------------

The first run read the constraints only once, before the tree. The port delays then counted from an ideal clock
while the registers saw 300 ps of latency, and hold repair met scan_in[7] at -387.6 ps and put in 14,693 hold
buffers. The stage now sets ``::clock_tree_built`` and reads the functional constraints again after the tree, so
that the port delays count from the registers' mean arrival. Hold repair then needed 3,820 buffers, most of them
on the inputs, whose minimum delay of 0 meets the late capture edge.

The tap point was tried four ways. The table gives the least SRAM lead, the register skew and the largest
distance of a port register from the mean arrival, all after the stage's repairs, at SS (FF in brackets).

.. list-table::
   :header-rows: 1

   * - tap
     - least SRAM lead (ps)
     - register skew (ps)
     - port register spread (ps)
   * - buffer at the SRAM, input on the nearest register's chain
     - 76.2 (41.5)
     - 65.5 (52.3)
     - 52.9 (38.3)
   * - buffer at the driver of the tapped net
     - -66.5 (-158.7)
     - 16.3 (18.2)
     - 6.9 (7.5)
   * - buffer at the chain's own buffer on the tapped net
     - -41.9 (-124.3)
     - 17.4 (18.4)
     - 6.8 (7.3)
   * - buffer at the SRAM, input on a tree net within 15 um (kept)
     - 72.2 (38.0)
     - 63.7 (61.4)
     - 37.3 (33.9)

A long wire from a high tree net to the SRAM slows every register below that net (the lanes came 50 ps late in
the first way). A long wire behind the new buffer costs the SRAM its lead instead (the second and third ways,
where the corner banks climbed to the root). The kept way looks for tree nets with a pin within 15 um of the SRAM's
clock pin, doubling the radius up to 120 um, and keeps the net with the least measured lead that meets both
offsets. Banks 29, 30 and 31, in the north-east corner, found no such net and hang on the earliest net of the
tree, with a lead of 242 ps at SS. The limit of 5% of the period (41.7 ps) on the port registers holds at both
corners.

Results
-------

.. code-block:: text

   sram_lead_slow 72.2        (u_bank_27, 6 nets tried)
   sram_lead_fast 38.0
   register_latency_slow min 365.8 mean 406.7 max 429.5 skew 63.7
   register_latency_fast min 212.3 mean 251.1 max 273.7 skew 61.4
   port_registers_slow 1643 mean 389.8 spread 37.3 limit 41.7
   port_registers_fast 1643 mean 237.9 spread 33.9 limit 41.7
   u_bank_3.u_ram/addr_in[7] (fakeram_256x64)  hold slack at FF 34.1, the least of 3,564 SRAM input pins, none below 0

Setup after the stage's repairs is -189.1 ps at SS (orn_valid to u_scan_sched.orn_ready), with the SRAM inputs of
the harvest data macros next, and -6.0 ps at FF. Hold is +5.4 ps at FF and +14.7 ps at SS, after 2,732 hold
buffers. The stage takes about 2 minutes.

Left open: two banks lead by 72 ps at SS and 38 ps at FF, short of the 80 and 40 ps aimed at, and the three
corner banks and two harvest data macros lead by 200 ps or more, which costs setup on their inputs. Hold repair
covers the SRAM inputs in every case. The SRAM figures rest on the typical-only fakeram views and are estimates.
