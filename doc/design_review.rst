=================
wbh design review
=================

Before design work the plan was given an independent review, working from the
requirements and the plan alone. It worked concrete cases through the plan
(area and pins against the floorplan, budgets across boundaries and corners,
clocks, power and the design's own hazards) and kept only faults that it
could show. That review gave findings R1 to R12. A second review of the
protocol gave cases S1 to S4, which the ``prb_done`` report and the squash
re-check at the ``wq`` port register fix. R13 was found later, by the
testbench's updates run on the RTL, and is listed in the same form. C1 is a
miss of the RTL against the requirements that is still open in release 1.0
and the DDR5-5600 grade. Each row gives the failing case, its severity, the
fix in the specification and the run that covers it. Bench runs are named by
their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Credits return one per cycle after a stall. Each cycle must write a
       new return and read a buffered line, both in the single check-bit
       macro, so harvest falls to half a line per cycle.
     - high
     - A return passes straight to ``wq`` whenever a credit is free, even
       while older lines wait. The buffer is read only in a cycle with a free
       credit and no pass-through.
     - ``+test=credits``, one line per cycle in and out
   * - R2
     - Two rows dirty in the same column share a slot fixed to the column.
       Lines alias, or the second probe waits a round trip and blocks all
       others.
     - high
     - The slot and ``prb_id`` are the tracker entry index, 6 bits.
     - ``+test=rows``
   * - R3
     - The count of the notification path left out the macro's own edge, and
       a new row waited behind rows in harvest (first probe in cycle 12).
     - high
     - Nine edges counted, with the mapping computed in the broadcast
       register. A row with no probe yet wins the next pick. The bound is
       stated with its conditions.
     - ``+test=latency``, goal ``bench_max_notify_to_probe_cycles``
   * - R4
     - A core reset alone loses cleaned lines, lets a late return land in a
       reused id and lets stale credits overfill the write queue. Outputs
       stay valid on the clearing edge.
     - high
     - ``core_rst_n`` only with the ring stop and write queue. Ready and
       valid outputs fall one cycle early. Credits start at 0, a walk clears
       the set-state vector, a return with no live entry is dropped.
     - ``+test=core_reset``, ``+test=fab_reset``, ``+test=both_resets``
   * - R5
     - One upset in a buffered address sends a clean-checking line eight
       columns away, over newer data.
     - medium
     - The ``wq`` address comes from the tracker entry. The stored address
       and state carry their own code, and a mismatch poisons the line.
     - ``+test=ecc``, state-word and address corruption
   * - R6
     - With each slice writing a quarter of the cycles, every lane waits for
       the one busy bank and a row takes 1.7 cycles.
     - medium
     - Each lane queues rows (eight, see R13) and writes its hits by row
       slot, so it catches up on its own.
     - ``+test=workload``, ``+test=updates``, goal ``row_scan_ratio``
   * - R7
     - One error event per cycle, counted through a crossing that takes five
       to nine core cycles, counts one error in five.
     - medium
     - Counters count on ``core_clk``. Only a read value and a clear cross.
     - ``+test=ecc``, stuck bit on every return
   * - R8
     - On a 35 um square spare grid a group moved off a macro leaves a core
       point 25.24 um from any group.
     - medium
     - Groups along both macro-facing edges of every channel at 35 um pitch
       or less, and a grid in the spine and port band. The farthest point is
       24.2 um from a group. AO22 and AOI22 replace the missing multiplexer.
     - CI floorplan check (distance map, fails with one group removed)
   * - R9
     - An early SRAM clock tap of 40 to 60 ps at SS is 20 to 30 ps at FF and
       misses the 63 ps hold by up to 15 ps on 3,570 macro pins.
     - medium
     - The offset is at least 40 ps at FF (about 80 ps at SS). The tree
       builder is asked for 120 ps at SS, which gives 99.7 ps at SS and
       55.6 ps at FF on the routed s24 (107.7 and 56.5 ps after the tree on
       s23). Hold buffers cover any short pin.
     - clock-tree stage's reports (offset at SS and FF, hold slack of every
       macro input pin at FF, least 49.1 ps on s23, runs/route_6.rst) and the
       own clock check on the routed layout
   * - R10
     - An outline sized on the synthesized netlist ends at 63.6% after the
       scan swap (+833 um2) and the spares (+240 um2).
     - medium
     - Flops counted at scan flop area and spares added in the outline.
     - CI floorplan check (utilisation on the placed design), derivation in
       the specification, section Floorplan
   * - R11
     - A snoop and its line's return in the same cycle. The line loads the
       ``wq`` register at the edge that sets the squash flag and escapes.
     - high
     - A same-cycle compare of the ``snp`` register with the leaving line
       gates the pass-through and the buffer read. The last squashing cycle
       is stated.
     - ``+test=races``, message model
   * - R12
     - 38 macros at 3 mW and the flops give about 2 W/mm2. With feeds 50 um
       apart the static drop scales to about 3.6%.
     - medium
     - Feed points every 40 um along each M9 strap, on straps 20 um apart
       (90 per supply net), or spread over the pad's strap area. Straps sized
       for 2 W/mm2. Each SRAM counted at no less than 3 mW (3.35 mW from its
       Liberty under the workload). M7 and M8 straps at 10 um, the M7 feed
       straps placed from the macro edges so that none is cut along a
       channel. Closed on s24: 1.79% on VDD and 2.47% on VSS.
     - sign-off ``power`` and ``ir`` checks on the routed layouts
       (runs/ir_1.rst, runs/signoff_4.rst, runs/signoff_5.rst), the floorplan
       check's feed strap item (fails a strap across a halo edge,
       runs/route_7.rst), and the own static drop run of the placed layout
       with probes at the weakest rail points (``make ir-placed``,
       runs/ir_2.rst, runs/ir_3.rst), since the sign-off checks need routed
       nets
   * - R13
     - Each lane queues two rows, one of them under read, so the scheduler's
       mirror of the lane has no slack. A read lost to an update on any of the
       32 lanes stops the broadcast for a cycle, and the stalls of all lanes
       add up. The updates run handles 0.74 rows a cycle (1,475 rows in 1,997
       cycles) against about 0.96 allowed by the busiest bank's free cycles.
     - medium
     - Each lane queues eight rows (the head row and a seven-entry ring), and
       the scheduler mirrors eight. The broadcast then stalls about as often
       as the busiest bank is written, and the run handles 0.975 rows a cycle
       (1,948 in 1,997). Synthesis grew from 66,547 to 84,494 cells (commit
       1e02a47).
     - ``+test=updates``, figure ``row_scan_cycles`` of ``+test=workload``
   * - S1
     - The LLC cleans a line whose probe returned dirty, then invalidates it
       while the line waits in the buffer. The squash drops the only
       up-to-date copy. With ECO B a read-for-ownership of a clean exclusive
       copy does the same.
     - high
     - The LLC keeps a probed line dirty and harvest-pending until
       ``prb_done`` reports the end of the harvest, and cleans it only on
       written = 1.
     - ``+test=races``, message model
   * - S2
     - A cleaned LRU-end line is evicted silently while its data waits in the
       buffer, and a read then gets the old data from DRAM.
     - high
     - The same harvest-pending rule. The line is never evicted silently
       before ``prb_done``.
     - message model (every read returns the newest write), ``+test=random``
   * - S3
     - A snoop arrives while the line is in the read and SEC-DED stages,
       after the squash gate at the merge. The line reaches ``wq``.
     - high
     - The line carries its id to the ``wq`` port register, where the squash
       flag and a same-cycle ``snp`` compare are applied again. The credit of
       a line dropped there is given back.
     - ``+test=races``
   * - S4
     - A fabric reset during a configuration transfer clears the crossing's
       data registers while the core side samples them, and a corrupt value
       loads.
     - medium
     - The crossing's data registers have no reset. The minimum fabric reset
       length covers the core side's capture and its return to idle.
     - ``+test=fab_reset``, ``+test=both_resets``, in each cycle of a
       transfer
   * - C1
     - The requirements give the harvest buffer one 8 KB row (128 lines) in
       four 64 x 256 data macros, one 128 x 64 macro of check bits and one of
       address and state. A buffered line must stay checked against snoops,
       which takes a tracker entry per line, and the tracker has the required
       64 entries. The buffer slot is the 6-bit entry id, so words 32 to 63
       of every data macro and 64 to 127 of both 128 x 64 macros are never
       addressed, and while the write queue withholds credits at most 64
       lines of an open row, less those in flight, can be held.
     - medium
     - Open in release 1.0 and the grade. A 128-entry tracker, or a snoop
       compare on the buffer side for lines without an entry, meets the
       requirement. Either is an RTL change and needs a new layout.
     - none, the capacity is stated in the specification, section Units

DDR5-5600 grade
===============

The findings on the plan of the DDR5-5600 grade, with ``core_clk`` at 1.4 GHz
(714.3 ps), are numbered R13 to R15 of their own and stand in this table,
apart from the R13 above.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - ECO B's changed snoop decode reads +28.0 ps and ECO A's changed
       credit compare +82.1 ps in the flow's timing on s24. At 714.3 ps they
       become -91.0 ps and -36.9 ps, so neither metal-only change would pass
       its own timing check on the grade.
     - high
     - The grade's snoop decode keeps about +85 ps and its credit compare
       about +35 ps in the flow's timing, and the spare groups beside those
       registers may hold LVT or SLVT gates. These are targets of the
       layout and stay out of the locked limits.
     - the ECO A and ECO B scripts on the grade's routed database g3, with
       their own checks (spares, XOR below M1, equivalence, flow timing) and
       bad inputs: decode +98.8 ps and credit compare +102.3 ps on the base,
       ECO B's changed path +47.3 ps and ECO A's +102.2 ps in the flow's
       timing (runs g5600_3 and eco_5600)
   * - R14
     - Port budgets scaled with the period (283, 321 and 356 ps) relax the
       specification, because the neighbours' clock-to-output, the wire and
       the chip's skew do not shrink. With the budgets kept, a placed report
       at 714.3 ps misses ``orn_valid`` by 71.1 ps, of which 221 ps is wire
       and inverters from the west pin to the scheduler, and the ``llc_rsp``
       return by 26.9 ps.
     - high
     - The budgets stay at 330, 375 and 415 ps and 1.25 ns. In the grade
       alone (``PORT_REGISTERS`` = 1), ``orn_valid``, ``orn_row`` and the
       ``llc_rsp`` return load only registers beside their pins, and
       ``orn_ready`` is loaded from registered state with a skid entry in the
       open-row queue. The first probe comes 10 cycles after the handshake,
       within the bound.
     - the grade's testbench at 714.3 ps in the sign-off bench check (all
       twelve runs, ``notify_to_probe_cycles`` 10 in ``+test=latency``, the
       pass-through sweeps and ``R11_snoop_with_return`` in
       ``+test=races``), equivalence of the grade's synthesized netlist
       (``make g5600-equivalence``), and the grade's sdc and slack checks on
       its port budgets once it is laid out
   * - R15
     - At 215 mW the VSS drop of s24 scales from 17.3 mV to 21.1 mV (3.02%).
       The worst points of both rails lie in the port band within 4 um of a
       via stack, where 897 uW are drawn within 5 um, so more M7 feed straps
       in the channels do not lower them.
     - medium
     - The M8 and M9 mesh and its feeds are sized for 215 mW with the port
       band's current at 1.25 times its value at 1.2 GHz, and both rails
       reach 2.8% or less on the placed estimate before routing. The 584
       return pin registers of the grade stand in that band as well.
     - the placed drop check (``make g5600-ir-placed``: VDD 1.91%, VSS
       1.69%, 2.28% with probes, on g3) and the sign-off ``power`` and ``ir``
       checks on the grade, with each SRAM at no less than 3.5 mW (runs
       grid_5600, g5600_3 and signoff_g1)
