========
Protocol
========

A harvest moves the only up-to-date copy of a line from the LLC to the write
queue while cores and the LLC go on using that line. The protocol that keeps
this safe is shared by ``wbh``, the LLC and the write queue. It was checked
with two Murphi models before the race tracker, probe arbiter and harvest
buffer RTL was written: a message model of the whole exchange at two lines,
and a cycle model of the tracker pipeline.

Rules
=====

Harvest-pending state
---------------------

The LLC answers a probe with ``llc_rsp_dirty`` = 1 only if its copy is the
newest. It then keeps the line dirty and marks it harvest-pending with the
probe's id, and answers any further probe of that line with dirty = 0. The
mark ends only at the matching ``prb_done`` report:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event while harvest-pending(id)
     - LLC action
   * - ``prb_done`` id, written = 1, line not rewritten
     - Mark the line clean, clear the mark, send the set-state update.
   * - ``prb_done`` id, written = 1, line rewritten
     - Clear the mark, keep the line dirty.
   * - ``prb_done`` id, written = 0
     - Clear the mark, keep the line dirty.
   * - write of new data into the line (a core write-back)
     - Snoop the line first (read-for-ownership or invalidate), then mark the
       line rewritten.
   * - ownership change, eviction or write-back to memory
     - Snoop the line first (read-for-ownership or invalidate). A
       harvest-pending line is never evicted silently.

The rewritten mark is needed because a done report can reach the LLC after a
newer write has landed in the line. This happens in the base revision when
the write-back is announced by a read-for-ownership snoop, which does not
squash, and in both revisions when the line was handed off before the snoop
and its done report was still on its way. Cleaning the line on that report
loses the newer data (cases ``races:rfo_writeback_while_pending`` and
``races:done_after_writeback`` below). The done report carries no data
version, so the LLC itself must remember that the line changed.

Squash
------

A snoop squashes a harvest when its address equals the address of a live
tracker entry and its type is invalidate (base revision) or invalidate or
read-for-ownership (after ECO B). Read-shared never squashes. A squashed entry
stays allocated until its line return has arrived and its done report
(written = 0) has been presented, so that a late return never lands in a
reused id. Either squash rule is safe with the harvest-pending state above.

With the hand-off presented on ``wq`` in cycle h, a squashing snoop presented
on ``snp`` in cycle h - 2 or earlier (and no earlier than the cycle before the
probe) squashes the harvest. A snoop in cycle h - 1 or later does not. The
snoop is registered at the end of h - 2 and the same-cycle compare of the
``snp`` register with the line in the SEC-DED stage blocks the load of the
``wq`` register. From h - 1 on the squash flag blocks it. Without the compare
at the ``wq`` register, the gate ahead of the pass-through and buffer read
misses the snoops presented in h - 3 and h - 2, because the line has passed
the gate when they reach the ``snp`` register.

Ordering
--------

The write queue keeps writes to one address in arrival order. Because a
snoop in cycle c can no longer stop a hand-off presented in cycle c + 1, the
LLC's own write of a line that it snooped in cycle c must reach the write
queue in cycle c + 2 or later. A write arriving in c + 1 can meet the last
harvest of the line in the same cycle, and the cycle model finds the older
harvested line then landing after it (case ``races:inv_one_before_handoff``).

The LLC applies ``prb_done`` reports and probes in the order in which they are
presented. A done report is presented before its id is used again, so the LLC
never confuses the end of an old harvest with a new one. Harvests that end in
the same cycle share the single done port, so their entries wait in the
Ending state and are freed one per cycle as their reports are presented.

Credits
-------

The pass-through and the buffer read take a line only while the credit count
exceeds the number of lines between that gate and the ``wq`` register. A line
dropped at the ``wq`` register leaves that count, which gives its credit back
without a change to the credit register.

Models
======

Both models are in ``model/murphi`` and run with ``make model``, which calls
``model/murphi/run.sh``. The script copies a model to ``build/model``, sets
the switches, generates the checker, compiles it with ``-O2 -mcx16 -pthread``
and runs it with a limit of 300 s. It compares each result with the expected
one, so it fails when a setting that must pass fails and also when a setting
that must fail passes. Idle fields (free entries, empty channel slots, empty
pipeline stages) are undefined to keep equal states equal.

Message model
-------------

``messages.m`` holds two lines (A and B), two tracker entries, one write-queue
credit with a probe threshold of 1, one notification, one core that can read,
take ownership, write and evict, an inclusive LLC, a write queue of two slots
and DRAM. Each line starts dirty in the LLC with data newer than DRAM, and the
core may write each line once more. Messages are the notification, probe,
line return with its dirty bit, snoops of the three types, set-state update,
hand-off to the write queue, credit return and ``prb_done``. Probes and done
reports travel in one ordered channel to the LLC. Line returns, updates and
credit returns arrive in any order.

These are checked:

* every read (and the data of every read-for-ownership) returns the newest
  write,
* memory ends with the newest write once every channel, the write queue and
  the LLC have drained,
* the write queue never receives a line older than one it already holds
  (order), and no line version is harvested twice,
* no harvest-pending mark outlives its done report, no credit is created or
  lost, every probe gets one answer and one done report,
* from every state the system can drain (liveness, which also rules out
  deadlock).

A message that the receiving state does not expect (a return with no live
probe, a second answer to one probe, a done before its probe was answered, a
probe of an id whose done has not arrived, a credit beyond the write queue
size) is an error.

Switches: ``LLC_RULE`` (``CLEAN_AT_PROBE``, ``PENDING_UNTIL_DONE``,
``PENDING_KEPT_DIRTY_BY_REWRITE``), ``SQUASH_ON_RFO`` (false in the base
revision, true after ECO B), and ``EVICT_ONLY_AFTER_HARVEST``, which keeps the
LLC from evicting a line while its harvest is live so that the
read-for-ownership races can be examined without the invalidation losses.

The message model leaves out the cycle timing of the ports (a snoop takes
effect at the tracker before the LLC's next step on that line, which the cycle
model and the ordering rule above justify), more than one core, ECC and
poison, resets, the row queue and candidate order, the probe threshold of 4
or 12, and line versions beyond two writes. Running it with two
notifications was cut because the state count grew past the time limit.
A second size with one line probed twice, two credits and three writes is run
with the settled rule.

Tracker model
-------------

``tracker.m`` runs one rule per ``core_clk`` edge. Its state is the tracker
entries (state, address, squash flag), the harvest buffer slots, the credit
register, the ``snp``, ``llc_rsp`` and ``prb_ready`` port registers, the
merge stage (pass-through register or buffer macro output), the SEC-DED stage
and the ``wq`` port register. The pins take any legal value in every cycle:
a snoop of any type to either of two addresses, a line return of any waiting
probe at least 2 cycles after its ``prb_valid`` (dirty = 1 only while no other
harvest of the address holds a dirty line), a credit return while fewer than
all credits are free, and ``prb_ready``. The choice of buffered line to read and
of ending harvest to report is left open. Only the stalls and bypasses of the
specification are modelled: pass-through when a credit is free, buffer write
otherwise, buffer read only with a free credit and no pass-through, the squash
gate there, and the re-check at the ``wq`` register.

These are checked: no line loads the ``wq`` register after a snoop that
squashes it, a harvested line never meets the LLC's own write of that line
out of order, the data at the ``wq`` register belongs to its address, the
buffer is never read and written in one cycle, a buffered line keeps its
slot, credits never go below the lines in flight, and every harvest can end
with its credit back (liveness).

Switches: ``SQUASH_ON_RFO``, ``RECHECK_AT_WQ`` (the compare at the ``wq``
register), ``LLC_WRITE_DELAY`` (cycles from a snoop to the LLC's own write of
that line at the write queue) and ``CREDITS``. The model leaves out the data
values, ECC and poison, the address-and-state check code, and resets. It holds
two entries and two addresses, which is enough for a squash of one line to
meet the hand-off of another.

Results
=======

Every run below was made by ``make model`` with four checker threads (one
for the runs that must fail, so that their traces are the shortest). Times
are wall-clock seconds of the checker alone, and every result matched its
expected one. Failing runs stop at the first error, so their state counts are
the states explored up to it.

.. list-table::
   :header-rows: 1
   :widths: 22 26 9 13 8 22

   * - model
     - LLC rule or setting
     - squash
     - states
     - time (s)
     - result
   * - messages
     - clean at probe
     - base
     - 4,927
     - 0.0
     - fails: read returns the newest write
   * - messages
     - clean at probe
     - ECO B
     - 5,241
     - 0.1
     - fails: read returns the newest write
   * - messages
     - pending until done
     - base
     - 135,385
     - 1.8
     - fails: read returns the newest write
   * - messages
     - pending until done
     - ECO B
     - 161,183
     - 2.2
     - fails: read returns the newest write
   * - messages
     - pending, kept dirty when rewritten
     - base
     - 3,172,365
     - 73.8
     - passes
   * - messages
     - pending, kept dirty when rewritten
     - ECO B
     - 3,396,600
     - 80.8
     - passes
   * - messages, eviction only after the harvest
     - clean at probe
     - base
     - 1,240,043
     - 20.4
     - passes
   * - messages, eviction only after the harvest
     - clean at probe
     - ECO B
     - 20,223
     - 0.2
     - fails: read returns the newest write
   * - messages, eviction only after the harvest
     - pending until done
     - base
     - 88,588
     - 1.2
     - fails: read returns the newest write
   * - messages, eviction only after the harvest
     - pending until done
     - ECO B
     - 130,458
     - 1.3
     - fails: read returns the newest write
   * - messages, one line probed twice
     - pending, kept dirty when rewritten
     - base
     - 107,017
     - 1.5
     - passes
   * - messages, one line probed twice
     - pending, kept dirty when rewritten
     - ECO B
     - 106,390
     - 1.3
     - passes
   * - tracker
     - re-check at wq, LLC write delay 2
     - base
     - 17,840
     - 22.3
     - passes
   * - tracker
     - re-check at wq, LLC write delay 2
     - ECO B
     - 17,872
     - 23.1
     - passes
   * - tracker, two credits
     - re-check at wq, LLC write delay 2
     - base
     - 37,898
     - 64.3
     - passes
   * - tracker
     - no re-check at wq
     - base
     - 7,350
     - 6.0
     - fails: line loads the wq register after a snoop that squashes it
   * - tracker
     - LLC write delay 1
     - base
     - 9,652
     - 8.9
     - fails: harvested line reaches the write queue after the LLC wrote it

The base revision's invalidation-only squash loses no data on a
read-for-ownership race under the clean-at-probe rule: the unsquashed
harvest still writes the data that the core received. It does lose data under
rule 3 of *wbh interfaces and registers*, section Rules for the LLC and the
write queue, as it stands (pending until done), when the core's
write-back is announced by a read-for-ownership snoop. ECO B closes that path
but not the late done report. Only the rewritten mark passes with both squash
rules.

Decisions made for the models
=============================

* The LLC is inclusive. A core holding a line exclusive has the LLC's data, and
  a core write-back lands in the LLC, not in memory.
* A read that misses in the LLC is served from the write queue when it holds
  the address, else from DRAM, as the channel controller's read-after-write
  check does.
* The LLC answers dirty = 1 while a core holds the line exclusive, because its
  copy is then the newest. A later silent upgrade in the core is covered by the
  snoop ahead of the write-back.
* A squashed entry is freed only after its line has returned and its done
  report has been presented. The done port reports one harvest per cycle.
* A credit is counted at once when it returns and taken at the hand-off, with
  none of the cycles of delay of the block's count (*wbh interface*, section
  Write queue and credits). The gate compares the count with the lines already
  past it.
* A snoop takes effect at the tracker before the LLC's next step on that line
  in the message model. The cycle model bounds the window with the ordering
  rule above.

Counterexamples
===============

Each counterexample is repeated by a case of the testbench's races run
(``+test=races``). ``tests/cases/protocol_counterexamples.txt`` lists the
events of each case in order, one block per case: a ``case`` line with the
case name, a ``model`` line with the settings that produce it, ``step`` lines
(numbered, or in cycles from the probe p for the tracker cases) and an
``expect`` line with what the testbench must observe under the settled rules.
In every block line A starts dirty in the LLC with data D1, and DRAM holds D0.

.. list-table::
   :header-rows: 1
   :widths: 32 28 40

   * - testbench case
     - model and settings
     - failure
   * - ``races: probe_then_inv_before_return``
     - messages, clean at probe, either squash rule
     - The LLC cleans A at the answer, a flush invalidates A before the line
       returns, the squashed line is dropped, and a read returns DRAM's old
       data.
   * - ``races: rfo_before_return_eco_b``
     - messages, clean at probe, ECO B, eviction only after the harvest
     - A read-for-ownership squashes the harvest, the core drops its
       unwritten copy, the LLC drops its clean copy, and a read returns old
       data.
   * - ``races: rfo_writeback_while_pending``
     - messages, pending until done, base
     - The core's write-back is announced by a read-for-ownership snoop that
       does not squash, the harvest writes the old data, and its done report
       cleans the new data.
   * - ``races: done_after_writeback``
     - messages, pending until done, ECO B
     - The line is handed off, the core writes and writes back before the
       done report is applied, and the done report cleans the new data.
   * - ``races: inv_two_before_handoff``
     - tracker, no re-check at ``wq``
     - An invalidation presented in h - 2, while the line is in the merge
       stage, passes the gate too late and the line is handed off.
   * - ``races: inv_one_before_handoff``
     - tracker, LLC write delay 1
     - An invalidation in h - 1 does not squash, and an LLC write of the line
       in h meets the hand-off in the same cycle.
