route_6: layouts s20 to s23, the grid at 10 um
==============================================

s20 to s23 are the layouts that follow s13 (route_5), and s23 is the one kept. Each takes the frozen netlist
(build/s3_synth) through every stage at 8 threads with the changes that the whole sign-off run on s13 called for (runs/signoff_3.rst):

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
  cell's nets again (it was not needed on s20 to s23);
- from s21 on, a root buffer (BUFx12f) beside the ``scan_en`` port at the top of the scan enable tree;
- from s22 on, slew and capacitance repaired at placement with 15% and 10% of each limit held back;
- on s23, slew and capacitance repaired again on the global routes' parasitics, with the same margins.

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

The sign-off electrical check on s21 (in a whole run that was then stopped) still found 10 pins over the limit, by
up to 15.6 ps (rebuffer13761/A, 0.3356 ns). They sit behind an INVx1 that repair had put into the scan enable tree
at placement to drive nine inverters, and whose slew the placement estimate had under the limit. s22 holds 15% of
each slew limit back in that repair. Its whole sign-off run (runs/signoff_4.rst) still found 10 pins over, by
2.7 ps (rebuffer14085/A, 0.3227 ns, behind rebuffer14084). Nets under case analysis get no repair from the
timing stages after placement, so s23 repairs slew and capacitance once more on the global routes' parasitics
(8 slew violations found at the margin, 6 cells resized, 2 buffers put in).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - s13
     - s21
     - s22
     - s23
   * - setup WNS at SS after placement, ideal clocks (ps)
     - -23.8
     - -27.0
     - -25.7
     - -25.7
   * - setup WNS at SS after the clock tree (ps)
     - -54.0
     - -61.6
     - -62.1
     - -62.1
   * - setup WNS at SS after global route (ps)
     - +30.4
     - +12.5
     - +23.4
     - +21.0
   * - setup WNS at SS after routing (ps)
     - +42.6
     - +24.0
     - +32.9
     - +35.0
   * - hold WNS at FF after routing (ps)
     - +6.3
     - +6.7
     - +8.9
     - +8.8
   * - least SRAM lead after the tree, SS / FF (ps)
     - 84.3 / 46.2
     - 105.7 / 57.1
     - 107.7 / 56.5
     - 107.7 / 56.5
   * - least hold slack at an SRAM input at FF (ps)
     - not recorded
     - 48.9
     - 49.1
     - 49.1
   * - gcell edges over the adjusted capacity (none over the real one)
     - 329
     - 347
     - 319
     - 319
   * - wire length (m), of it on M1 (um)
     - 1.035, 2,840
     - 1.054, 0
     - 1.045, 0
     - 1.044, 0
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - standard cells after routing, SLVT share
     - 104,996, 4.2%
     - 107,079, 3.3%
     - 106,543, 4.6%
     - 106,525, 4.4%
   * - cell area after routing (um2), utilisation
     - 45,872, 65%
     - 46,073, 65%
     - 46,003, 65%
     - 46,011, 65%
   * - static drop of the placed layout, VDD / VSS (own check)
     - 4.70% / 3.48%
     - 1.81% / 2.11%
     - 1.81% / 2.12%
     - 1.81% / 2.12%
   * - flow time, all stages (s)
     - 402
     - 352
     - 242
     - 349

Every layout from s20 on has 135 spare groups (2.30% of the standard-cell area, farthest core point 23.6 um).
s22 and s23 are the same up to global route.

The placed setup WNS stays within 5% of the period (41.7 ps). The whole sign-off run on s22 and the partial run on s23 are recorded in
runs/signoff_4.rst.
