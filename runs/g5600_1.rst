g5600_1: first layouts of the DDR5-5600 grade
==============================================

The grade's first layout takes release 1.0's RTL (design_5600.json without defines), the grade's functional
constraints at 714.3 ps and release 1.0's layout settings through every stage at 8 threads (``make
g5600-global_route``, 2026-12-26). Two trials on scratch constraints followed, which set the ``orn_`` inputs aside
(``set_false_path -from [get_ports {orn_valid orn_row*}]``) to see what the layout reaches on every other path.
The trials' constraints are not part of the project; they served only to separate the causes.

Cause
-----

After placement (ideal clocks) 86 endpoints missed. The worst path runs from the west pin ``orn_valid`` to the
scheduler's ``orn_ready`` register, with 221 ps of wire and inverters behind the 415 ps port budget:

.. code-block:: text

   [INFO LPN-0116] The worst path runs from orn_valid to u_scan_sched.orn_ready$_SDFF_PP0_/D, with slack -261.776.
   wns -272.1   tns -5268.1   (reports/place_summary.rpt)

   worst slack by start and end group, placement
   -272.1   1 orn_valid -> u_scan_sched.orn_ready
   -155.5   1 orn_valid -> u_scan_sched.port_valid
   -151.7   4 orn_valid -> u_scan_sched.free_slot
   -140.7  16 orn_valid -> u_scan_sched.busy
   -117.5   8 u_harvest_buf.rsp_select -> u_harvest_buf.state_write_data
   -115.5   8 u_harvest_buf.merge_data -> u_harvest_buf.out_uncorrectable

Repair took the ``orn_`` paths as out of reach and stopped early, so the internal paths behind them were left
where synthesis put them. With the ``orn_`` inputs set aside (trial x1) placement met at +10.4 ps, and the tree
stage ended at -42.8 ps. Its worst paths ran into the address and enable pins of the harvest buffer's data SRAMs,
which the tree clocks about 114 ps ahead of their neighbours at SS, while their outputs had over 350 ps to spare:

.. code-block:: text

   x1, after the tree, worst slack at the SRAM pins (slow corner)
   u_harvest_buf.g_pair[0].g_half[1].u_data.u_ram   out +382.4   in -42.8
   u_harvest_buf.g_pair[1].g_half[1].u_data.u_ram   out +394.4   in -37.6
   u_bank_28.u_ram                                  out +145.7   in +44.9

Fix
---

- The ``orn_`` inputs get a port register beside the west pins, with ``orn_ready`` from registered state, in the
  grade's RTL (the specification, DDR5-5600 grade). No setting of the layout reaches 271 ps on that path.
- The tree asks a lead of 90 ps of the harvest buffer's SRAMs (``sram_clock_leads`` in flow/config_5600.tcl) and
  keeps 120 ps for the banks. Trial x2 then read 80.5 ps at SS and 46.2 ps at FF at the least-leading SRAM, above
  the specification's 40 ps at FF and about 80 ps at SS.

Before and after
----------------

=========================  ===========  ===========  ==========  ============
run                        placement    tree         global      routed
                                                     route       (router)
=========================  ===========  ===========  ==========  ============
g5600_1, release RTL       -272.1 ps    -314.1 ps    -239.4 ps   not run
x1, ``orn_`` set aside     +10.4 ps     -42.8 ps     -4.0 ps     not run
x2, and 90 ps SRAM lead    +10.4 ps     -35.7 ps     +20.5 ps    +30.1 ps
=========================  ===========  ===========  ==========  ============

Setup at SS on the flow's own estimates and, after routing, its own extraction; hold stayed positive in every
stage (x2 routed +8.4 ps at FF). x2 placed 109,801 cells with 9.3% SLVT. On x2, ``make eco-margins`` read the
snoop decode at +83.2 ps and estimated ECO B's two gate levels on the nearest RVT spare group at -0.5 ps, so the
grade's spares beside the ``snp`` registers need faster cells (the specification, DDR5-5600 grade).

Not run: no sign-off check on these layouts beyond an early run on x2's placement, and no drop estimate.
