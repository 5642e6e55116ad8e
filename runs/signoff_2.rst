signoff_2: the first complete whole sign-off run, on the s13 layout
==================================================================

The sign-off command ran every check of ``signoff/wbh.toml`` in both modes on the s13 layout (runs/route_5.rst),
which ``make ci`` rebuilds from commit 4a61a80: the synthesized netlist of the frozen RTL, the routed DEF and the
merged GDS, at 6 cores. It ended after 2 hours 1 minute with the verdict FAIL. The slowest checks were the timing
audit of both modes (sdc, constrained, exceptions and clocks, 1 hour 47 minutes) and routing (2 hours 1 minute).

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1957 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: prb_ready
   OPEN  ir           0 of 2 items passed, 2421 s
           fail drop/VDD: 4.9966 % (at most 3), 35 mV at rebuffer2784 (151.983, 16.74)
           fail drop/VSS: 5.7401 % (at most 3), 40.2 mV at clkbuf_leaf_81_core_clk (243.162, 2.43)
   OPEN  drc          3 of 4 items passed, 3979 s
           fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 along the direction perpendicular
           to the M1 length' at (175.51, 130.00) in wbh, (161.69, 194.54) in wbh, (245.24, 34.97) in wbh
   PASS  slack        36 of 36 items passed, 1973 s
   PASS  routing      6 of 6 items passed, 7268 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wbh: run once with --record, and commit it
   SIGNOFF FAIL wbh (not signed off): 25 passed; failed: electrical, record; open: ir, drc;
   not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, size, design, structure, crossings, bench (16 items), coverage, equiv, grid, placement, lvs (metal
and vias traced to the cells' pins, as the kit has no LVS deck), rtl (367 of 70,052 compare points rest on 20,000
random cycles), power (174.4 mW), macros, gatesim (24 runs), parasitics, slack (36 items, both modes, SS and FF;
setup slack +43.7 ps, hold slack +8.8 ps), corners, mutants (with ``wbh_scan_sched`` kept out, see below),
exceptions, constrained, clocks, sdc, routing and goals. Not applicable: frozen, rebuilt, antenna (the kit has no
antenna rules), levels (no hardened block) and faults (none listed).

Misses and causes
-----------------

- electrical, port_buffers: setup repair removed the buffer that ``buffer_ports`` had put on ``prb_ready``, so the
  port meets an AND2x2. The next layout marks the port buffers do-not-touch (runs/route_6.rst).
- ir: the drop sits in the rails and M7 runs between via stacks 20 um apart (runs/ir_1.rst). The next layout
  halves the M7 and M8 pitch.
- drc, V0.M1.AUX.3: three markers in the 144 of 720 windows that the deck ran on, inside two OR2x2 cells and one
  AO22x1 of the RVT flavour. Each lies on an input pin 64 to 68 nm inside the cell's left edge, where the router
  joins the pin on M1. The cause is not confirmed, and the row stays in signoff/pending.
- record: the run was not made with ``--record``, so runs/signoff.csv had no figures to compare. The whole run of
  the next layout is made with it.

The mutants check keeps ``wbh_scan_sched`` out of its draw ([[mutants.keep]]). Without that entry the check still
stops before drawing any mutant, since the workload run fails on the RTL as the command reads it (tried again with
the command's version 1.6d, beside this run). Hand-made mutants of the module stand in (tests/check_sched_mutants.sh).

Not judged in this run: the project's own checks, which ``make signoff`` runs after the command. On this layout
they passed in continuous integration at commit 4a61a80.
