===============================
wbh interfaces and registers
===============================

The harvester talks to four neighbours. The DRAM scheduler sends open-row
notifications on ``orn``. The LLC ring stop takes probes on ``prb``, answers
them on ``llc_rsp``, receives a done report for each on ``prb_done``, sends
snoops on ``snp`` and set-state updates on ``upd``. The write queue takes lines
on ``wq`` and returns credits. The fabric reaches the registers through an
AHB-Lite subordinate. Every port except the AHB and scan ports is timed on
``core_clk``.

Cycle n is the ``core_clk`` period that begins at rising edge n. An input is
said to be high in cycle n when it is high before edge n + 1, which its port
register samples. An output high in cycle n was loaded at edge n. Every input
and output has a register at the port, and no output depends on an input in
the same cycle.

Ports
=====

The top module is ``wbh`` with one parameter, ``LANES`` (32, or 16). Every port
is a scalar or a packed vector.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz (833.3 ps)
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 400 MHz (2.5 ns), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - chain inputs, chains 0 to 14 on ``core_clk``, chain 15 on ``fab_clk``
   * - ``scan_out``
     - out
     - 16
     - both
     - chain outputs, 0 until the chains are stitched in the layout

Open-row notifications
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``orn_valid``
     - in
     - 1
     - core
     - a notification is offered
   * - ``orn_row``
     - in
     - 20
     - core
     - row id {rank, bank group, bank, row[13:0]}, opaque to the block
   * - ``orn_ready``
     - out
     - 1
     - core
     - the block accepts a notification in this cycle

Probes and done reports
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``prb_valid``
     - out
     - 1
     - core
     - a probe, high for one cycle per probe
   * - ``prb_addr``
     - out
     - 27
     - core
     - line address {row[19:0], column[6:0]}
   * - ``prb_way``
     - out
     - 2
     - core
     - tracked way (0 to 3) that hit
   * - ``prb_id``
     - out
     - 6
     - core
     - tracker entry and buffer slot of the harvest
   * - ``prb_ready``
     - in
     - 1
     - core
     - the ring stop can take probes (low for demand traffic)
   * - ``prb_done_valid``
     - out
     - 1
     - core
     - the harvest ``prb_done_id`` has ended, one cycle per report
   * - ``prb_done_id``
     - out
     - 6
     - core
     - id of the ended harvest
   * - ``prb_done_written``
     - out
     - 1
     - core
     - 1 when the line went to the write queue without poison, 0 when it was
       not harvested (clean, squashed, dropped or poisoned)

Line returns
------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``llc_rsp_valid``
     - in
     - 1
     - core
     - a line return, which cannot be refused
   * - ``llc_rsp_id``
     - in
     - 6
     - core
     - id of the probe answered
   * - ``llc_rsp_dirty``
     - in
     - 1
     - core
     - 1 when the line was dirty and is now harvest-pending in the LLC, 0
       when there is nothing to harvest
   * - ``llc_rsp_data``
     - in
     - 512
     - core
     - line data, 64-bit word j in bits [64j+63:64j]
   * - ``llc_rsp_ecc``
     - in
     - 64
     - core
     - check byte of word j in bits [8j+7:8j]

Snoops
------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``snp_valid``
     - in
     - 1
     - core
     - a snoop, which cannot be refused
   * - ``snp_type``
     - in
     - 2
     - core
     - 0 read-shared, 1 read-for-ownership, 2 invalidate, 3 reserved
       (ignored)
   * - ``snp_addr``
     - in
     - 27
     - core
     - line address

Set-state updates
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``upd_valid``
     - in
     - 4
     - core
     - bit s: slice s writes a word in this cycle
   * - ``upd_index``
     - in
     - 44
     - core
     - slice s in bits [11s+10:11s] = {bank[4:2], word[7:0]}
   * - ``upd_word``
     - in
     - 256
     - core
     - slice s in bits [64s+63:64s], the whole new set-state word

Write queue
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``wq_valid``
     - out
     - 1
     - core
     - a line hand-off, one cycle per line, which takes one credit
   * - ``wq_addr``
     - out
     - 27
     - core
     - line address, from the tracker entry
   * - ``wq_data``
     - out
     - 512
     - core
     - corrected line data, word j in bits [64j+63:64j]
   * - ``wq_ecc``
     - out
     - 64
     - core
     - check bytes recomputed from ``wq_data``, byte j for word j
   * - ``wq_poison``
     - out
     - 1
     - core
     - an uncorrectable error was found in the line or its stored address
   * - ``wq_credit_return``
     - in
     - 1
     - core
     - one credit returned in each cycle that it is high

AHB-Lite
--------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``ahb_hsel``
     - in
     - 1
     - fab
     - subordinate selected
   * - ``ahb_haddr``
     - in
     - 12
     - fab
     - byte address, bits [11:2] decoded
   * - ``ahb_htrans``
     - in
     - 2
     - fab
     - transfer type, bit 1 decoded (NONSEQ or SEQ starts a transfer)
   * - ``ahb_hwrite``
     - in
     - 1
     - fab
     - 1 write, 0 read
   * - ``ahb_hsize``
     - in
     - 3
     - fab
     - not decoded, every access acts on the whole word
   * - ``ahb_hwdata``
     - in
     - 32
     - fab
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - fab
     - the previous transfer on the bus has ended
   * - ``ahb_hrdata``
     - out
     - 32
     - fab
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab
     - 0 while the subordinate extends a data phase
   * - ``ahb_hresp``
     - out
     - 1
     - fab
     - always 0 (OKAY)

Transfer rules
==============

Notifications
-------------

A notification is transferred in every cycle in which ``orn_valid`` and
``orn_ready`` are both high. ``orn_ready`` is a register output. It is high
only when the set-state clearing walk has finished, the core domain is out of
reset, and either ``CTRL.ENABLE`` is 0 or the 16-entry open-row queue has a
free entry. At 16 lanes each lane reads two banks for a row, so ``orn_ready``
is also low in the cycle after a handshake that allocates a queue entry, and
rows are taken no faster than one every 2 cycles. The scheduler may hold
``orn_valid`` high and change ``orn_row`` in any cycle. A row's queue entry is
freed when every lane has reported and the row's last hit has been probed. A
row notified twice takes two entries, and each is scanned and harvested on its
own. With ``CTRL.ENABLE`` = 0 notifications are accepted and discarded, even
with a full queue, and no probe issues. Rows queued when ``ENABLE`` is written
0 stay queued, and their hits are probed once ``ENABLE`` is 1 again.

Probes
------

``prb_ready`` is registered at the port. The block presents a probe in cycle
n only if ``prb_ready`` was high in cycle n - 2, which the port register holds
in cycle n - 1 when the probe is chosen. Every presented probe is taken. When
the ring stop lowers ``prb_ready`` in cycle m, it must still take a probe in
cycles m and m + 1. A probe issues only when all of these hold:

* ``CTRL.ENABLE`` is 1,
* a tracker entry is free,
* at least 4 credits are free (12 after ECO A),
* ``prb_ready`` allows it, as above.

At most one probe is presented per cycle. For a hit on way k of the word read
for row R in bank b, ``prb_addr`` is {R, b, tag[1:0]} and ``prb_way`` is k.
``prb_id`` is the index of the tracker entry allocated for the harvest. An id
is presented again only after the done report of its previous harvest.

Line returns
------------

The LLC answers each probe exactly once on ``llc_rsp``, at least 2 cycles
after its ``prb_valid``, in any order. A return with ``llc_rsp_dirty`` = 1
carries the line and its check bytes. A return with ``llc_rsp_dirty`` = 0
frees the entry and ends the harvest with a done report (written = 0), and its
data is ignored. A return whose id has no live entry is dropped and counted in
``DROPS``, with no done report and no effect on any entry.

A dirty line passes straight to the write queue when a credit is free and no
other line is leaving. Otherwise it waits in its buffer slot until a credit is
free. The buffer holds a line for every entry, so a return never waits for
space.

Done reports
------------

Every probe ends in exactly one done report, one report per cycle at most,
which the ring stop cannot refuse.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - end of the harvest
     - written
     - report is presented
   * - line handed to ``wq`` with ``wq_poison`` = 0
     - 1
     - in the hand-off cycle or later
   * - line handed to ``wq`` with ``wq_poison`` = 1
     - 0
     - in the hand-off cycle or later
   * - return with ``llc_rsp_dirty`` = 0
     - 0
     - after the return
   * - squashed by a snoop
     - 0
     - after the return, once the line is dropped

A report always follows the line return of its id, so the LLC never sees a
done report for a probe that it has not answered. Reports of different ids
may come in any order, and a report may be delayed by others that end in the
same cycle.

Snoops and squash
-----------------

A snoop squashes a harvest when its type is squashing and its address equals
the address of a live tracker entry. The base revision squashes on
invalidate (type 2) only. After ECO B read-for-ownership (type 1) squashes as
well. Read-shared (type 0) and the reserved type 3 never squash. A snoop may
squash several entries of the same line at once (the same row notified
twice). A squashed harvest ends with a done report (written = 0) and is
counted in ``SQUASHES``. Its line is dropped wherever it is: before its return
arrives, in the buffer, or in the read and SEC-DED stages, where the line is
blocked at the ``wq`` port register and its credit is given back.

For a probe presented in cycle p and a line that would be handed off in cycle
h, a squashing snoop of the same address in cycle c has this outcome:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - snoop cycle
     - outcome
   * - c < p - 1
     - No squash. The probe reaches the LLC after the snoop, and rule 1 of
       section Rules for the LLC and the write queue makes the LLC answer it
       from the line's state after the change.
   * - c = p - 1 or c = p
     - Squash, because the entry is live from the edge that loads the probe.
       Either outcome would be correct, for the reason above.
   * - p < c <= h - 2
     - Squash, also for a snoop in the cycle of the line return.
   * - c >= h - 1
     - No squash. The line is handed off and reported written = 1 unless it
       is poisoned.

The last cycle in which a snoop still squashes is therefore h - 2, two cycles
before the hand-off would have been presented. The snoop is registered at edge
c + 1, and the same-cycle compare of that register with the leaving line
blocks the ``wq`` load at edge c + 2. These boundaries follow from the
pipeline and are checked by the races run of the testbench (``+test=races``),
which drives a snoop of each type in every cycle from the probe to one cycle
after the hand-off. The protocol document (``doc/protocol.rst``) gives the
boundary that the models confirm. The LLC may rely only on the rule that a
snoop in a cycle after the probe and at least two cycles before the hand-off
squashes.

Set-state updates
-----------------

Slice s of the LLC owns the banks whose bank[1:0] equals s. An update with
``upd_valid[s]`` = 1 writes the word ``upd_word[64s+63:64s]`` into bank
{``upd_index[11s+10:11s+8]``, s} at word ``upd_index[11s+7:11s]``, replacing
the whole word. Updates cannot be refused, and all four slices may write in
the same cycle. The bank, word and tag of a line follow the specification,
section Row-to-set mapping.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - set-state word bits
     - content
   * - [16k+15]
     - way k valid
   * - [16k+14]
     - way k dirty
   * - [16k+13:16k]
     - way k tag {row[19:8], column[1:0]}

A lane hits on way k when the way is valid and dirty and tag[13:2] equals
row[19:8] of the scanned row. The set-state vector only steers probes: a stale
dirty bit costs a probe answered with ``llc_rsp_dirty`` = 0, and a missing one
costs a line that the LLC writes back later itself. Neither can lose or
reorder data.

Write queue and credits
-----------------------

The block keeps an 8-bit count of free credits, 0 after a core reset. A
credit returned in cycle k is counted from cycle k + 3. A line takes its
credit when it is committed to leave, at the pass-through or the buffer read,
four cycles before its ``wq_valid``. ``STATUS[7:0]`` and the probe threshold
read this count. Up to any cycle, the number of hand-offs never exceeds the
number of credits returned in earlier cycles since the reset. The write queue
must never hold more than 255 credits for the block. A credit taken by a line
that is blocked at the ``wq`` port register by a squash never appears as a
hand-off. It is given back inside the block and counted again from the cycle
after the one in which the hand-off would have been presented.

Each hand-off carries the address from the line's tracker entry, the data
after SEC-DED correction and check bytes recomputed from that data. A word
with an uncorrectable error is passed as read, and the line is flagged with
``wq_poison``. The line is also poisoned when its stored address does not
match the tracker entry or its address-and-state word is uncorrectable.

AHB-Lite
--------

The subordinate starts a transfer in an address phase with ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` high. ``ahb_haddr[11:2]`` selects the
word, and ``ahb_hsize`` and ``ahb_haddr[1:0]`` are not decoded. ``ahb_hresp``
is always OKAY.

A transfer to ``ID`` or to an unmapped address completes with no wait state.
A transfer to a core register crosses to ``core_clk`` by one request and
acknowledge (four-phase, two-flop synchronisers on each side), and
``ahb_hreadyout`` is low from the first cycle of the data phase until the
acknowledge returns. The write data is taken in the data phase. The number of
wait states depends on the phase of the two clocks and must not be assumed. A core register is read in the
core cycle in which the request is seen, and the value returned is that
cycle's.

Registers
=========

Registers are 32 bits wide and word aligned. Other addresses read 0 and
ignore writes. Counters are 32 bits, count on ``core_clk``, wrap, and are 0
after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 20 15 10 45

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO, fabric
     - 0x574801nn
     - [31:16] 0x5748, [15:8] 0x01, [7:0] ``LANES`` (nn = 0x20 at 32 lanes)
   * - 0x004
     - ``CTRL``
     - RW, core
     - 0x00000001
     - [0] ``ENABLE``, other bits read 0
   * - 0x008
     - ``STATUS``
     - RO, core
     - see below
     - state of the core domain
   * - 0x00C
     - ``CLEAR``
     - WO, core
     - reads 0
     - writing 1 to bit 0 clears every counter
   * - 0x010
     - ``ROWS``
     - RO, core
     - 0
     - notifications accepted, including those discarded with ``ENABLE`` = 0
   * - 0x014
     - ``PROBES``
     - RO, core
     - 0
     - probes presented
   * - 0x018
     - ``LINES``
     - RO, core
     - 0
     - lines presented on ``wq``, poisoned ones included
   * - 0x01C
     - ``SQUASHES``
     - RO, core
     - 0
     - harvests squashed by snoops
   * - 0x020
     - ``DROPS``
     - RO, core
     - 0
     - line returns dropped because ``llc_rsp_dirty`` = 0 or no entry was live
   * - 0x024
     - ``ECC_CORRECTED``
     - RO, core
     - 0
     - 64-bit words with a single-bit error, corrected (up to 8 per cycle)
   * - 0x028
     - ``ECC_UNCORRECTABLE``
     - RO, core
     - 0
     - 64-bit words with an uncorrectable error (up to 8 per cycle)

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - ``STATUS`` bits
     - field
     - after core reset
     - content
   * - [7:0]
     - free credits
     - 0
     - the credit count
   * - [12:8]
     - rows queued
     - 0
     - entries of the open-row queue in use (0 to 16)
   * - [19:13]
     - live entries
     - 0
     - tracker entries in use (0 to 64)
   * - [20]
     - walk done
     - 0
     - the clearing walk has finished
   * - [31:21]
     - reserved
     - 0
     -

A counter or ``STATUS`` field holds an event of cycle n from the cycle given
below.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - register or field
     - event in cycle n
     - held from cycle
   * - ``ROWS``
     - notification handshake
     - n + 3
   * - rows queued
     - handshake that allocates a queue entry
     - n + 2
   * - ``PROBES``
     - ``prb_valid``
     - n + 2
   * - ``LINES``
     - ``wq_valid``
     - n + 2
   * - ``SQUASHES``
     - done report of the squashed harvest
     - n + 2
   * - ``DROPS``
     - ``llc_rsp_valid`` of the dropped return
     - n + 3
   * - ``ECC_CORRECTED``, ``ECC_UNCORRECTABLE``
     - hand-off, or the cycle in which a blocked line's hand-off would have
       been presented
     - n + 1
   * - live entries
     - ``prb_valid``
     - n, up to the cycle before the harvest's done report
   * - free credits
     - see section Write queue and credits
     -

``SQUASHES`` counts every harvest whose entry a squashing snoop hit while the
entry was live, also one that ends with a clean return, which ``DROPS`` counts
as well. The ECC counters count the words of every line that reaches the
SEC-DED check, also a line that is then blocked at the ``wq`` port register by
a squash. An event in the same core cycle as a ``CLEAR`` write may be counted
or lost.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - case
     - outcome
     - covered by
   * - snoop in the cycle of a probe allocation
     - Squash, as in section Snoops and squash.
     - ``+test=races``
   * - snoop in the cycle of a line return
     - Squash. The line is dropped, and a credit that it took is given back.
     - ``+test=races``
   * - snoop in the cycle of a hand-off, or the cycle before
     - No squash. The done report has written = 1.
     - ``+test=races``
   * - snoop to a line waiting in the buffer
     - Squash. The slot and entry are freed with the done report.
     - ``+test=races``
   * - read-shared or reserved snoop to a live entry
     - No effect (read-for-ownership too in the base revision).
     - ``+test=races``
   * - update and notification handshake in the same cycle, or the update
       earlier
     - The row's scan sees the update.
     - ``+test=updates``
   * - update to a bank after the handshake cycle
     - The scan may see it or not (order free). An update to a lane's bank in
       its read cycle delays that lane's read by one cycle.
     - ``+test=updates``
   * - update while the clearing walk runs
     - An update in the second cycle before ``orn_ready`` first rises after
       the reset, or later, is kept, and earlier ones are dropped. The walk
       leaves every word 0.
     - ``+test=core_reset``
   * - two rows dirty in the same columns
     - Each line has its own entry and slot, and both are harvested in any
       order.
     - ``+test=rows``
   * - the same row notified twice
     - Two queue entries. The second row's probes of lines that are still
       harvest-pending are answered with ``llc_rsp_dirty`` = 0 and reported
       written = 0.
     - ``+test=rows``
   * - ``prb_ready`` low for demand traffic
     - No probe after the two cycles allowed. Returns, hand-offs and done
       reports go on.
     - ``+test=credits``
   * - credits below the threshold
     - No probe issues. Returns go on and wait in the buffer while no credit
       is free.
     - ``+test=credits``
   * - a returned credit counted in the cycle in which a line takes one
     - The count does not change.
     - ``+test=credits``
   * - line return with no live entry
     - Dropped and counted in ``DROPS``, with no done report.
     - ``+test=random``
   * - two harvests ending in the same cycle
     - One done report per cycle, in any order.
     - ``+test=random``

Resets
======

Each reset pin is synchronised in its own domain by three flops, and the
domain's registers are reset at the third. The ready and valid outputs of the
core domain (``orn_ready``, ``prb_valid``, ``prb_done_valid``, ``wq_valid``)
are low from one cycle earlier and stay low until the reset is released, so
no port accepts or presents a transfer while the logic behind it is in reset.
``core_rst_n`` may only be asserted together with the core-clock reset of the
LLC ring stop and the write queue (the channel reset), because the
valid-only inputs cannot be refused and a harvested line has been made
harvest-pending in the LLC.

The outputs are cleared two cycles after the pin is sampled low, so the block
can still present probes, hand-offs and done reports at the first three
rising edges of ``core_clk`` after ``core_rst_n`` falls. The ring stop and
the write queue must take every transfer presented before the outputs fall.
A line handed off at the last of those edges can lose its done report to the
reset, and the LLC then keeps it dirty, so the same version of the line may
be harvested once more after the reset.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - reset
     - minimum low time
     - own domain
     - other domain and ports
   * - ``core_rst_n`` alone
     - 16 ``core_clk`` cycles
     - tracker, queue, candidate table, credits (0), counters (0) and
       ``CTRL`` (``ENABLE`` = 1) are reset and inputs are ignored. After
       release the 256-cycle walk clears the set-state vector, and then
       ``orn_ready`` rises.
     - The fabric side is unchanged. ``ID`` and unmapped addresses answer at
       once, and a core register access waits (``ahb_hreadyout`` low) until
       the core side answers after the reset.
   * - ``fab_rst_n`` alone
     - 8 ``fab_clk`` cycles
     - The AHB subordinate and the fabric side of the crossing are reset,
       with ``ahb_hreadyout`` at 1. The crossing's data registers are not
       reset.
     - Harvesting goes on with the configuration the core holds. A core
       register write in flight takes effect whole or not at all, with the
       ``ahb_hwdata`` that the subordinate sees when the crossing starts,
       which can be as late as the third rising edge of ``fab_clk`` after
       ``fab_rst_n`` falls.
   * - both
     - each its own length
     - as both rows above, with the releases in either order
     - a core register access after the fabric reset waits until the core
       side answers

The core length covers the synchroniser (up to four edges to the main stage)
and the time that the fabric side needs to see the core's acknowledge fall
(up to three ``fab_clk`` cycles, nine ``core_clk`` cycles), 13 cycles in all.
The fabric length covers the synchroniser (up to four ``fab_clk`` edges,
10 ns), the core side's sight of the fallen request (three ``core_clk``
edges), its capture from the held data registers and the fall of its
acknowledge (one more cycle), about 13.3 ns in all, so that the core side is
idle before the fabric side leaves reset. A reset shorter than its minimum may
leave the crossing out of step.

Every core input is ignored before the cycle that begins at the third rising
edge of ``core_clk`` at which ``core_rst_n`` is high, and counts from that
cycle on. A credit returned earlier is lost. The write queue returns its
credits from that cycle on, and no probe issues unless it gives the block at
least 4 of them (12 after ECO A). A notification is not accepted until the
walk has finished, and an AHB access in the first ``fab_clk`` cycle after the
fabric reset is served normally.

The walk leaves every set-state word 0, and the LLC sends updates only for
changes. Lines that were dirty before the reset are therefore probed only
after the LLC sends their word again, which it may do from the second cycle
before ``orn_ready`` first rises (section Where requests meet).

Rules for the LLC and the write queue
=====================================

The block's correctness rests on these rules of its neighbours. The protocol
models check them together with the block's own rules.

1. The LLC answers each probe exactly once, at least 2 cycles after its
   ``prb_valid``, in any order. It answers ``llc_rsp_dirty`` = 1 only if its
   copy is the newest, and it then keeps the line dirty and marks it
   harvest-pending with the id. A probe of a line that is already
   harvest-pending, clean or absent is answered with ``llc_rsp_dirty`` = 0.
2. While an id is outstanding (probe presented, done report not yet
   received), any change of the line's ownership or data, and any write-back
   or eviction of it, is preceded by a snoop of that line (read-for-ownership
   or invalidate). A harvest-pending line is never evicted silently.
3. On a done report with written = 1 the LLC marks the line clean if it is
   still harvest-pending with that id and sends the matching set-state
   update. With written = 0 it leaves the line dirty and clears only the
   harvest-pending mark.
4. The write queue keeps writes to one address in arrival order.
5. The LLC computes the set index, tag and slice of a line with the mapping
   of the specification, section Row-to-set mapping, and sends an update for
   every change of valid, dirty or tag in the four LRU-end ways of a set.
6. The write queue takes a line in every cycle with ``wq_valid`` high, returns
   a credit for each entry it frees, returns its free entries as credits after
   the channel reset from the first cycle in which the block's inputs count
   (section Resets), and holds at most 255 credits for the block. It may
   discard a poisoned line, since the LLC still holds the line dirty.

SEC-DED code
============

Each 64-bit word of a line has a check byte of a (72,64) Hsiao code. The
parity-check matrix is H = [D I], where I is the 8 x 8 identity for the check
bits and D holds the 64 data columns of the table below. Each column is a hex
byte whose bit r is the entry of check bit r, and data bit 8m + j stands in
the row of bits 8m to 8m + 7 under +j. Check bit r is the XOR of the data bits
whose column has bit r set, so a word of zeros has a check byte of zeros. For
example, data bit 0 has column 0x07 and enters check bits 0, 1 and 2, so the
word 0x0000000000000001 has the check byte 0x07. The block's encoders and
decoders use these columns, and the LLC must use them too.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 10 10 10 10 10

   * - data bits
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0 to 7
     - 0x07
     - 0x0B
     - 0x13
     - 0x23
     - 0x43
     - 0x83
     - 0x0D
     - 0x15
   * - 8 to 15
     - 0x25
     - 0x45
     - 0x85
     - 0x19
     - 0x29
     - 0x49
     - 0x89
     - 0x31
   * - 16 to 23
     - 0x51
     - 0x91
     - 0x61
     - 0xA1
     - 0xC1
     - 0x0E
     - 0x16
     - 0x26
   * - 24 to 31
     - 0x46
     - 0x86
     - 0x1A
     - 0x2A
     - 0x4A
     - 0x8A
     - 0x32
     - 0x52
   * - 32 to 39
     - 0x92
     - 0x62
     - 0xA2
     - 0xC2
     - 0x1C
     - 0x2C
     - 0x4C
     - 0x8C
   * - 40 to 47
     - 0x34
     - 0x54
     - 0x94
     - 0x64
     - 0xA4
     - 0xC4
     - 0x38
     - 0x58
   * - 48 to 55
     - 0x98
     - 0x68
     - 0xA8
     - 0xC8
     - 0x70
     - 0xB0
     - 0xD0
     - 0xE0
   * - 56 to 63
     - 0x1F
     - 0x3E
     - 0x7C
     - 0xF8
     - 0xF1
     - 0xE3
     - 0xC7
     - 0x8F


.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - property
     - value
   * - data columns
     - 64, all distinct: 56 of weight 3 and 8 of weight 5
   * - check columns
     - 8, weight 1
   * - ones per row of D
     - 26 in each of the 8 rows
   * - minimum distance
     - 4
   * - single-bit error in the 72 bits
     - corrected and counted in ``ECC_CORRECTED`` (an error in a check bit
       leaves the data unchanged)
   * - double-bit error
     - syndrome of even weight, not zero: uncorrectable, counted in
       ``ECC_UNCORRECTABLE``, the line is poisoned
   * - three or more errors
     - detected when the syndrome matches no column, otherwise possibly
       miscorrected

The check is applied after the merge of the pass-through and the buffer read,
so it covers the LLC's transfer and the buffer storage, and ``wq_ecc`` is
recomputed from the corrected data.

DDR5-5600 grade
===============

The DDR5-5600 grade runs ``core_clk`` at 1.4 GHz (714.3 ps) and takes
``orn_valid``, ``orn_row`` and the ``llc_rsp`` return into registers beside
their pins. Its ports, encodings, registers and resets are those above, and so
are the transfer rules, except where the table below differs. The registers
are listed in *wbh specification*, section DDR5-5600 grade.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - item
     - release 1.0
     - DDR5-5600 grade
   * - ``core_clk``
     - 1.2 GHz (833.3 ps)
     - 1.4 GHz (714.3 ps)
   * - ``orn_ready`` high, with the walk finished and ``CTRL.ENABLE`` = 1
     - when the open-row queue has a free entry, and at 16 lanes no handshake
       allocated an entry in the cycle before
     - when the queue has a free entry besides the one kept for a
       notification transferred in the cycle before, and at 16 lanes
       ``orn_ready`` was low in the cycle before
   * - notification handshake to the row's first ``prb_valid``, under the
       conditions of *wbh specification*, section Notification path
     - 9 cycles
     - 10 cycles
   * - ``llc_rsp_valid`` to ``wq_valid`` of a line that passes straight on
     - 5 cycles
     - 6 cycles
   * - last cycle in which a snoop squashes
     - h - 2
     - h - 2
   * - ``ROWS``, rows queued in ``STATUS`` and ``DROPS``
     - hold an event from the cycle of section Registers
     - from one cycle later

A notification is transferred in every cycle in which ``orn_valid`` and
``orn_ready`` are both high, as above, and ``orn_ready`` is still a register
output. It is loaded from registered state only, so it cannot know of a
transfer in the cycle in which it is loaded. While it is high and
``CTRL.ENABLE`` is 1, it stays high only if two entries are free, and it can
therefore be low for one cycle while one entry is free. At 16 lanes it is low
in every cycle after one in which it was high with ``CTRL.ENABLE`` = 1, so
rows are taken no faster than one every 2 cycles, as in release 1.0. The
queue still takes 16 rows. The scheduler must not read the queue's state from
``orn_ready``.

A snoop in the cycle of a line return, or in the cycle after it, squashes the
harvest as in section Where requests meet. The outcome of a snoop in cycle c
for a probe in cycle p and a hand-off in cycle h follows the table of section
Snoops and squash without change, because the extra cycle lies between the
return and the hand-off.
