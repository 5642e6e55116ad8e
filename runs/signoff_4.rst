signoff_4: the whole sign-off run on s22, and checks on s23
==========================================================

The sign-off command ran every check of ``signoff/wbh.toml`` in both modes on the s22 layout (runs/route_6.rst),
at 6 cores and with ``--record``, from commit 1bed9e5 with an empty signoff/pending:

.. code-block:: text

   signoff run signoff/wbh.toml -D synth=build/s3_synth -D flow=build/s22_flow -j 6 --record --out build/signoff/s22_rec

@S22_RESULT@

Electrical
----------

The failing pins all lie in the scan enable tree, behind one inverter that repair put in at placement:

.. code-block:: text

   rebuffer14085/A                         0.320000    0.322740   -0.002740 (VIOLATED)
   rebuffer14093/A                         0.320000    0.322740   -0.002740 (VIOLATED)
   rebuffer14086/A                         0.320000    0.322629   -0.002629 (VIOLATED)

``scan_en`` is a constant under the case analysis of both modes, so the timing stages after placement never
repair its nets, and the placement's estimate had left 15% of the limit in hand. s23 repairs slew and
capacitance once more on the global routes' parasitics (runs/route_6.rst). The sign-off command's electrical and
slack checks on s23 then pass:

.. code-block:: text

   signoff run signoff/wbh.toml -D synth=build/s3_synth -D flow=build/s23_flow -j 4 --only slack,electrical,clocks --out build/signoff/s23_part
   PASS  electrical   13 of 13 items passed, 1310 s
   PASS  slack        36 of 36 items passed, 1316 s
@S23_CLOCKS@

Static drop
-----------

.. code-block:: text

   fail drop/VSS: 3.0674 % (at most 3), 21.5 mV at clkbuf_8_4_0_core_clk (176.85, 22.41)
   VDD  Percentage drop  : 2.71 %

The worst VSS point is a BUFx12f of the clock tree in the mouth of the harvest channel, 1 um west of the east data
column. The M7 VSS strap at x = 177.228 um (0.544 um wide) reaches 12 nm into the 1 um halo of that column, so the
grid builder cut it along the column from 18.66 to 115.26 um, and the channel's east 10 um have no VSS stack
(the VDD strap at 152.228 um is cut the same way at the west column). The drop stays in signoff/pending. A grid
that keeps its straps out of the halos in the harvest channel is the next change, and it moves the placement, so
it waits for the next layout. On s23, which is s22 up to global route:

.. code-block:: text

   signoff run signoff/wbh.toml -D synth=build/s3_synth -D flow=build/s23_flow -j 2 --only power,ir --out build/signoff/s23_ir
   PASS  power        4 of 4 items passed, 1088 s
   FAIL  ir           1 of 2 items passed, 1671 s
           fail drop/VSS: 3.0873 % (at most 3), 21.6 mV at clkbuf_8_4_0_core_clk (176.85, 22.41)
   VDD  Percentage drop  : 2.72 %
   figures: power_mw=175.9

That run was started before the drop was listed in signoff/pending, so it ends FAIL where the listed row would
make it OPEN.

Figures
-------

Setup and hold are the worst over both modes, from the slack check's reports. Power is the sum of the power
check's instance table under the workload.

.. list-table::
   :header-rows: 1

   * - figure
     - s13 (runs/signoff_3.rst)
     - s22
     - s23
   * - setup slack at SS (ps)
     - +43.7
     - +39.1
     - +41.2
   * - hold slack at FF (ps)
     - +8.8
     - +8.7
     - +8.9
   * - slew, capacitance, fanout, port buffers
     - ``prb_ready`` unbuffered
     - 10 pins over the slew limit
     - pass
   * - static drop, VDD / VSS
     - 5.00% / 5.74%
     - 2.71% / 3.07%
     - 2.72% / 3.09%
   * - power under the workload
     - 174.4 mW
     - 175.9 mW
     - 175.9 mW
   * - DRC
     - 3 markers of V0.M1.AUX.3
     - pass
     - not run

Not run on s23: the checks other than slack, electrical, clocks, power and ir. s23 differs from s22 only from
global route on (the second slew repair), so its placement, grid and netlist function are those that the whole run
judged on s22. The project's own checks ran on s23 in the fresh-clone run of ``make ci`` (README).
