First synthesis at full size
============================

The block was synthesized flat at the slow corner (SS) with ``tools/synth.tcl``, registers kept as written,
the RVT and LVT flavours, and ``constraints/wbh_func.sdc``. The committed top did not elaborate yet, because
it still connected a race tracker output that had moved to the harvest buffer. The run therefore used a
copy of ``rtl/`` taken from the working tree at commit 0c87bf8, with the harvest buffer as it was being
written and that one stale connection left out. The figures are a sizing estimate, not a result of the
committed RTL, and the run is repeated once the top elaborates.

Cell counts
-----------

Standard cells exclude the 38 macros. Every flop is kept, so the counts include registers that are equal
or constant.

============== ======= ======= ============= ============= ======= ======
``LANES``      cells   regs    buffers, inv  clock gates   area    slack
============== ======= ======= ============= ============= ======= ======
32             66,165  16,108  15,564        32            38,455  -113
16             61,288  14,540  14,184        16            37,690  -61
============== ======= ======= ============= ============= ======= ======

Area is in um2 with the macros, slack in ps by the estimate of the layout (FLOW-040). ``LANES = 32`` comes
nearest the planned 82,000 instances and is kept. Scan, the clock tree and timing repair add to the count in
layout, which is where the rest of the plan's figure lies. Going to 16 lanes saves only 4,900 cells, since
the candidate table, the race tracker and the harvest buffer do not scale with the lanes.

Vt mix
------

With RVT and LVT the netlist holds 93.2% RVT and 6.8% LVT cells at 32 lanes. A second run that also read
SLVT put 2.1% of the cells on SLVT and ended at -167 ps, with FLOW-042 (the clock out of reach). The misses
come from logic depth, not from the flavour of the cells, so SLVT stays out of synthesis. This leaves all of
the 28% SLVT allowance to timing repair in layout.

Worst paths
-----------

At 32 lanes the clock of 833.3 ps is missed by 113 ps (FLOW-044, 13.5%). The latest paths, from
``build/synth/estimate.txt``:

=========================================== =========================================== ====== ======
From                                        To                                          levels slack
=========================================== =========================================== ====== ======
``u_candidate.choice[9]``                   ``u_candidate.entry_addr[0][1]``            20     -113
``u_candidate.choice[1]``                   ``u_candidate.hit[1787]``                   17     -112
``u_harvest_buf.rsp_id[1]``                 ``u_harvest_buf.u_state.u_ram/wd_in[62]``   14     -112
``u_candidate.choice[9]``                   ``u_candidate.entry_way[0][1]``             18     -112
=========================================== =========================================== ====== ======

The candidate paths run from the one-hot row choice through the 16-way select of the chosen row's 128 hit
bits, the pick of the first hit and the clear of the picked bit, in one cycle. The harvest buffer path runs
from the registered line-return id through the 64-way select of the tracker entry's address and the SEC-DED
encoder into the address-and-state macro, which also needs its own setup time. Each needs a register stage
or a shorter select in the RTL.

At 16 lanes the worst path is ``u_race_tracker.snoop_addr[4]`` to ``u_harvest_buf.credit_gain[0]``
(15 levels, -61 ps), and the candidate paths follow at -60 ps.

Output ports miss by up to 48 ps (``orn_ready``) behind a single flop, because the estimate counts the
whole clock tree (186 ps) against the port budget. In layout the budget counts from the mean clock arrival,
so these paths are not expected to bind there.

Checks on this netlist
----------------------

``signoff run signoff/wbh.toml --early`` on the 32-lane netlist passed lock, sdc (21 items), constrained
(19) and exceptions (18 exceptions, each with a reason, none without a path). The equivalence job of
``tools/`` proved the netlist equal to the same RTL copy in about one minute, in mode ``replace`` with
``scan_en`` held at 0 and the 38 macros compared at their pins. The reference had one undriven net (the
left-out connection), so an x of the reference was taken as a free value. The same job had failed with
exit code 1 on a netlist with one XOR gate changed to XNOR, and a check of the constraints with a ring-stop
input budget cut from 330 to 300 ps failed in the sdc check.

Not run: the committed RTL, the shift mode's own timing beyond the early checks, and synthesis at
``-effort high``, which the tool estimates at 3% of the period, too little to close 13.5%.
