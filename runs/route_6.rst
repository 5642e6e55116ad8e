route_6: layouts s20 and s21, the grid at 10 um
===============================================

s20 and s21 are the layouts that follow s13 (route_5), and s21 is the one kept. It takes the frozen netlist (build/s3_synth) through every stage at 8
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
  cell's nets again (it was not needed on s20 or s21);
- on s21 only, a root buffer (BUFx12f) beside the ``scan_en`` port at the top of the scan enable tree.

The whole sign-off run on s20 was stopped once its timing and layout checks had reported, because its electrical
check failed on the slew of the ``scan_en`` port net:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 26 pins over; worst scan_en_buffer_3_2/A 0.3737 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed    (VDD 2.70%, VSS 2.96%)
   PASS  drc          3 of 3 items passed

``scan_en`` is a constant under the case analysis of both modes, so repair never sizes or buffers its nets. On
s20 the port drove the three top buffers of the scan enable tree and two buffers of global placement across the
die, and the router's slower M2 and M3 runs took the far pins over 0.32 ns. The flow's own report showed the same
pins from global route on. s21 hangs the tree on one root buffer 2 um from the port, and its global route and final
reports list no slew, capacitance or fanout violation. The V0.M1.AUX.3 markers of s13 did not come back on s20,
whose router wires keep off M1.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - s13
     - s20
     - s21
   * - setup WNS at SS after placement, ideal clocks (ps)
     - -23.8
     - -34.6
     - -27.0
   * - setup WNS at SS after the clock tree (ps)
     - -54.0
     - -53.2
     - -61.6
   * - setup WNS at SS after global route (ps)
     - +30.4
     - +17.1
     - +12.5
   * - setup WNS at SS after routing (ps)
     - +42.6
     - +22.8
     - +24.0
   * - hold WNS at FF after routing (ps)
     - +6.3
     - +9.5
     - +6.7
   * - least SRAM lead after the tree, SS / FF (ps)
     - 84.3 / 46.2
     - 108.9 / 59.0
     - 105.7 / 57.1
   * - least hold slack at an SRAM input at FF (ps)
     - not recorded
     - 54.2
     - 48.9
   * - gcell edges over the adjusted capacity
     - 329
     - 392
     - 347 (none over the real one)
   * - wire length (m), of it on M1 (um)
     - 1.035, 2,840
     - 1.048, 0
     - 1.054, 0
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
     - 0, 0
   * - slew, capacitance or fanout violations in the final report
     - 0
     - 6 (``scan_en``)
     - 0
   * - standard cells after routing, SLVT share
     - 104,996, 4.2%
     - 106,835, 2.7%
     - 107,079, 3.3%
   * - cell area after routing (um2), utilisation
     - 45,872, 65%
     - 46,046, 65%
     - 46,073, 65%
   * - spares
     - 135 groups, 2.30%, 23.6 um
     - 135 groups, 2.30%, 23.6 um
     - 135 groups, 2.30%, 23.6 um
   * - static drop of the placed layout, VDD / VSS (own check)
     - 4.70% / 3.48%
     - 1.81% / 2.12%
     - 1.81% / 2.11%
   * - flow time, all stages (s)
     - 402
     - 254
     - 352

The placed setup WNS stays within 5% of the period (41.7 ps). The whole sign-off run on s21 is recorded in
runs/signoff_4.rst.
