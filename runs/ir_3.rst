ir_3: the placed drop estimate against the routed sign-off drop, and clock buffers at the weak rail points
==========================================================================================================

On s23 the project's placed estimate (``make ir-placed``, runs/ir_2.rst) read 1.81% on VDD and 2.12% on VSS,
where the sign-off command's ir check on the routed layout read 2.72% and 3.09% (runs/signoff_4.rst). The sign-off
miss is at the clock buffer ``clkbuf_8_4_0_core_clk`` (BUFx12f, 176.85, 22.41) in the mouth of the harvest
channel. The M7 VSS strap at x = 177.228 um enters the halo of the east data column and is cut from 18.66 to
115.26 um, so the VSS rails of the channel's east 10 um reach their nearest via stack only at x = 167.228 um. The
VDD strap at x = 152.228 um is cut the same way at the west column, where sign-off's worst VDD point lies.

The placed runs below were made with 2 threads on ``build/s23_flow/7_place.odb`` into build/ir2_s23:

.. code-block:: text

   make ir-placed FLOW_DIR=build/s23_flow SYNTH_DIR=build/s3_synth IR_PLACED_DIR=build/ir2_s23 SCRIPTS_THREADS=2 -o build/s23_flow/7_place.odb
   python3 scripts/ir_compare.py --placed build/ir2_s23 --signoff build/signoff/s23_ir

Comparison on s23
-----------------

Sign-off's figures are its voltage files (ir/VDD.voltage.csv, ir/VSS.voltage.csv) and its instance power
(power/instances.tsv) of the run in build/signoff/s23_ir. The placed figures take M8 and M9 at the kit's sheet
resistance (see Causes). A point on the other map is the pin nearest to it on the same rail.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD, placed
     - VDD, sign-off
     - VSS, placed
     - VSS, sign-off
   * - worst drop
     - 13.1 mV (1.87%)
     - 19.0 mV (2.72%)
     - 15.1 mV (2.16%)
     - 21.6 mV (3.09%)
   * - worst point
     - pin of ``u_harvest_buf.u_check.u_ram`` (230.10, 30.82)
     - ``rebuffer9900`` (153.82, 77.76)
     - ``rebuffer1986`` (177.01, 65.61)
     - ``clkbuf_8_4_0_core_clk`` (176.85, 22.41)
   * - drop at the other run's worst point
     - 8.5 mV (1.22%) at ``rebuffer9900``
     - 7.0 mV (0.99%) at the SRAM pin
     - 1.9 mV (0.27%) at the tap 0.5 um east, no cell nearer
     - 17.6 mV (2.51%) at ``rebuffer6549``
   * - total power
     - 184.3 mW (SS, 0.2 toggles a cycle)
     - 175.9 mW (TT, workload)
     - 184.3 mW
     - 175.9 mW

Both runs find VSS worst along the cut strap, but the estimate puts it at a repair buffer in the middle of the
channel's length, and reads almost nothing in the channel's mouth, where the soft blockage keeps cells out until
the clock tree puts its buffers there. On VDD the estimate's worst point is an SRAM pin whose metal the analysis
joins to the grid by assumption (runs/ir_2.rst, Left out), and it reads less than half of sign-off's drop at
sign-off's worst point.

Causes
------

The differences were taken apart with copies of flow/ir_placed.tcl that change one input each. These copies are
what-if runs, not part of the project.

.. list-table::
   :header-rows: 1

   * - run on s23
     - VDD
     - VSS
     - VSS worst point
   * - placed estimate as before (flow's M8 and M9 resistances)
     - 1.81%
     - 2.12%
     - ``rebuffer1986`` (177.01, 65.61)
   * - M8 and M9 at 0.401 ohm a square (now in the check)
     - 1.87%
     - 2.16%
     - the same
   * - and sign-off's instance power on the placed cells
     - 2.91% at (153.58, 77.76)
     - 1.80%
     - ``rebuffer11399`` (177.01, 66.15)
   * - routed layout, the estimate's own power
     - 1.89%
     - 1.87%
     - ``clkbuf_0__025125_`` (285.93, 109.35)
   * - routed layout and sign-off's instance power
     - 3.13% at (153.58, 77.76)
     - 2.68%
     - ``clkbuf_8_4_0_core_clk`` (176.85, 22.41)
   * - sign-off ir check
     - 2.72%
     - 3.09%
     - ``clkbuf_8_4_0_core_clk`` (176.85, 22.41)

Layer and via resistances. The grid analysis takes a layer's resistance from ``set_layer_rc`` as ohms per micron
of a wire at the layer's minimum width. The platform's values for M1 to M7 and its vias therefore give exactly
the ohms per square and per cut that sign-off uses (M1 1.268, M2 0.832, M3 0.654, M4 0.487, M5 0.463, M6 0.380,
M7 0.401 ohm a square, V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm). Only M8 and M9 differ. The flow
gives them 8.4e-3 and 8.9e-3 kohm/um at 0.04 um (0.336 and 0.356 ohm a square) for timing, and sign-off takes
0.401. The check now takes 0.401 as well, which adds 0.06 points on VDD and 0.04 on VSS.

Activity. Every data net at 0.2 toggles a cycle at the slow corner gives 184.3 mW, and sign-off's workload at the
typical corner 175.9 mW, but the current sits in other places. Within 5 um of sign-off's worst VDD point the
estimate's cells draw 180 uW, and the same cells under the workload 394 uW. Sign-off's instance power on the
placed cells moves the estimate's worst VDD point onto sign-off's.

Clock tree and repair buffers. The placed layout has no clock tree, and no hold or late repair buffers. Those
cells draw 14.0 mW under the workload, of which the 1,122 clock buffers take 12.0 mW, up to 29.9 uW each
(``clkbuf_8_4_0_core_clk``). Within 5 um of sign-off's worst VSS point, clock buffers draw 73 uW of 124 uW. The
estimate's worst VSS point moves to that buffer only with both the routed layout and the workload's power.

Sources and analysis. Both take the same 90 feed squares of 1.6 um on the M9 straps of each net. Given the same
routed layout and instance power, the estimate's analysis reads nine in ten VSS pins 1.8 to 6.0 mV lower than
sign-off (median 3.2 mV), and nine in ten VDD pins 0.06 to 0.57 mV lower, but at the worst VDD point it reads
2.9 mV higher. Sign-off joins its sources as pins of the net and the estimate reads them from a source file. The cause of the
VSS offset was not found, and it alone puts the VSS estimate about 0.45 points under the routed check.

Fix
---

The estimate cannot know where the tree will put its buffers, but it can see where a rail is weak. After the
first solve, flow/ir_placed.tcl takes every M1 rail of each net and the M2 to M7 via stacks on it, and lists the
points farthest from a stack: each rail end beyond its last stack and the midpoint between two stacks. It ranks
them by the first solve's drop there plus a buffer's current through the rail (M1 and M2 in parallel, 27.9 ohm/um)
and puts a BUFx12f (the tree's root buffer cell) drawing 30 uW at each of the best 60 that lie at least 10 um
apart. Each net is then solved again with its own probes, and the worst pin is held to the same 3%, because the
probes stand for a load that the routed layout will carry. 30 uW is the largest clock buffer of s23 under the
workload. A solve took about 2 s, and the whole run 17 s and 1.0 GB with 2 threads.

.. code-block:: text

   PASS ir placed VDD: 13.1 mV, 1.87% of 0.70 V (limit 3%), worst at (230.0980, 30.8160) u_harvest_buf.u_check.u_ram/VDD
   FAIL ir probed VDD: 26.5 mV, 3.79% of 0.70 V (limit 3%), worst at (137.2280, 115.0200) ir_probe_VDD_0/VDD, with 30.0 uW at each of 60 weak rail points
   PASS ir placed VSS: 15.1 mV, 2.16% of 0.70 V (limit 3%), worst at (177.0120, 65.6100) rebuffer1986/VSS
   FAIL ir probed VSS: 28.6 mV, 4.08% of 0.70 V (limit 3%), worst at (176.9580, 65.6100) ir_probe_VSS_0/VSS, with 30.0 uW at each of 60 weak rail points

On s23 the eight VSS probes along the cut strap read 18.5 to 28.6 mV. The one at (176.96, 24.57), 2.2 um from
sign-off's worst point, reads 20.6 mV (2.94%) against sign-off's 21.6 mV there. The VDD miss lies on the first row
above the west data column ``g_pair[0].g_half[1]``, under the soft blockage at the cut ends of the M7 straps, whose
rail meets no stack along the column. The soft blockage keeps placement out of those rows, but not the clock tree.

.. list-table::
   :header-rows: 1

   * - layout
     - placed VDD / VSS
     - probed VDD / VSS
     - sign-off VDD / VSS
   * - s23 before (flow's M8 and M9, no probes)
     - 1.81% / 2.12%
     - not run
     - 2.72% / 3.09%
   * - s23 now
     - 1.87% / 2.16%
     - 3.79% / 4.08%
     - 2.72% / 3.09%
   * - s24 now
     - 1.85% / 1.38%
     - 2.89% / 2.22%
     - 1.79% / 2.47%

On s24 (build/s24_flow, run into build/ir2_s24) the M7 straps start from the macro edges. The channel's east
VSS stack stands at x = 172.224 um and its west VDD stack at 158.752 um, so no channel rail runs more than 5.3 um
past a stack. Its worst probe, 2.89% on VDD, lies on the same row above the west data column, 0.11 points under
the limit. With 200 probes instead of 60 the same points came out worst on both layouts, at 2.97% and 2.23% on s24
and 3.80% and 4.10% on s23, the rise being the probes' shared current.

Comparison on s24
-----------------

The sign-off command's power and ir checks on s24 (build/signoff/s24_ir) pass both rails:

.. code-block:: text

   PASS  power        4 of 4 items passed, 986 s
   FAIL  ir           2 of 3 items passed, 1634 s
           fail pending/drop/VSS: nothing fails under the pending row wbh:ir:drop/VSS: remove the row
   drop/VDD  1.7877 % (at most 3), 12.5 mV at rebuffer2878 (147.825, 17.82)
   drop/VSS  2.472 % (at most 3), 17.3 mV at _096680_ (152.091, 12.15)

.. list-table::
   :header-rows: 1

   * - figure
     - VDD, placed
     - VDD, sign-off
     - VSS, placed
     - VSS, sign-off
   * - worst drop
     - 13.0 mV (1.85%)
     - 12.5 mV (1.79%)
     - 9.7 mV (1.38%)
     - 17.3 mV (2.47%)
   * - worst point
     - pin of ``u_harvest_buf.u_check.u_ram`` (230.10, 30.82)
     - ``rebuffer2878`` (147.83, 17.82)
     - pin of ``u_harvest_buf.u_check.u_ram`` (230.10, 30.43)
     - ``_096680_`` (152.09, 12.15)
   * - drop at the other run's worst point
     - 4.7 mV (0.67%) at ``rebuffer2878``
     - 7.0 mV (1.00%) at the SRAM pin
     - 3.4 mV (0.48%) at ``_111386_``
     - 12.0 mV (1.72%) at the SRAM pin
   * - probed worst, and sign-off there
     - 20.2 mV (2.89%) at (138.11, 115.02)
     - 6.5 mV (0.92%)
     - 15.5 mV (2.22%) at ``_096716_`` (176.96, 59.67)
     - 6.5 mV (0.93%)
   * - total power
     - 184.3 mW
     - 176.0 mW
     - 184.3 mW
     - 176.0 mW

With the new grid the cut strap is gone from both maps. Sign-off's worst points now lie in the port band below the
harvest channel's mouth, both within 4 um of a stack on their rails, so no probe goes there. The drop there is the
region's current. Within 5 um of the worst VSS point the cells draw 897 uW under the workload, four clock buffers
of 14 to 16 uW among them, against 442 uW in the estimate, and within 5 um of the worst VDD point 543 uW against
223 uW. The estimate reads 0.48% there, so on s24 it passes for the right verdict but not at the right place.

tests/check_ir_placed.sh passed on both reports. It now also fails a copy with the probed VSS at 3.50%, one
without the probed VDD line and one whose run probed no point.

Not run
-------

The sign-off runs on s23 and s24 were read for this record, not made for it. The s24 run fails only on the
pending row of the VSS drop, which stays in signoff/pending while the flow still builds the s23 grid.
``make signoff-scripts``, ``make test-signoff-scripts`` and ``make ci`` were not run as a whole. Until the s24 grid
lands, the placed check fails on the grid that the flow builds, and ``make signoff-scripts`` with it. The ranking
is a rail-only estimate, so a weak point that ranks below the 60th is not probed. No probe is put on the SRAM pins.
The left-out list of runs/ir_2.rst holds otherwise, corners included.
