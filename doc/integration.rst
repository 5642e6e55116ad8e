=====================
wbh integration notes
=====================

One ``wbh`` block sits beside each of the twelve DDR5-4800 channel controllers.
It is a hard macro, one flat level, with its wide ports on the south edge
facing the LLC ring stop and the channel's write queue. Its logical interface
is specified in *wbh interfaces and registers*, and its outline, floorplan,
clocks and power in *wbh specification*.

Channel reset
=============

``core_rst_n`` must only be asserted together with the ``core_clk`` resets of
the channel's LLC ring stop and write queue, as one channel reset, and held for
at least the length given in *wbh interfaces and registers*, section Resets.
The rule follows from three properties of the interface:

* ``llc_rsp``, ``snp``, ``upd`` and ``wq_credit_return`` cannot be refused,
  and the block ignores them while it is in reset.
* The block's credit count starts at 0, so the write queue must return all
  of its free entries as credits after the reset, and must hold none from
  before it.
* The block forgets its outstanding harvests. The ring stop's reset must clear
  every harvest-pending mark in the LLC, which leaves those lines dirty and
  loses no data.

``fab_rst_n`` may be asserted on its own at any time, for at least its
minimum length, and the AHB manager should share it. Harvesting goes on
through a fabric reset with the configuration that the core domain holds.

Duties of the LLC and the write queue
=====================================

The LLC ring stop and the write queue must keep the rules of *wbh interfaces
and registers*, section Rules for the LLC and the write queue. In short:

* every probe is answered once, at least two cycles later, and a line
  answered dirty stays dirty and harvest-pending in the LLC until its
  ``prb_done`` report,
* a harvest-pending line is never evicted silently, and every change of an
  outstanding line is preceded by a snoop of it,
* the LLC computes set index, tag and slice with the block's row-to-set
  mapping and sends a whole set-state word for every change in the four
  LRU-end ways,
* the write queue keeps writes to one address in arrival order, takes every
  hand-off, holds at most 255 credits for the block and may discard a
  poisoned line,
* the ring stop takes every presented probe, including those in the two
  cycles after it lowers ``prb_ready``.

ECO A changes the probe threshold from 4 to 12 free credits, which the next
stepping's write queue needs for patrol-scrub writes. ECO B makes a
read-for-ownership snoop squash a harvest, and needs the fabric's approval
before the revision that carries it is used.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - clock
     - frequency
     - source and relation
   * - ``core_clk``
     - 1.2 GHz
     - half the DRAM clock of the channel, the clock of the scheduler, ring
       stop and write queue ports
   * - ``fab_clk``
     - 400 MHz
     - the register fabric's clock, asynchronous to ``core_clk``

All ports but the AHB and scan ports are timed on ``core_clk`` and assume that
the neighbours' port registers share its tree. The block's budgets count from
the mean clock arrival at its port registers, which it holds within 5% of the
period. The chip must deliver ``core_clk`` to the block's pin with an insertion
delay that matches the neighbours' registers, or account for the difference
in the neighbours' share of each budget. Only the register crossing and the
reset synchronisers join the two domains, and no timing path between them
needs a constraint at the chip level.

Ports
=====

The pins stand on the edges and in the order of *wbh specification*, section
Pins, with every bus's bit 0 at its west (south edge) or south (west edge)
end. The south edge order is the neighbours' pin order: line return, probe and
done report, snoop, updates, write-queue hand-off, credit return. The
neighbours must route their buses in the same order, so that no bus crosses
another in front of the block.

Each budget of *wbh specification*, section Port registers and budgets, is
shared between the block and the neighbour. The neighbour's share is the
table's external delay, which holds the neighbour's
clock-to-output or setup, the wire between the blocks and the chip's clock
skew between the two. Every input of the block expects a driver no weaker than
``BUFx2_ASAP7_75t_R`` at the pin, and every output drives at most 5 fF, so a
longer wire needs a buffer next to the pin. The minimum external delay is
zero on every port.

Scan and modes
==============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - use
   * - ``scan_en``
     - 1 in shift mode, where it opens every lane clock gate, and 0 in
       functional mode
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - chains 0 to 14, shifted by ``core_clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - chain 15, shifted by ``fab_clk``

The block is signed off in two modes. In ``func`` ``scan_en`` is 0 and the
clocks run at their functional periods. In ``shift`` both clocks run at 10 ns,
``scan_en`` is 1, and the scan ports have 4 ns of the 10 outside the block.
The reset synchroniser flops are not in the chains, so each domain's reset is
controlled from its pin in test. The chain lengths follow from the stitching in the
layout and are reported with each build.

Power
=====

The block's supply mesh is M8 horizontal and M9 vertical. The chip's grid
must meet the block's M9 straps at feed points no more than 40 um apart on
each rail, or spread each feed over its pad's strap area. The power density
and the block's share of the static drop are derived in *wbh specification*,
section Power. The chip's own drop to the feed points comes on top of that
share and must be budgeted at the chip level.

Hand-off views
==============

The Makefile builds these views from the final routed database of each
revision, base and respin.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - view
     - content
   * - GDS
     - the block's layout, with the macros' layouts merged in
   * - LEF
     - abstract with the outline, pins on M5 and M7 (south) and on their
       layers on the other edges, M9 supply straps, and obstructions on M1
       to M7
   * - Liberty
     - timing models at the slow and fast corners, written from a
       constraint set without the driving-cell lines
   * - netlist
     - the routed netlist with scan chains stitched, spare cells included
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - the block's constraints for ``func`` and ``shift``

Every figure that rests on the macros' typical-only views (macro timing, the
SRAM hold margin, macro power) is an estimate, and the Liberty timing of paths
through macros inherits it.

Respin
======

The respin changes metal only. The chip integrates it by replacing the
block's GDS, netlist and SPEF. The LEF, pins, outline and supply straps do not
change. The Liberty is rebuilt, and its port timing is not expected to move,
since both changes lie behind the port registers. The respin delivers:

* the script that applies ECO A and then ECO B to the base routed database,
  with the RTL patches in ``eco/``,
* the proof that each revision's netlist equals its patched RTL,
* the XOR of every layer below M1 against the base GDS, which must be empty,
* the spare-use report of each change (at most 30 spare gates, no instance
  added, removed, moved or resized),
* the sign-off result of the revision and its hand-off views as above.
