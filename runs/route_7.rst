route_7: layout s24, M7 feed straps placed from the macro edges
===============================================================

s24 is the layout kept after s23 (route_6). It takes the frozen netlist (build/s3_synth) through every stage at 8
threads, and differs from s23 only in where the M7 feed straps stand. Every later stage follows from that.

Cause
-----

The sign-off ir check on s23 read 3.09% on VSS against 3% (runs/signoff_4.rst):

.. code-block:: text

   fail drop/VSS: 3.0873 % (at most 3), 21.6 mV at clkbuf_8_4_0_core_clk (176.85, 22.41)

The grid placed its M7 straps at one pitch from the core's west edge (VDD at 2.228 um plus multiples of 10 um,
VSS 5 um further). A strap that reaches into a macro's halo is cut along the whole macro, and the halo edges fall
at arbitrary points of that pitch. On s23 the VSS strap at x = 177.228 um reached 12 nm into the 1 um halo of the
east data column, so the east 10 um of the harvest channel had no VSS stack along the column, and the VDD strap at
152.228 um sat the same way at the west column. Reading every channel, not only the harvest channel, a VDD strap
also crossed the west halo edge of the east lane channel (x = 321.976 um), and nine channel sides were more than
6 um from a strap of one net.

Fix
---

flow/pdn.tcl now finds the macro columns (each macro with its halo, merged where they touch) and places the M7
straps span by span. A channel between two columns gets straps of the two nets in turn at even steps of at most
5 um, with the outer ones 0.5 um clear of the halos (``feed_halo_clearance``). Over a column the straps stand half
a step in from its edges and serve only the rows south and north of the macros. The grid has 87 M7 straps in 17
spans, where the floorplan check counts 76 on s23. The M8 and M9 straps and the feed points are unchanged
(``make power-sources`` writes the same file).

The floorplan check gained a ``feed straps`` item: no M7 strap may cross a halo edge, and every side of every
channel must lie within 6.04 um of a strap of each net (half the feed pitch, the clearance and a strap width).

.. code-block:: text

   s23  FAIL feed straps: 76 M7 straps, 8 channels, 2 straps across a halo edge ['VDD 321.956', 'VSS 176.956'],
        9 channel sides over 6.04 um from a strap ['VSS x 17.7-35.7', 'VDD x 71.2-89.2', 'VSS x 107.9-118.2']
   s24  PASS feed straps: 87 M7 straps, 8 channels, 0 straps across a halo edge [], 0 channel sides over 6.04 um
        from a strap []

tests/check_floorplan.sh moves the VSS strap nearest the east data column onto its halo edge
(tests/cases/feed_strap_moved.py) and sees the item fail.

Results
-------

Both layouts were built with ``make FLOW_DIR=build/sNN_flow SYNTH_DIR=build/s3_synth PNR_THREADS=8``. The s24 flow
took 5 min 43 s. The sign-off figures come from ``signoff run ... --only power,ir`` on each layout
(build/signoff/s23_ir, build/signoff/s24_ir).

.. list-table::
   :header-rows: 1

   * - figure
     - s23
     - s24
   * - setup WNS after placement, ideal clocks (ps)
     - -25.7
     - -14.6
   * - setup WNS after the clock tree (ps)
     - -62.1
     - -61.9
   * - setup WNS, final, SS (ps)
     - +35.0
     - +33.8
   * - hold WNS, final, FF (ps)
     - +8.8
     - +9.5
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - gcell edges over the adjusted capacity after repair
     - 303
     - 420
   * - standard cells, SLVT share
     - 106,525, 4.4%
     - 105,632, 4.9%
   * - design area (um2)
     - 46,011
     - 45,924
   * - placed drop estimate, VDD / VSS
     - 1.81% / 2.12%
     - 1.79% / 1.31%
   * - sign-off power at TT under the workload (mW)
     - 175.9
     - 176.0
   * - sign-off drop, VDD
     - 2.72%
     - 1.79% at rebuffer2878 (147.83, 17.82)
   * - sign-off drop, VSS
     - 3.09%
     - 2.47% at _096680_ (152.09, 12.15)

The worst points of s24 lie in the port band below the harvest channel's mouth, not at a cut strap. The edges over
the adjusted capacity all have free tracks, as on s23, and detailed routing ended with no violation. The
placed-drop figures in the table are from the estimate as it stood before runs/ir_3.rst changed it.

Not run here: the whole sign-off of s24, which is recorded in runs/signoff_5.rst.
