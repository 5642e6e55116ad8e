grid_5600: power grid of the DDR5-5600 grade
============================================

The grade runs core_clk at 1.4 GHz on the layout settings of release 1.0. Its power rises to about 205 to 215 mW,
and scaled from release 1.0's sign-off the VSS drop of the port band reached 3.02%. This record sizes the grid for
215 mW with the port band at 1.25 times its current at 1.2 GHz. All runs were made on 2026-12-26 from the grade's
synthesis of the same day (``make g5600-synth``, 88,335 cells).

Runs
----

.. code-block:: text

   make g5600-place
   make g5600-ir-placed
   signoff run signoff/wbh_5600.toml --early build/g5600/flow/7_place.def -j 3 --out build/g5600_early
   signoff run signoff/wbh_5600.toml --only grid -D stage=7_place --out build/g5600_grid
   python3 scripts/power_sources.py --def build/g5600/flow/7_place.def --stage placed --sram-mw 3.5 \
       --period-ns 0.7143 --liberty $FLOW_HOME/platforms/asap7/lib/NLDM/{fakeram_256x64,fakeram7_64x256,fakeram7_128x64}.lib \
       --out signoff/wbh_5600.power.toml

The grade has no routed layout yet, so the grid check was given the placed DEF through ``-D stage=7_place``. The
release grid on the grade was placed and estimated in build/g5600_before with the same make targets, the grade's
variables and a layout settings file that sources flow/config.tcl and sets only ``sram_floor_mw`` to 3.5.

The placed estimate puts only 11.5 mW in the port band, against 15.4 mW under the workload of run signoff_7 at
1.2 GHz, and it reads the port band below 1% on both grids. So the grid was also judged on what-if runs that are
not part of the project:

- A script read release 1.0's routed layout (signoff_7), removed its supply wires, built the grid of
  flow/pdn.tcl with the settings under test, set every instance to its power in the sign-off's
  power/instances.tsv, and ran the router's grid analysis with the feed points of the power settings. For the
  grade, the SRAMs took their Liberty power at 714.3 ps (internal power times 834/714.3), the cells whose centre
  lies below y = 20 um 1.25 times their power, and the other cells' dynamic power 1.444 times, which makes
  215.0 mW with 19.25 mW in the port band.
- The same script wrote the layout with the grade's grid, and the sign-off command's ir check ran on it with
  release 1.0's configuration and workload at 1.2 GHz:
  ``signoff run signoff/wbh.toml --only ir -D flow=build/whatif_rel3 -j 4 --out build/whatif_rel3_ir``.
- A copy of flow/ir_placed.tcl raised the estimate's own port band by 1.0714 (1.25 over 1.4/1.2) and by 1.25.

Cause
-----

Release 1.0's grid on the release layout, at 215 mW with the port band at 1.25 times:

.. code-block:: text

   VDD: worst 17.05 mV (2.44%) at (153.76, 76.14) rebuffer9886; port band worst 16.74 mV (2.39%) at (147.82, 17.82) rebuffer3051
   VSS: worst 16.42 mV (2.35%) at (176.63, 66.69) clkbuf_leaf_8_core_clk; port band worst 13.52 mV (1.93%) at (152.09, 12.15) _096680_

The port band points are those of run signoff_7. The drop there was split by setting the resistance of one part
after another close to zero:

.. list-table::
   :header-rows: 1

   * - part
     - VDD at (147.82, 17.82)
     - VSS at (152.09, 12.15)
   * - M8 and M9 mesh
     - 6.2 mV
     - 4.7 mV
   * - M7 strap
     - 1.8 mV
     - 1.1 mV
   * - vias from M2 to M9
     - 4.1 mV
     - 3.9 mV
   * - rails
     - 4.6 mV
     - 3.8 mV

The VSS point lies between the VSS M7 straps at x = 146.88 and 154.26 um, halfway between their M8 crossings at
y = 6.97 and 16.97 um. The VDD point lies between the VDD M7 straps at x = 142.47 and 151.28 um under the west data
column, near their top ends at 18.93 um and 5.9 um above their last VDD M8 crossing at y = 11.97 um.

On the same layout and power at 1.2 GHz the router's grid analysis read VSS 10.8 mV at the VSS point, where the
sign-off command read 17.3 mV (signoff_7). Over the core the sign-off read VSS 1.9 to 5.7 mV higher at nine in ten
pins (7.5 mV in the port band under the spine) and VDD 0.2 to 0.6 mV higher. In its ir/VSS.current.csv the M9
segment just above each of the 90 VSS feed points carries the feed's current and the one just below carries none,
so every VSS feed reached the mesh through the VSS M8 strap 6.7 um above it. The VDD strap stood 1.7 um above the
feed rows.

Fix
---

From the core's south edge up to y = 23.47 um the M8 straps of each net stand 5 um apart, 1.4 um wide
(``band_mesh_pitch``, ``band_mesh_width``, ``band_mesh_top``). Above that the straps stand in pairs, VDD at
0.6 um and VSS at 3.4 um above each feed row (``mesh_spacing``, ``mesh_offset``), still 10 um apart for each net.
The band's straps at 20.97 and 23.47 um serve the first feed row in the same way.

A second set of M8 straps laid between the regular ones was dropped by the grid generator without a message
wherever a strap stood less than 1.5 um from a 1.6 um strap, and a regular strap 2.0 um from a band strap was
dropped too, while one at 2.5 um was kept. So the band replaces the regular straps under it, and the regular
straps start 2.5 um or more above it.

The macros' grid halo is 0.9 um (``macro_grid_halo``). With 1 um, the stack of the VDD rail at y = 115.02 um above
the data columns would reach 0.007 um into the halo, so the VDD straps over the columns began at 115.533 um and the
cells of that row drew VDD along the rail from the channels. They now begin at 114.993 um.

.. list-table::
   :header-rows: 1

   * - release layout, 215 mW, port band at 1.25 times
     - release grid
     - grade grid
   * - VDD, worst
     - 17.05 mV at (153.76, 76.14)
     - 17.10 mV, the same point
   * - VDD, port band
     - 16.74 mV at (147.82, 17.82)
     - 14.16 mV at (154.44, 9.72)
   * - VDD at (152.50, 115.02), clock leaf buffer above the data column
     - 15.88 mV
     - 7.01 mV
   * - VSS, worst
     - 16.42 mV at (176.63, 66.69)
     - 16.54 mV, the same point
   * - VSS, port band
     - 13.52 mV at (152.09, 12.15)
     - 11.79 mV, the same point

The sign-off command's ir check on the release layout with the grade's grid, at 1.2 GHz:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1698 s
   drop/VDD  1.6043 % (at most 3), 11.2 mV at rebuffer9809 (153.873, 76.14)
   drop/VSS  1.624 % (at most 3), 11.4 mV at rebuffer2743 (156.708, 9.99)

against 1.7877% and 2.472% in signoff_7. The router's analysis of the grade's grid rose from 9.43 to 11.79 mV at
the VSS port band point and from 12.01 to 17.10 mV at the worst VDD point between 1.2 GHz and the grade's power,
so the sign-off's figures would be about 14 mV (2.0%) and 16 mV (2.3%) at 215 mW, an estimate that no sign-off
run checked. Two earlier grids were run the same way. The band alone, with the regular
straps evenly spaced, read 1.68% and 2.32% (16.2 mV at the same VSS point). A mesh at 5 um and 1.4 um over the
whole core read 1.63% and 1.52%.

Placed estimate
---------------

.. code-block:: text

   release grid:
   PASS ir placed VDD: 15.0 mV, 2.15% of 0.70 V (limit 3%), worst at (230.0980, 30.8160) u_harvest_buf.u_check.u_ram/VDD
   PASS ir probed VDD: 20.5 mV, 2.93% of 0.70 V (limit 3%), worst at (138.1100, 115.0200) ir_probe_VDD_0/VDD, with 30.0 uW at each of 60 weak rail points
   PASS ir placed VSS: 11.2 mV, 1.60% of 0.70 V (limit 3%), worst at (230.0980, 30.4320) u_harvest_buf.u_check.u_ram/VSS
   PASS ir probed VSS: 15.8 mV, 2.25% of 0.70 V (limit 3%), worst at (249.3180, 39.1500) ir_probe_VSS_1/VSS, with 30.0 uW at each of 60 weak rail points
   grade grid:
   PASS ir placed VDD: 13.4 mV, 1.91% of 0.70 V (limit 3%), worst at (230.0980, 52.8000) u_harvest_buf.u_state.u_ram/VDD
   PASS ir probed VDD: 13.4 mV, 1.92% of 0.70 V (limit 3%), worst at (230.0980, 52.8000) u_harvest_buf.u_state.u_ram/VDD, with 30.0 uW at each of 60 weak rail points
   PASS ir placed VSS: 11.9 mV, 1.69% of 0.70 V (limit 3%), worst at (230.0980, 30.4320) u_harvest_buf.u_check.u_ram/VSS
   PASS ir probed VSS: 15.2 mV, 2.17% of 0.70 V (limit 3%), worst at (249.3180, 55.8900) ir_probe_VSS_0/VSS, with 30.0 uW at each of 60 weak rail points

Both estimates took 214.5 to 214.7 mW at the slow corner, with every SRAM at 3.895 mW from its Liberty, so the
3.5 mW floor raised none. The worst port band points of the estimate:

.. list-table::
   :header-rows: 1

   * - estimate's port band
     - release grid, VDD / VSS
     - grade grid, VDD / VSS
   * - as estimated
     - 0.99% / 0.85%
     - 0.87% / 0.69%
   * - times 1.0714 (1.25 times its 1.2 GHz value)
     - 1.06% / 0.91%
     - 0.93% / 0.74%
   * - times 1.25
     - 1.24% / 1.05%
     - 1.09% / 0.85%

Sign-off
--------

.. code-block:: text

   signoff run signoff/wbh_5600.toml --early build/g5600/flow/7_place.def -j 3 --out build/g5600_early
   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    2 of 2 items passed, 20 s
   PASS  exceptions   3 of 3 items passed, 675 s
   PASS  constrained  19 of 19 items passed, 675 s
   PASS  sdc          21 of 21 items passed, 677 s
   SIGNOFF PARTIAL wbh_5600 (not signed off): 5 passed; not run: design, bench, ...

   signoff run signoff/wbh_5600.toml --only grid -D stage=7_place --out build/g5600_grid
   PASS  grid         7 of 7 items passed, 161 s
   SIGNOFF PARTIAL wbh_5600 (not signed off): 1 passed; not run: lock, design, ...

``make g5600-check-floorplan`` passed on the same layout (0 checks failed).

Tracks
------

The supply shapes of the grade's 2_pdn.odb were compared with those of the release grid on the same floorplan,
track by track.

.. list-table::
   :header-rows: 1

   * - layer
     - tracks
     - tracks the change takes
   * - M2, M3, M4, M5
     - 5,151, 9,936, 4,140, 7,452
     - none
   * - M6
     - 3,105
     - 139 touched and 134 freed over the macros, where the macros' via stacks to M8 (1,402 instead of 1,394)
       move with the M8 straps
   * - M7
     - 5,589
     - none; the straps over the data columns are up to 0.54 um longer
   * - M8
     - supplies only
     - 44 straps instead of 40
   * - M9
     - supplies only
     - none

Not run
-------

The grade has no clock tree or routed layout yet, so the sign-off command's power and ir checks were not run on
it, and the grid's spacing and vias are checked by the router only at routing. The what-if scripts are not part
of the project, and the sign-off's ir check on the release layout with the grade's grid ran at 1.2 GHz only. The
probes of the placed estimate still take 30 uW, the largest clock buffer of s23 at 1.2 GHz, which would be about
35 uW at 1.4 GHz. ``make g5600-power-sources`` would write the feed file from a routed DEF without the SRAM floor,
so the grade's file was written by the command above.
