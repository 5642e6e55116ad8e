signoff_1: the first whole sign-off run, on the s9 layout
=========================================================

The sign-off command ran every check of ``signoff/wbh.toml`` in both modes on the s9 layout (runs/route_4.rst):
the synthesized netlist of the frozen RTL, the routed DEF and the merged GDS, at 6 cores. The run was stopped
after 2 hours 10 minutes, with the timing audit (sdc, constrained, exceptions), the routing check, clocks,
mutants, goals, faults and the record still running. These were not judged in this run. The early run on the
placed layout judges sdc, constrained and exceptions in continuous integration, and mutants and coverage pass
there as well.

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 490 s
           fail pending/run/test=updates: nothing fails under the pending row wbh:bench:run/test=updates: remove the row
   FAIL  electrical   12 of 13 items passed, 2355 s
           fail port_buffers: 24 ports meet logic with no buffer or pad between: ahb_haddr[10], ahb_haddr[11], ...
   PASS  slack        36 of 36 items passed, 2363 s
   FAIL  ir           0 of 2 items passed, 2922 s
           fail drop/VDD: 5.11 % (at most 3), 35.8 mV at load_slew12008 (152.334, 14.31)
           fail drop/VSS: 13.958 % (at most 3), 97.7 mV at u_harvest_buf.wq_data[55]$_DFF_P_ (214.569, 0)
   FAIL  drc          3 of 5 items passed, 4407 s
           fail rule/M6.W.2: 30 of 'Max. vertical width of M6 : 640nm' at (152.24, 44.20) in wbh, ...
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (156.82, 178.06) in wbh

Passed: lock, size, design, structure, crossings, coverage, equiv, rtl (355 of 70,052 compare points rest on
20,000 random cycles), grid, lvs (metal and vias traced to the cells' pins, as the kit has no LVS deck),
placement, gatesim (24 runs), power, parasitics, slack (36 items, both modes, SS and FF), corners and macros.
Not applicable: antenna (the kit has no antenna rules), rebuilt and frozen.

Diagnosis and fixes
-------------------

The pending row of the updates run was stale, since the eight-row lane queue made that run pass. It is gone.

The 24 unbuffered ports met logic directly. The placement stage now buffers every signal port (s10).

M6.W.2: each via stack from a macro's M5 straps to an M8 strap had an M6 landing 1.536 um tall. The stacks now
have four rows of cuts (s12).

IR drop: the power check gave 175 mW in all, of which 127.6 mW are the 38 SRAMs at 3.35 mW or more each from
Liberty under the workload. The 3 mW that ``power.macro_mw`` then added to each SRAM raised the drop run to
289 mW, so both drops above are pessimistic. The SRAMs' own power meets the plan's 3 mW floor, and the
setting was removed. VSS drops about 2.5 times as much as VDD everywhere (about 40 mV against 16 mV on the
interior rails under the spine's port band) and most on the bottom-edge rail, on a grid whose straps, vias and
feed points are symmetric between the two nets. That cause is not found, and both drops stay in
signoff/pending.

V0.M1.AUX.3: one marker inside an OR2x2 cell of the SLVT flavour placed by timing repair. The cause is not found,
and it stays in signoff/pending.

Power and drop are estimates, since the SRAMs' power is only what their Liberty states. Slack figures that
touch the SRAMs are estimates, since their timing views are typical only.
