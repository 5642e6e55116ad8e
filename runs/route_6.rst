route_6: layout s20, the grid at 10 um
======================================

s20 is the layout that follows s13 (route_5). It takes the frozen netlist (build/s3_synth) through every stage at 8
threads with the changes that the whole sign-off run on s13 called for (runs/signoff_3.rst):

- M7 feed straps and M8 straps at 10 um for each net, with M9 at 20 um as before, for the static drop
  (runs/ir_1.rst);
- soft placement blockages over the rows between a macro's top or bottom edge and the cut ends of the M7 straps,
  whose rails meet no via stack along the macro (runs/ir_2.rst);
- the SRAM clock lead asked of the tree builder as a pin latency of -120 ps, in place of taps on the finished tree,
  which fell short once the new grid moved the placement (runs/cts_2.rst);
- every buffer that meets a port kept out of repair, so that the buffer that timing-driven global placement put on
  ``prb_ready`` stays;
- signals routed on M2 to M7, since the V0.M1.AUX.3 markers of s13 sat where router wires on M1 joined input pins;
- a last round of the router that mirrors a cell holding a violation on one of its own nets and routes only that
  cell's nets again (it was not needed on s20).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - s13
     - s20
   * - setup WNS at SS after placement, ideal clocks (ps)
     - -23.8
     - -34.6
   * - setup WNS at SS after the clock tree (ps)
     - -54.0
     - -53.2
   * - setup WNS at SS after global route (ps)
     - +30.4
     - +17.1
   * - setup WNS at SS after routing (ps)
     - +42.6
     - +22.8
   * - hold WNS at FF after routing (ps)
     - +6.3
     - +9.5
   * - least SRAM lead after the tree, SS / FF (ps)
     - 84.3 / 46.2
     - 108.9 / 59.0
   * - gcell edges over the adjusted capacity
     - 329
     - 392 (none over the real one)
   * - wire length (m), of it on M1 (um)
     - 1.035, 2,840
     - 1.048, 0
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - standard cells after routing, SLVT share
     - 104,996, 4.2%
     - 106,835, 2.7%
   * - cell area after routing (um2), utilisation
     - 45,872, 65%
     - 46,046, 65%
   * - spares
     - 135 groups, 2.30%, farthest point 23.6 um
     - 135 groups, 2.30%, farthest point 23.6 um
   * - static drop of the placed layout, VDD / VSS (own check)
     - 4.70% / 3.48%
     - 1.81% / 2.12%
   * - flow time, all stages (s)
     - 402
     - 254

The placed setup WNS stays within 5% of the period (41.7 ps). The whole sign-off run on s20 is recorded in
runs/signoff_4.rst.
