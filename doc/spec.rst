=================
wbh specification
=================

The row-aware writeback harvester (``wbh``) sits beside one DDR5-4800 channel
controller of a server processor. It keeps a copy of the valid, dirty and tag
bits of the four LRU-end ways of every LLC set that maps to its channel. When
the DRAM scheduler opens a row, the block reads the set-state words that the row
maps to, finds the row's dirty lines, probes the LLC for them one per cycle and
hands the returned lines to the channel's write queue, so that they join the
write burst to the open row. A snoop that takes a line away while its harvest
is in flight squashes that harvest.

The block is one flat level in ASAP7 at 1.2 GHz with 38 SRAM macros. The
requirement puts it at about 82,000 standard-cell instances at the planned 32
scan lanes, and the synthesized netlist of run route_3 holds 86,552. The
parameter ``LANES`` accepts 16 or 32, and a row takes 32/``LANES`` cycles to
scan. The base revision is signed off with spare cells in place and is then
changed twice by metal only (ECO A and ECO B).

Ports, encodings, transfer rules, resets and registers are specified in *wbh
interfaces and registers*. The protocol that the block shares with the LLC
and the write queue was model-checked before the tracker and buffer RTL was
written, and its models and findings are described in the protocol document
(``doc/protocol.rst``).

Function and data flow
======================

The block has two halves that meet at the candidate table.

The scan side takes open-row notifications on ``orn``, maps each row to one
word address, broadcasts the word and the row's upper bits to the lanes, and
reads that word from each of the 32 set-state banks. A lane compares the four
tags of its word with the row and reports a hit for every way that is valid,
dirty and of this row. The hits of a row are collected in the candidate table,
which offers one hit per cycle to the probe arbiter. The LLC slices keep the
set-state vector current through the four ``upd`` ports, one whole word per
slice and cycle.

The harvest side issues a probe for each picked hit, allocating a tracker
entry whose index is the probe ``id`` and the line's buffer slot. The LLC
answers every probe once on ``llc_rsp``. A dirty line either passes straight to
the write queue, when a credit is free, or waits in the harvest buffer until
one is. Every line is checked and corrected by its SEC-DED code on the way out,
and the check bytes are recomputed from the corrected data. A snoop that hits a
live entry squashes the harvest, and every probe ends in exactly one
``prb_done`` report that tells the LLC whether its line reached the write
queue intact.

Row-to-set mapping
==================

The LLC indexes its sets with a hash of the line address, and the block must
compute the same hash. A line address is the 20-bit row id followed by the
7-bit column of the 64-byte line in the 8 KB row. The row id is opaque to the
block (rank, bank group, bank and row[13:0] in the controller's order).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - field
     - bits
     - value
   * - bank
     - 5
     - column[6:2]
   * - slice
     - 2
     - bank[1:0]
   * - fold
     - 8
     - row[15:8] ^ {4'b0000, row[19:16]}
   * - word
     - 8
     - row[7:0] ^ fold
   * - tag
     - 14
     - {row[19:8], column[1:0]}

Because the fold depends only on row[19:8], which the tag holds, the pair of
word and tag determines the row and column[1:0], and the mapping is a
bijection between line addresses and (bank, word, tag). A row maps to the same
word in every bank, and its 128 lines fall four to a set, one set per bank.
The fold spreads rows that differ only in their upper bits over different
words.

Example: row 0xA5C37 and column 0x2B give fold 0x56, word 0x61, bank 10,
slice 2 and tag 0x2973. The line address is 0x52E1BAB.

Slice ``s`` of the LLC owns the eight banks whose bank[1:0] equals ``s``, so
the four update ports never write the same bank in one cycle, and each update
index carries only bank[4:2]. The set-state word layout and the update
encoding are given in *wbh interfaces and registers*, section Set-state
updates.

Units
=====

Every module is named ``wbh_*`` and stands in its own file. SRAMs, clock gates
and synchronisers are used only through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - function
   * - ``wbh_bank`` (32)
     - Wrapper of one ``fakeram_256x64`` set-state macro and its write port. An
       update write takes the cycle, and a scan read is retried in the next
       free cycle.
   * - ``wbh_update_in``
     - Registers the four slice ports and carries each word to its bank through
       one repeater stage.
   * - ``wbh_scan_sched``
     - 16-entry open-row queue, the row-to-set mapping, scan issue and the
       broadcast of word and row bits to the lanes. It mirrors the row count of
       every lane and broadcasts only when each lane has room. It also runs the
       256-cycle clearing walk after a core reset.
   * - ``wbh_scan_lane`` (``LANES``)
     - Queues eight broadcast rows (the head row under read and a seven-entry
       ring behind it), reads its bank (at 16 lanes lane l reads banks 2l and
       2l + 1, the even bank first), compares the four tags and registers four
       hit bits and four column[1:0] fields, marked with the row's queue slot.
       A lane that loses a cycle to an update catches up on its own. Each lane
       has its own clock gate.
   * - ``wbh_candidate``
     - Keeps the hit vectors of every queued row (16 rows of 128 hits with their
       column bits), written by row slot as the lanes report, and offers one
       pick per cycle. Each row slot also holds a head bank register (the
       bank's remaining ways and column bits), loaded a cycle ahead by a search
       of the slot's table that passes over the current head. A pick takes the
       lowest way of the chosen row's head bank, and the bank's table entry is
       cleared with its last way. A row with no probe issued yet wins the next
       pick, and other rows are served round-robin.
   * - ``wbh_probe_arb``
     - Issues at most one probe per cycle and allocates its tracker entry.
   * - ``wbh_race_tracker``
     - 64 entries of line address and state, each compared with every snoop in
       the cycle after the ``snp`` port register.
   * - ``wbh_harvest_buf``
     - The line path: pass-through, a buffer of 64 lines, one slot per tracker
       entry, in four ``fakeram7_64x256`` data macros (two pairs, one line per
       pair word, words 0 to 31 used), one ``fakeram7_128x64`` of check bits
       and one of address and state (words 0 to 63 used), the merge, SEC-DED
       check and correction, re-encoding, the ``wq`` port register, the credit
       count and the ``prb_done`` reports.
   * - ``wbh_secded_enc``, ``wbh_secded_dec``
     - (72,64) Hsiao encoder and decoder, eight of each on the line path.
   * - ``wbh_core_regs``
     - Configuration and event counters on ``core_clk``.
   * - ``wbh_ahb_regs``
     - AHB-Lite subordinate on ``fab_clk``.
   * - ``wbh_cdc_regbus``
     - Register crossing by request and acknowledge with two-flop
       synchronisers.
   * - ``wbh_sync``, ``wbh_reset_sync``, ``wbh_clock_gate``
     - Synchroniser, reset synchroniser and ICG wrappers.

The lane queue depth follows from the scheduler's mirror. A row is broadcast
to all lanes at once, so a lane that loses a read to an update falls one row
behind the others, and the broadcast stops only when some lane's queue is
full. With two rows per lane one row was always under read, so a lost read on
any of the 32 lanes stopped the broadcast for a cycle and the stalls of all
lanes added up. The updates run then handled 0.74 rows a cycle, against the
0.96 that the check of section Throughput requires. A cycle model of the
scheduler and the lanes, which reproduced the 0.74, showed that with the
16-entry open-row queue the broadcast stalls only about as often as the
busiest bank is written once a lane holds eight rows. Each lane therefore
queues eight rows, and the updates run handles 1,948 rows in 1,997 cycles
(0.975) with the busiest bank written 53 times (commit 1e02a47). The deeper
queues cost 4,928 registers, and synthesis went from 66,547 to 84,494 cells.

A tracker entry lives from probe issue until its line has been handed to the
write queue or dropped and its ``prb_done`` report has been sent, because a
line that waits in the buffer can still be overtaken by a newer write-back of
the same line. At most 64 harvests are therefore in flight. The slot of a line
is fixed by its entry, so a slot is free whenever its entry is free and no
second free list is kept.

The buffer therefore holds at most 64 lines, because a buffered line keeps its
tracker entry for the snoop compare and the tracker has 64 entries. The data
macros are addressed with {0, slot[5:1]} and the check and state macros with
{0, slot}, so words 32 to 63 of every data macro and words 64 to 127 of both
``fakeram7_128x64`` macros are never used. While the write queue withholds
credits, at most 64 lines of an open row, less those still in flight, can
wait in the buffer. The requirements give the buffer a whole 8 KB row of 128
lines, so this is an open miss (*wbh design review*, C1).

Pipelines
=========

Notification path
-----------------

From a notification handshake to the row's first probe the path crosses nine
clock edges at 32 lanes.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - edge
     - register loaded
     - work before the edge
   * - 1
     - ``orn`` port register
     - handshake (``orn_valid`` and ``orn_ready`` high)
   * - 2
     - broadcast register
     - queue slot, fold and word (two levels of XOR)
   * - 3
     - lane row register
     - wire to the lane channels, entry into the lane's row queue
   * - 4
     - set-state macro
     - the macro samples the word address, unless an update takes the bank
   * - 5
     - lane hit register
     - four tag compares beside the macro
   * - 6
     - candidate hit table
     - hit return from the lanes to the spine
   * - 7
     - row choice register, head bank registers
     - a row with no probe yet first, else round-robin, and the search of each
       row slot for its first bank with a hit
   * - 8
     - pick register
     - lowest way of the chosen row's head bank
   * - 9
     - ``prb`` port register
     - arbitration, credit and entry check

The handshake cycle is cycle 0 and ``prb_valid`` is high in cycle 9, which is
the figure ``notify_to_probe_cycles`` reports. The bound is 10 cycles. It
holds when no update writes a set-state bank in the row's read cycles,
``prb_ready`` is high, ``CTRL.ENABLE`` is 1, and a tracker entry and enough
credits are free. Other rows in harvest do not delay a new row's first probe,
since a row that has issued no probe wins the next choice. Hits written into
the table at edge 6 reach the head search only at edge 7, so the choice at
edge 7 counts them from a flag set at edge 6, and a new row still wins there.

At 16 lanes each lane reads its second bank one cycle after the first, so a
row whose only hits lie in second-read banks reaches ``prb_valid`` in cycle
10. At that lane count ``orn_ready`` is low in the cycle after each allocating
handshake, so rows are taken no faster than the lanes read them, one every 2
cycles, and the bound also holds for rows notified back to back. The mapping
has no stage of its own, so a repeater that placement needs on the broadcast
or on the hit return adds an edge that no other stage can give back. At 32
lanes that makes 10 cycles, still within the bound, and at 16 lanes it makes
11 for such a row. A layout that needs such a repeater must
therefore be checked against the bound at the value of ``LANES`` it is built
for. The latency run of the testbench (``+test=latency``) measures the figure
with other rows mid-harvest, and checks the bound for each of four rows that
hit in every bank and are notified back to back.

Snoop path
----------

The snoop path is the ``snp`` port register, a type decode to one
squash-enable bit, the 64 address comparators and the squash flags. The
decode is one small cone ahead of the comparator fan-out, because ECO B
changes it, and its single output bit feeds every squash compare in the block.
The comparators work from the ``snp`` port register, and a hit sets the
entry's squash flag at the next edge, one cycle after the port register has
loaded.

Line path
---------

A line return is registered at the ``llc_rsp`` port. Its ``id`` selects the
tracker entry, and a return with no live entry is dropped. When a credit is
free the line passes straight on. Otherwise it is written to its slot, with its
check bytes in the check-bit macro and its address and state, under their own
check code, in the address-and-state macro. The buffer is read only in a cycle
with a free credit and no pass-through, so each macro has at most one access
per cycle. The two paths merge ahead of the eight SEC-DED decoders, which
therefore also cover the buffer storage, and eight encoders recompute the
check bytes from the corrected data. The address on ``wq`` is taken from the
tracker entry. A mismatch with the stored address or an uncorrectable state
word poisons the line.

The line carries its ``id`` to the ``wq`` port register. Both the entry's
squash flag and a compare of the ``snp`` register with the line's entry address
in the same cycle block the load there, because a squash flag set by a snoop
in the last cycles before the load would otherwise be too late to stop a line
already in the read and SEC-DED stages. A line blocked at that register gives
its credit back. The last snoop cycle that still squashes is stated in *wbh
interfaces and registers*, section Snoops and squash.

Update path
-----------

``wbh_update_in`` registers the four slice ports and carries each word through
one repeater stage to its bank. A write takes the bank for its cycle, and a
lane whose read meets a write retries in the next cycle, which only that lane
loses.

Throughput
==========

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - figure
     - target
     - source of the rate
   * - row scan
     - 32/``LANES`` free bank cycles per row
     - one bank read per lane and cycle, eight rows queued in each lane
   * - harvest
     - one line per cycle on ``wq``
     - one probe per cycle, pass-through without a buffer access
   * - notification to first probe
     - 10 cycles or fewer
     - nine edges at 32 lanes

An entry stays busy for three cycles after its line's hand-off, because the
done report follows one cycle later and the id is presented again two cycles
after the report. With 64 entries and one probe per cycle the harvest rate
therefore holds for an LLC round trip of up to 61 cycles from ``prb_valid`` to
the line's hand-off. For a line that passes straight on, that leaves the LLC
56 cycles from ``prb_valid`` to ``llc_rsp_valid``.

A lane loses a read whenever an update writes its bank and catches up from its
row queue, so the row rate is measured in free bank cycles. The workload run
(``+test=workload``) prints the figures ``row_scan_cycles``, ``scan_lanes``
and ``harvest_cycles_per_line``. For updates of up to one in four cycles on
each slice, spread at random over the slice's banks as in the updates run
(``+test=updates``), the rows handled, times 32/``LANES``, reach the cycles of
the run less the writes to the busiest bank less 24. The updates run offers
rows back to back under that traffic and fails unless they do. At 16 lanes
lane l reads banks 2l and 2l + 1, and the busiest bank is the pair with the
most writes to its two banks together. For a run of 1,997 cycles with 53
writes to the busiest bank the bound is 1,920 rows, or 0.96 a cycle. Under
heavier traffic the lanes of different banks stall in turn, and because a lane
can fall at most eight rows behind the others, those stalls add up and the row
rate falls below the bound. No finite lane queue holds the bound for every
pattern of updates that the interface allows.

Floorplan
=========

Outline
-------

The core is sized so that standard cells and macros fill 62% of it, with every
flop counted at its scan flop's area and the spares added, at an aspect of 1.8
with the long side south:

.. math::

   A = \frac{A_\mathrm{cells} + A_\mathrm{spares} + A_\mathrm{macros}}{0.62},
   \qquad W = \sqrt{1.8\,A}, \qquad H = A / W

The macros are fixed in size:

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 15 15

   * - use
     - macro
     - count
     - size (um)
     - area (um2)
   * - set-state banks
     - ``fakeram_256x64``
     - 32
     - 16.72 x 42.0
     - 22,472
   * - harvest data
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - 6,224
   * - check bits, address and state
     - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6
     - 722

The macros total 29,418.4 um2. The floorplan stage takes the standard-cell
area from the synthesized netlist, with every flop at the area of ``SDFHx1``
(0.0729 um2 larger than ``DFFHQNx1``), and adds the spares. For the netlist of
run route_3 that is 14,362.5 um2 of cells with 21,920 flops and 287.3 um2 of
spares, 44,068.2 um2 with the macros. That gives A = 71,077.7 um2, W = 357.69
um and H = 198.71 um, which are rounded to the placement grids (0.432 um in x,
2.16 um in y) as 357.696 x 198.720 um. The outline is recomputed with every
netlist until RTL freeze, when it is frozen. Each 100 um2 of cells adds 161
um2 of core and 0.4 um of width.

The RTL is frozen, and the die is fixed at 357.696 x 198.720 um, the outline
above. The core stops one row (0.27 um) inside the die's south and north
edges, because a rail on the die's edge gets no via stacks to the straps (they
would stand half outside the die), and port buffers crowd that row. The
wings stand one row below the die's north edge, on the M4 track grid, so the
port band under them is 29.28 um.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - region
     - x (um)
     - content
   * - west wing
     - 0 to 106.9
     - set-state banks 0 to 15
   * - spine
     - 106.9 to 250.8
     - harvest macros, candidate table, scheduler, AHB subordinate, crossing
   * - east wing
     - 250.8 to 357.7
     - set-state banks 16 to 31
   * - port band
     - full width, y 0 to 29.6 (to 20.0 under the harvest macros)
     - every south port register, race tracker, probe arbiter

Each wing holds 16 set-state banks in four columns of four macros, 0.384 um
apart (169.2 um tall), standing on the port band and reaching the north edge.
The columns stand in facing pairs, ``MY`` then ``R0``, around a lane channel of
20 um that holds the eight lanes and bank ports of its pair. Every macro pin is
on the macro's left edge in M4, so ``MY`` puts the pins on the east side and
``R0`` on the west side, and both columns of a pair face their channel. The two
pairs of a wing stand back to back. The outer column of each wing is flush with
the core edge and its pins face inward. A wing is 4 x 16.72 + 2 x 20 = 106.9 um
wide, which leaves 143.9 um for the spine.

The four harvest data macros stand in the spine in two columns of two, ``MY``
west and ``R0`` east, facing one harvest channel of 26 um, on the port band (y
20.0 to 114.0 um). The two ``fakeram7_128x64`` macros stand one above the other
in a column of their own, ``MY``, 10 um east of the east data column, so that
spare groups reach the back of that column. The group is 2 x 33.25 + 26 + 10 +
16.72 = 119.2 um wide and is centred in the spine, with 12.4 um of logic on
each side, and the channel runs from x 152.5 to 178.5 um. The candidate table,
the scheduler and the AHB subordinate sit in the spine north of the harvest
macros, at equal distance from both wings. Placement blockages keep standard
cells out of the mouths of the harvest channel.

The harvest channel width is set by the write-data pins. Each data macro has
its 256 write-data pins on every M4 track over 12 um of its channel edge, and
the facing macro has the pins of the same nets at the same height. No M4 track
is free there, so every write-data wire changes layer inside the channel. At
20 um the router left shorts on M5 and M6 and end-of-line faults on M4 at the
east edge of the lower west data macro, inside that pin field, and rerouting
those nets alone did not clear them (run route_2). At 26 um the same netlist
routes without violations (run route_3). The extra 6 um are taken from the
logic on either side of the group, 3 um each.

The port band under the wings is the core height less the wing height,
198.72 - 169.15 = 29.57 um (run route_3). It must be at least 20 um, so a
core shorter than 189.2 um re-derives the floorplan before the outline is
frozen.

Signals route on M2 to M7 and may cross the macros on M5 to M7, which block
M1 to M4 only. The 128 hit bits and the row broadcast cross the wings there.
M1 holds the cells' own wiring and the rails, and the router reaches the
cells' M1 pins through V1. With M1 open to the router (layout s13, 2,840 um
of signal wire on M1), the DRC deck found V0.M1.AUX.3 markers where router
wires joined input pins on M1. Layouts s20 to s23 have no signal wire on
M1, and the deck found no marker on s20.

Macros are placed ``R0`` or ``MY`` only, never rotated.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pins, in order west to east (south) or south to north (west), bit 0
       first
   * - south
     - ``llc_rsp_valid``, ``llc_rsp_id``, ``llc_rsp_dirty``, ``llc_rsp_data``,
       ``llc_rsp_ecc``, then ``prb_valid``, ``prb_addr``, ``prb_way``,
       ``prb_id``, ``prb_ready``, ``prb_done_valid``, ``prb_done_id``,
       ``prb_done_written``, then ``snp_valid``, ``snp_type``, ``snp_addr``,
       then ``upd_valid``, ``upd_index``, ``upd_word``, then ``wq_valid``,
       ``wq_addr``, ``wq_data``, ``wq_ecc``, ``wq_poison``, then
       ``wq_credit_return``
   * - west
     - ``orn_valid``, ``orn_row``, ``orn_ready``, beside the port band
   * - north
     - ``ahb_*``, ``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``, over the spine

The south edge carries 1,569 pins: 584 of the line return, 45 of the probe
and its done report, 30 of the snoop, 304 of the updates, 605 of the
write-queue hand-off and one credit return. They are placed on the vertical
layers M5 (48 nm track pitch) and M7 (64 nm), alternately. With a pin on every
k-th track of both layers the pins take

.. math::

   L = \frac{1569\,k}{1/0.048 + 1/0.064} = 43.0\,k\ \mathrm{um}

At k = 4, which leaves three free tracks between the pins of a layer, L is
172 um. That fits the 217.4 um of south edge from the west edge of the west
wing's inner lane channel (x = 70.2 um) to the east edge of the east wing's
(x = 287.5 um), against an edge of 357.7 um. The 576-bit return enters at the
south-west of the spine and the 605-bit write-queue bus leaves at its
south-east. The race tracker and probe arbiter sit at the ``prb`` and ``snp``
pins.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 833.3 ps
     - everything except the fabric side of the register crossing
   * - ``fab_clk``
     - 2.5 ns
     - ``wbh_ahb_regs`` and the fabric side of ``wbh_cdc_regbus``

The clocks are asynchronous to each other, and only ``wbh_cdc_regbus`` and
the reset synchronisers cross between them. Setup uncertainty is 25 ps and
hold uncertainty 8 ps, with 5% OCV, at SS (0.63 V, 100 C) for setup and at SS
and FF for hold.

Trees
-----

The ``core_clk`` pin and the root of its tree are at the north edge of the
spine. A trunk runs down the spine and branches into the four lane channels,
the harvest channel and the spine's logic. Each lane's clock gate
(``wbh_clock_gate``) sits at the head of its lane's branch in the lane
channel. ``fab_clk`` has its own small tree in the north of the spine, where
the AHB subordinate and the fabric side of the crossing are placed.

SRAM clock offset
-----------------

The SRAM clock pins are clocked ahead of the register leaves around them, so
that the macros' hold is met by skew rather than by delay buffers on 3,568
macro input pins, and the read paths gain the same time. The offset is a
difference of buffer delays and shrinks at the fast corner. It is set to at
least 40 ps at FF, which is about 80 ps at SS. Hold buffers cover any pin that
the offset leaves short.

The offset is built with the tree. Before the tree is built the SRAM clock
pins are given a clock latency of -120 ps, which the tree builder turns into
skew and then removes, so that the pins are timed with the tree's own
arrival. The fast corner gets about 0.55 of the slow corner's lead, so 120 ps
at SS leaves the 40 ps at FF some 15 ps of margin for repair and routing. On
layout s23 the least lead after the clock-tree stage was 107.7 ps at SS and
56.5 ps at FF against the mean of the registers within 30 um, with a register
skew of 15.7 ps at SS (runs cts_2 and route_6). Taps chosen on the finished register tree,
the earlier way, slowed the nets that they loaded and fell short of the
offsets once the grid moved the placement.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - hold at a macro input (FF)
     - value
     - basis
   * - macro hold, typical view, derated 10%
     - 50 x 1.1 = 55 ps
     - estimate
   * - hold uncertainty
     - 8 ps
     -
   * - required
     - 63 ps
     - estimate
   * - clock offset at FF
     - 40 ps or more
     -
   * - register clock-to-output at FF
     - 25 to 30 ps
     -
   * - available with no wire or logic delay
     - 65 ps or more
     - margin 2 ps or more

The read data of a macro leaves 218 ps after its clock, 240 ps with the 10%
derating (estimate), and every macro output is registered or compared beside
the macro. At SS the read path then has 833.3 - 240 - 25 + 80 = 648 ps to the
capturing register, less its setup, and a path into a macro gives up the same
80 ps. The macro figures rest on typical-only views and are estimates until
the first clock-tree run reports the offset at SS and FF and the hold slack on
every macro input pin at FF.

Port registers and budgets
--------------------------

Every port has a register at the port. Port budgets count from the mean clock
arrival at the port registers of the port's clock, and those registers are
balanced within 5% of the period of that mean (41.7 ps for ``core_clk``, 125
ps for ``fab_clk``). The external side of each budget is the port's input or
output delay, and the block's side is the period less that delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 35 15 15 15 20

   * - ports
     - clock
     - period
     - external delay
     - block's side
   * - ``llc_rsp_*``, ``prb_*``, ``snp_*``, ``upd_*``
     - ``core_clk``
     - 833.3 ps
     - 330 ps
     - 478 ps
   * - ``wq_*``
     - ``core_clk``
     - 833.3 ps
     - 375 ps
     - 433 ps
   * - ``orn_*``
     - ``core_clk``
     - 833.3 ps
     - 415 ps
     - 393 ps
   * - ``ahb_*``
     - ``fab_clk``
     - 2.5 ns
     - 1.25 ns
     - 1.225 ns
   * - every port in ``shift``
     - both
     - 10 ns
     - 4 ns
     - 5.975 ns

The block's side holds the register's distance from the mean arrival, the wire
from the pin and the register's setup (inputs), or that distance, the
clock-to-output time and the wire to the pin (outputs). Every input is driven
by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF. The minimum input delay
is zero, so an input port register that is clocked later than the mean needs a
pin-to-register delay of at least its lateness plus its hold time and the 8 ps
of hold uncertainty.

``orn_valid`` loads more than its port register, because the handshake also
decides the scheduler's next slot state and ``orn_ready``. The scheduler forms
both outcomes from registered state and the freed rows, so ``orn_valid`` only
selects between them at the registers (run place_3).

Resets
------

Each domain has a ``wbh_reset_sync`` of three flops in series. The first two
synchronise the asynchronous pin and the third is the main stage. The early
stage is asserted with the second flop, one cycle before the main stage, and
is released with the main stage. Every register of the domain takes
its synchronous reset from the main stage, because ASAP7 scan flops have no
asynchronous reset. The ready and valid outputs (``orn_ready``, ``prb_valid``,
``prb_done_valid``, ``wq_valid``) are cleared by the early stage, so that no
transfer is accepted or presented at the edge that clears the logic behind
it. Because the pin is synchronised first, the block still presents probes,
hand-offs and done reports in the first three cycles after ``core_rst_n``
falls, and the neighbours, which share the channel reset, must take them
until the outputs are low. A line handed off in the last of those cycles can
lose its done report to the reset, so the LLC keeps it dirty and it may be
harvested once more after the reset. The minimum lengths and what each reset does to the other domain are
specified in *wbh interfaces and registers*, section Resets.

Power
=====

Standard-cell rails are on M1 and M2. The mesh is M8 horizontal and M9
vertical and is fed where the chip's grid meets the block's M9 straps. Each
macro's M4 supply pins are joined to the mesh by via stacks through M5, M6 and
M7. Decap fills the spine's part of the port band first.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - power budget
     - value
     - basis
   * - 38 macros at 3 mW
     - 114 mW
     - limit
   * - flops and logic, at least
     - 16 mW
     - estimate
   * - total
     - 130 mW
     - estimate
   * - over the 71,081 um2 core of run route_3
     - 1.83 W/mm2
     - estimate
   * - static drop limit per rail, 3% of 0.7 V
     - 21 mV
     - limit

For the power and IR checks each SRAM is taken at its Liberty power under the
workload, with ``power.macro_mw`` at zero. The workload clocks every macro in
every cycle, so each counts 3.35 to 3.36 mW, above the budget's 3 mW floor
(run route_5). A change that gates the macros' clocks must set
``power.macro_mw`` to make up the difference.

A mesh of this kind at 1.6 W/mm2, fed at points 50 um apart, showed 2.7% plus
0.2% of the block's own drop. Scaled to 2.0 W/mm2 that is about 3.6%, over
the limit. The drop between point feeds in a mesh grows with the square of the
feed pitch, so feed points no more than 40 um apart give about 3.6% x
(40/50)^2 = 2.3%, which leaves about 0.7% for the via stacks and the rails.
Feed points are placed every 40 um along each M9 strap. The M9 straps are
1.6 um wide with a pitch of 20 um for each supply net, so the feeds of a net
lie on a 20 x 40 um grid and each serves about 800 um2. Each net has 18
straps with five feed points each, 90 in all, and a feed carries about 2.8 mA
at the measured 174 mW. Where the chip's grid cannot place feeds that close,
each feed is spread over its pad's strap area instead.

The M8 straps (1.6 um) have a pitch of 10 um for each net, half that of the
M9 straps. Vertical M7 feed straps (0.544 um) carry the current from the M8
straps down to the rails, and the rails climb to them through via stacks at
every crossing. M7 carries these straps although it is also a signal layer,
because the stacks need a vertical conductor that crosses every rail. A
horizontal M8 strap runs along the rails, so one of each net would cover the
rails of the other net for their whole length, while M7 is the highest
vertical layer below the mesh and its feed straps take 11% of its tracks
(0.544 um in every 5 um).

The M7 feed straps are placed from the macro edges, not at one pitch. Each
channel between two macro columns carries straps of the two nets in turn, at
even steps of at most 5 um, with the outer ones 0.5 um clear of the halos, so
that every point of a channel lies within 6.04 um of a strap of each net
(half the 10 um feed pitch, the clearance and one strap width). Over a macro
column the straps serve only the rows south and north of the macros, and
stand half a step in from the column's edges. A strap that reaches into a
halo is cut along the whole macro, and the floorplan check fails such a strap
and any channel side farther than 6.04 um from a strap of either net. The
straps stop about 1.5 um beyond a macro's top and bottom edges, so the rails
of the rows in that gap meet no stack along the macro, and soft placement
blockages keep global placement out of those rows (run ir_2). The feed points
and the SRAM power are written into the sign-off settings from the routed DEF
by ``make power-sources``, and the sign-off command's power and ir checks give
the measured figures. The 3% is the block's own share, from its feed points
to the cells, and the chip's drop to the feed points is outside it. The check
takes it against the nominal 0.7 V, so 3% is 21 mV.

The drop of the 20 um grid missed the limit (5.00% on VDD and 5.74% on VSS,
run route_5). Most of it lay along the rails and the M7 runs between via
stacks, in the port band under the spine and between the spine's macros, and
not in the M9 mesh, whose feeds the estimate above covers. Halving the M7 and
M8 pitch to 10 um halved those runs (2.71% on VDD and 3.07% on VSS on layout
s22, run signoff_4). With one pitch, the M7 VSS strap at x = 177.2 um entered
the halo of the east data column and was cut along it, so the last 10 um of
the harvest channel had no VSS stack and VSS read 3.09% on s23. The straps
placed from the macro edges mend that in every channel (run route_7).

DDR5-5600 grade
---------------

The grade runs core_clk at 1.4 GHz on the release grid with three changes: a
finer M8 mesh over the port band, the other M8 straps in pairs beside the feed
rows, and a smaller halo of the macros' own grid. The M9 straps and the feed
points are those of release 1.0. The grid is sized for 215 mW, with the port
band drawing 1.25 times its current at 1.2 GHz, which is the clock ratio of
1.17 with room for the grade's own port registers.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - power at 1.4 GHz
     - value
     - basis
   * - 38 SRAMs at their Liberty power, 2.69 pJ a cycle at 714.3 ps and
       0.129 mW of leakage (3.895 mW each)
     - 148.0 mW
     - Liberty
   * - logic of release 1.0 (176.0 mW less 127.6 mW of SRAMs, run
       signoff_7) scaled by 834/714.3
     - 56.5 mW
     - estimate
   * - total, to which the grade's timing repair and Vt mix add
     - 204.5 mW
     - estimate
   * - sizing value
     - 215 mW
     - limit
   * - port band (cells below y = 20 um) under the workload of run
       signoff_7
     - 15.4 mW
     - run grid_5600
   * - port band at 1.25 times that
     - 19.3 mW
     - limit

Each SRAM's Liberty power at the grade's clock is above the 3.5 mW that the
drop checks take at least, so the grade's sign-off settings carry no
``power.macro_mw``. They are written from the placed DEF with that floor,
which the placed estimate also takes.

On the release grid, at 215 mW and with the port band at 1.25 times, the worst
port band points read 16.7 mV on VDD at (147.83, 17.82) and 13.5 mV on VSS at
(152.09, 12.15) (run grid_5600). Both lie within 4 um of a via stack. With the
resistance of one part after another set close to zero, the VDD drop there
splits into 6.2 mV in the M8 and M9 mesh, 1.8 mV along the M7 strap, 4.1 mV in
the via stacks and 4.6 mV in the rails, and the VSS drop into 4.7, 1.1, 3.9
and 3.8 mV. More M7 straps in the channels would only shorten the rails.

From the core's south edge up to y = 23.47 um the M8 straps of each net
therefore stand 5 um apart instead of 10 um, 1.4 um wide (ten straps). That is
1.75 times the M8 width per micron of height, and it puts an M8 crossing of
each net within 2.5 um of every point of an M7 strap instead of 5 um. The drop
along a loaded M7 run goes with the square of its length, so the M7 share
falls to about a quarter. The width is the largest that keeps the kit's 1.0 um
spacing of wide M8 at 2.5 um between straps. The band crosses only the lower
edge of the data and check macros, as the release strap at y = 21.97 um did.

The sign-off command read VSS higher than the router's grid analysis, by 6.5
mV at the release's worst VSS point (17.3 against 10.8 mV, runs signoff_7 and
grid_5600) and by about 2 to 6 mV over most of the core, while VDD agreed
within 1 mV. Its current files show the current of every VSS feed point
running up its M9 strap to the next VSS M8 strap, and none down. With evenly
spaced straps that strap stood 6.7 um above the feed rows (y = 20.26 + 40k
um), where the next VDD strap stood 1.7 um above them. Above the band the M8
straps therefore stand in pairs, a VDD strap 0.6 um above each feed row and a
VSS strap 2.8 um above it, still 10 um apart for each net. The band's straps
at y = 20.97 and 23.47 um do the same for the first feed row. The regular
straps start at least 2.5 um clear of the band, because the grid generator
dropped, without a message, an M8 strap that stood 2.0 um from a strap of the
other set.

The macros' own grid keeps a halo of 0.9 um instead of 1 um. With 1 um, the
via stack of the first VDD rail above the data columns (y = 115.02 um) would
reach 0.007 um into the halo, so the M7 straps over the columns began at the
next VDD rail, and the cells of that row drew their VDD current along the rail
from the channels, 35 um apart. The placed estimate's probe on that row read
2.93% on the grade before the change.

The grid takes no routing track of M2 to M5 or M7. The M8 straps over the
macros carry the macros' via stacks to M8 (1,402 instead of 1,394), which now
stand at other heights, so 139 M6 tracks over the macros are newly touched and
134 freed. Two changes were tried and left out because of their tracks. An M8
mesh at 5 um over the whole core read the same in the port band but took 131
more M6 tracks over the macros, where the hit bits and the row broadcast cross
the wings. Four cuts on each level of the via stacks instead of two lowered
the port band points by a further 1.4 mV but touched 378 more M3 tracks and
279 more M5 tracks.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - placed estimate of the grade, make g5600-ir-placed (run
       grid_5600)
     - release grid
     - grade grid
   * - power, slow corner, 0.2 toggles a cycle
     - 214.7 mW
     - 214.5 mW
   * - VDD
     - 2.15%, SRAM pin of the check macro (230.10, 30.82)
     - 1.91%, SRAM pin of the state macro (230.10, 52.80)
   * - VDD with probes
     - 2.93% at (138.11, 115.02)
     - 1.92%, the same pin
   * - VSS
     - 1.60%, SRAM pin of the check macro (230.10, 30.43)
     - 1.69%, the same pin
   * - VSS with probes
     - 2.25% at (249.32, 39.15)
     - 2.17% at (249.32, 55.89)
   * - worst port band point, VDD and VSS
     - 0.99% and 0.85%
     - 0.87% and 0.69%

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - release layout, 215 mW, port band at 1.25 times, router's grid
       analysis (run grid_5600)
     - release grid
     - grade grid
   * - VDD, worst point
     - 17.1 mV (2.44%) at (153.76, 76.14)
     - 17.1 mV (2.44%), the same point
   * - VDD, worst port band point
     - 16.7 mV (2.39%) at (147.82, 17.82)
     - 14.2 mV (2.02%) at (154.44, 9.72)
   * - VSS, worst point
     - 16.4 mV (2.35%) at (176.63, 66.69)
     - 16.5 mV (2.36%), the same point
   * - VSS, worst port band point
     - 13.5 mV (1.93%) at (152.09, 12.15)
     - 11.8 mV (1.68%), the same point

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - release layout, workload at 1.2 GHz (176.0 mW), sign-off ir check
     - release grid (run signoff_7)
     - grade grid (run grid_5600)
   * - VDD
     - 1.79%, 12.5 mV at (147.83, 17.82)
     - 1.60%, 11.2 mV at (153.87, 76.14)
   * - VSS
     - 2.47%, 17.3 mV at (152.09, 12.15)
     - 1.62%, 11.4 mV at (156.71, 9.99)

The worst points outside the port band are clock leaf buffers at the edges of
the harvest channel, which the grade's grid leaves as they are. The grade
itself has no routed layout yet, so its own sign-off ir check is still to be
run.

Spare cells
===========

A square grid of groups at 35 um leaves a worst point 24.75 um from a group,
only 0.25 um inside the 25 um bound, and a group pushed off a macro breaks it.
Spare groups are therefore placed by query along both macro-facing edges of
every lane channel and of the harvest channel, at a pitch of 35 um or less,
along the back edges of the harvest macro columns, and on a square grid of 30
um or less in the spine logic and in the port band.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - farthest point
     - distance
     - derivation
   * - seam of a back-to-back pair, or the outer core edge of a wing
     - 24.2 um
     - sqrt(16.72^2 + 17.5^2)
   * - centre of a harvest data macro
     - 24.1 um
     - sqrt(16.63^2 + 17.5^2)
   * - centre of a set-state macro
     - 19.4 um
     - sqrt(8.36^2 + 17.5^2)
   * - inside a lane channel
     - 20.2 um
     - sqrt(10^2 + 17.5^2)
   * - inside the harvest channel
     - 21.8 um
     - sqrt(13^2 + 17.5^2)
   * - spine and port band grid
     - 21.2 um
     - 30 / sqrt(2)

The centre line of a back-to-back pair of macro columns is 16.72 um from the
groups on either side, and a group 35 um along the edge is at most 17.5 um
away in the other direction. Every core point is then within 24.2 um of a
group, with 0.8 um of margin. The CI floorplan check measures the distance map
on the placed design and must fail on a layout with one group removed.

Each group holds the cells below, with inputs tied through one tie cell.
ASAP7 has no multiplexer cell, so AO22 and AOI22 stand in for it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - cell
     - count
     - area (um2)
     - subtotal (um2)
   * - ``NAND2x2_ASAP7_75t_R``
     - 2
     - 0.1458
     - 0.292
   * - ``NOR2x2_ASAP7_75t_R``
     - 2
     - 0.1458
     - 0.292
   * - ``AOI22x1_ASAP7_75t_R``
     - 2
     - 0.1458
     - 0.292
   * - ``OAI22x1_ASAP7_75t_R``
     - 2
     - 0.1458
     - 0.292
   * - ``AO22x2_ASAP7_75t_R``
     - 2
     - 0.1458
     - 0.292
   * - ``INVx4_ASAP7_75t_R``
     - 2
     - 0.0875
     - 0.175
   * - ``BUFx4_ASAP7_75t_R``
     - 2
     - 0.1021
     - 0.204
   * - ``SDFHx1_ASAP7_75t_R`` on the nearest clock leaf
     - 2
     - 0.3645
     - 0.729
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 0.0437
     - 0.044
   * - group
     - 17
     -
     - 2.61

The flow places 135 groups (77 on macro edges, 26 on the grid and 32 that
fill in where the distance map needs one), 346.4 um2 or 2.30% of the
standard-cell area, with the farthest core point 23.6 um from a group (run
route_6). The requirement is at least 2%, measured by the CI floorplan check
on the placed design. A group holds 16 gates, so either change of the respin
fits in the groups nearest its cone (ECO A took 2 gates of one group and ECO B
2 of another, runs eco_a and eco_b). The spare flops are not stitched into the
scan chains, so using one leaves the chains unchanged.

Scan and modes
==============

The design is full scan with 16 chains: chains 0 to 14 on ``core_clk`` and
chain 15 on ``fab_clk``. Flops are swapped to scan flops after the floorplan
and stitched by location after a first global placement, with the 15
``core_clk`` chains balanced to within one flop. The flops of the two reset
synchronisers are not scanned, so that the reset pins keep control of each
domain's reset in test. Each lane clock gate takes ``scan_en`` on its test
enable. ``scan_out`` is tied to 0 in the RTL and driven by the chains after
stitching. A scan shift simulation drives every chain end to end.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - mode
     - clocks
     - conditions
   * - ``func``
     - ``core_clk`` 833.3 ps, ``fab_clk`` 2.5 ns
     - ``scan_en`` = 0
   * - ``shift``
     - both 10 ns
     - ``scan_en`` = 1, scan ports budgeted 4 ns of 10

Metal-only respin
=================

Both changes lie in one small cone each, written so in the RTL to keep them
so.

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - change
     - function
     - base
     - respin
   * - ECO A
     - probe issue threshold in ``wbh_probe_arb``
     - free credits of 4 or more
     - free credits of 12 or more
   * - ECO B
     - squash-enable decode in ``wbh_race_tracker``
     - ``snp_type`` = 2 (invalidate)
     - ``snp_type`` = 1 or 2 (read-for-ownership or invalidate)

ECO A reserves credits of the next stepping's write queue for patrol-scrub
writes. ECO B makes a read-for-ownership that hits a live entry squash the
harvest, and it waits for the fabric's approval, so it is applied after ECO A
on the database that ECO A leaves.

Each change must keep to these limits:

* at most 30 gates, all taken from the spare groups,
* no instance added, removed, moved or resized,
* every layer below M1 XOR-clean against the base GDS.

Each change is a script on a routed database, and make builds it from the
committed files. The base RTL, flow and database stay as they are, so make
still rebuilds the base. A revision lives in its own folder under
``build/eco/`` with the files below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``eco/eco_a.patch``, ``eco/eco_b.patch``
     - the change to the RTL, the reference model and the testbench, applied
       by make to a copy of ``rtl/``, ``model/`` and ``tb/`` in ``src/``
       (ECO B's on top of ECO A's)
   * - ``flow/eco_a.tcl``, ``flow/eco_b.tcl``
     - the layout change, with the procedures of ``flow/eco_common.tcl``
   * - ``eco/eco.mk``
     - the make rules of the copy, its synthesis, the layout change, its GDS
       and the checks
   * - ``signoff/wbh.eco_a.toml``, ``signoff/wbh.eco_b.toml``
     - the revision's ``[frozen]`` table and targets, included by
       ``signoff/wbh.toml`` with ``-D rev=eco_a`` or ``-D rev=eco_b`` only

ECO A starts from the base database ``$(FLOW_DIR)/final.odb`` and ECO B from
the database that ECO A leaves. The layout script reads the database, finds the changed logic by query from
the registers that feed it, and takes the nearest free spare gates of the kinds
it needs. A spare is free while every input sits on its group's tie nets and
its output is open. The script moves the load pin of the old logic to the new
net and leaves the old gates placed, still driving their other loads. Every
touched net (the register outputs, the old net, the spares' tie nets and the
new nets) loses its wires, and the global router updates those nets
incrementally before the detailed router routes them. Any router violation or
open net stops the script. It then writes ``final.odb``, ``final.def`` and
``final.v``, extracts the parasitics as the finish stage does, reports setup
and hold at SS and FF, including the worst paths through the changed logic,
and the GDS is streamed with the base's ``flow/stream.py``.

ECO A
-----

Synthesis builds ``credits >= 4`` from the inverted register outputs as
``~credits[7:4] & ~credits[3:2]``, with one AND2 for ``~credits[3] &
~credits[2]`` that also feeds the zero test of the counter. For 12 that term
becomes ``~(credits[3] & credits[2])``, which a spare NOR2 of the two inverted
outputs and a spare inverter give. The new net takes the term's pin in the
issue logic of ``u_probe_arb``, and the AND2 keeps its other load.

ECO B
-----

The decode of type 2 alone is one OR3 of ``~snoop_valid``, ``~snoop_type[1]``
and ``snoop_type[0]`` (through an INVx1), which gives the inverted squash
enable. Types 1 and 2 are the two whose bits differ, so the OR3's type pins
take ``snoop_type[1] & snoop_type[0]`` from a spare NOR2 and
``~snoop_type[1] & ~snoop_type[0]`` from a spare AO22 whose second input pair
stays on its tie nets, and ``~snoop_valid`` stays on its pin. Both terms are
one gate from the register outputs, and the AO22 loads them less than an
inverter and NOR2 pair would. The INVx1 is left in place with no load. Two
spares are used.

Checks
------

Each check below fails on a bad input kept in ``tests/`` (``make
test-eco-a-checks``, ``make test-eco-a-bench`` and the same for ECO B). ECO B's
targets are named ``eco-b-...``. Its DEF is checked against ECO A's, for its
own 30 spare gates, and against the base, for 60 over both changes. Its GDS
and its ``[frozen]`` table are held to the base, and its testbench must fail
the RTL of ECO A.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - command
     - passes when
   * - testbench
     - ``make eco-a-bench``, the twelve runs on the patched copy
     - every run passes. The base RTL must fail the credit cases at 4 to 11
       free credits.
   * - equivalence
     - ``make eco-a-equivalence``, the revision's netlist against the patched
       RTL, guided by the patched RTL's synthesis
     - the checker exits 0
   * - placement and spares
     - ``make eco-a-def`` (``scripts/check_eco_def.py``), the revision's DEF
       against the base DEF
     - no cell is added, removed, resized or moved, pins, supply nets and die
       are unchanged, and at most 30 spare gates are used
   * - layers below M1
     - ``make eco-a-xor`` (``scripts/check_eco_xor.py``), the revision's GDS
       against the base GDS
     - the XOR is empty on every layer of either file that the kit does not
       name as M1 or above (metals, V1 and up)
   * - timing
     - ``make eco-a-timing`` (``scripts/check_eco_timing.py``), the
       revision's timing summary against the base's, in the flow's own timing
     - setup at SS and hold at SS and FF are met, and no path outside the
       change has less setup slack than the worst path of the base
   * - sign-off
     - ``make signoff-eco-a``, the whole sign-off of
       ``signoff/wbh.toml -D rev=eco_a`` under the run name wbh-eco_a
     - SIGNOFF PASS, in which ``[frozen]`` keeps ports, clock tree,
       placement, base layers, pins, pin order, outline and the M8 and M9
       layers, and no cell is added, removed, resized or moved

DDR5-5600 grade
===============

The grade pairs the block with a DDR5-5600 channel, whose DRAM clock of
2.8 GHz gives a ``core_clk`` of 1.4 GHz (714.3 ps). It is built from the same
RTL with the description ``design_5600.json``, which defines
``WBH_PORT_REGISTERS``. That define sets the default of the top parameter
``PORT_REGISTERS`` to 1. Release 1.0 is built without it, with
``PORT_REGISTERS`` at 0, and its synthesized netlist (``make synth``) is the
same byte for byte as that of the release build. The grade keeps ``LANES`` at
32, the ports, the outline and every cycle target of section Throughput.

The port budgets keep their external delays in picoseconds, because the
neighbours' clock-to-output time, the wire between the blocks and the chip's
clock skew do not shrink with the period. The block's side of each boundary
path is therefore 119 ps shorter than at 1.2 GHz.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - ports
     - external delay
     - block's side at 714.3 ps
   * - ``llc_rsp_*``, ``prb_*``, ``snp_*``, ``upd_*``
     - 330 ps
     - 359 ps
   * - ``wq_*``
     - 375 ps
     - 314 ps
   * - ``orn_*``
     - 415 ps
     - 274 ps
   * - ``ahb_*``
     - 1.25 ns
     - 1.225 ns

Port registers
--------------

A placed report at 714.3 ps (*wbh design review*, R14 of the grade) showed
two inputs that the layout cannot close.
``orn_valid`` missed by 71.1 ps, and 221 ps of that path is wire and inverters
from the west pin to the scheduler, where the handshake decides the slot state
and ``orn_ready``. The ``llc_rsp`` return missed by 26.9 ps into its register
and the id decode ahead of it. With ``PORT_REGISTERS`` at 1 each of these pins
loads only a register placed beside it, and the logic that read the pin reads
that register one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 38 10 26 26

   * - register
     - bits
     - loaded from
     - read by
   * - ``u_scan_sched.g_orn_port.valid``
     - 1
     - ``orn_valid``
     - handshake
   * - ``u_scan_sched.g_orn_port.ready``
     - 1
     - ``orn_ready``
     - handshake
   * - ``u_scan_sched.g_orn_port.row``
     - 20
     - ``orn_row``
     - handshake register (``port_row``)
   * - ``u_scan_sched.g_orn_port.mode``
     - 1
     - ``accept_mode``, the ``CTRL.ENABLE`` that ``orn_ready`` was loaded with
     - slot allocation
   * - ``u_harvest_buf.return_valid``, ``return_id``, ``return_dirty``,
       ``return_data``, ``return_ecc``
     - 584
     - ``llc_rsp_valid``, ``llc_rsp_id``, ``llc_rsp_dirty``,
       ``llc_rsp_data``, ``llc_rsp_ecc``
     - return register (``rsp_*``) and its id decode

The grade therefore has 607 registers more than release 1.0. Synthesis of
the grade (``make g5600-synth``) gives 89,453 standard cells with 22,527
registers, against 86,552 and 21,920 for release 1.0.

Notification handshake
----------------------

A notification is transferred, as before, in a cycle in which ``orn_valid``
and ``orn_ready`` are both high. The port register keeps ``orn_valid``
together with the ``orn_ready`` that was presented in the same cycle, and the
scheduler takes the transfer from the AND of the two one cycle later. The
transfer is then allocated or discarded with the enable that ``orn_ready`` was
computed with, which the port register carries as ``mode``, so that a
notification taken while the queue was full is still always one that is
discarded.

``orn_ready`` stays a register output. Its next value is formed from
registers only (the slot state, the freed rows, the port register, the
clearing walk and the enable), so no input and no path from the pins reaches
it. A transfer in cycle n reaches the slot logic in cycle n + 1, after the
``orn_ready`` of cycle n + 1 has been loaded, so one slot is kept for it. That
slot is the skid entry. While ``orn_ready`` is high with ``CTRL.ENABLE`` at 1,
it stays high only if two slots are free after the allocation of the current
cycle, and otherwise one free slot is enough. At 16 lanes it does not stay
high in that case at all, because the lanes take a row only every second
cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - state at edge n + 1
     - ``orn_ready`` in cycle n + 1
   * - walk not done, or core reset (early stage)
     - 0
   * - ``CTRL.ENABLE`` = 0
     - 1
   * - ``orn_ready`` = 1 and ``accept_mode`` = 1 in cycle n
     - 1 if two or more slots are free after the allocation of cycle n (32
       lanes), 0 (16 lanes)
   * - otherwise
     - 1 if a slot is free after the allocation of cycle n

The queue still takes 16 rows. A notification is never taken without a slot,
and none is lost or counted twice. With exactly one slot free and no transfer
in a cycle in which ``orn_ready`` is high, ``orn_ready`` falls for one cycle
and then rises again.

Line return and squash
----------------------

A line waits one cycle in the pin register before it reaches the return
register and its gate, so the path from the return to the hand-off is one
cycle longer. The pin register needs no snoop compare of its own, because the
entry of a line in it is still live. A squashing snoop in the cycle of the
return sets the entry's squash flag before the line reaches the return gate,
which drops it. A snoop in the next cycle, while the line waits in the pin
register, sets the flag at the edge at which the line passes the return gate,
and the line is then blocked at the ``wq`` port register, as a line is in
release 1.0 when the snoop comes in the cycle of its return. The rule
of *wbh interfaces and registers*, section Snoops and squash, holds unchanged
relative to the hand-off. A snoop up to cycle h - 2 squashes, and one in cycle
h - 1 or later does not. The LLC's own share of the 61-cycle round trip of
section Throughput, from ``prb_valid`` to ``llc_rsp_valid`` of a line that
passes straight on, is therefore 55 cycles, one fewer than in release 1.0.

Latency in cycles
-----------------

The notification path gains its port register as edge 1, and the register
that release 1.0 calls the ``orn`` port register becomes the handshake
register at edge 2. Edges 3 to 10 are edges 2 to 9 of section Notification
path.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure, 32 lanes
     - release 1.0
     - grade
     - target
   * - notification handshake to first ``prb_valid``
     - 9
     - 10
     - 10 or fewer
   * - probe to pass-through hand-off, in the calibration of
       ``+test=races``
     - 7
     - 8
     -
   * - ``wq_credit_return`` high, with no credit free, to the ``wq_valid``
       of a buffered line
     - 7
     - 7
     -
   * - snoop register to squash flag
     - 1
     - 1
     - 1
   * - rows handled in 1,997 cycles of update traffic, busiest bank
       written 53 times
     - 1,948
     - 1,947
     - 1,920 or more
   * - cycles per line handed off (``harvest_cycles_per_line``)
     - 1
     - 1
     - 1

The figures are those of the testbench on the RTL (``+test=latency``,
``+test=races``, ``+test=updates`` and ``+test=workload``) at 833.3 ps for
release 1.0 and at 714.3 ps for the grade, in the sign-off command's bench
check of each, except the buffered line's figure, which follows from the
pipeline. A credit returned in cycle k passes the credit port register and
the gain register, and the count holds it from cycle k + 3. The waiting line
is read in that cycle and reaches ``wq_valid`` four cycles later, in both
builds.

The grade takes the tenth cycle that the bound allows, so it leaves no edge
for a repeater on the broadcast or on the hit return, and at 16 lanes a row
whose hits lie only in second-read banks would take 11 cycles. The ``ROWS``
and ``DROPS`` counters and the rows-queued field of ``STATUS`` hold an event
one cycle later than in release 1.0, because the notification and the line
return each pass a port register first.

Estimates
=========

The following figures are estimates and are replaced by measured ones as the
runs in the last column report them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure
     - replaced by
   * - macro hold 55 ps, read delay 240 ps, SRAM hold margin (typical-only
       views)
     - the first clock-tree run, at SS and FF
   * - 1.83 W/mm2, 2.3% static drop, 3.3 mW per macro (typical-only views)
     - the IR run on the first placed design
   * - 82 spare groups, 2.1% of cell area
     - the CI floorplan check on the placed design
