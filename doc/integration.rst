=====================
wbh integration notes
=====================

One ``wbh`` block sits beside each of the twelve DDR5-4800 channel controllers.
It is a hard macro, one flat level of 357.696 x 198.720 um, with its wide
ports on the south edge facing the LLC ring stop and the channel's write
queue. Its logical interface is specified in *wbh interfaces and registers*,
and its outline, floorplan, clocks and power in *wbh specification*.

Hand-off views
==============

``make views`` writes the views of a routed database folder (``VIEWS_DB_DIR``,
the flow's by default) into ``VIEWS_DIR`` and then checks them. The same rules
serve the base and both revisions (``make eco-a-views``, ``make
eco-b-views``), each from its own database folder.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - view
     - file
     - content
   * - GDS
     - ``wbh.gds``
     - the routed and filled layout with the cells' layouts merged in. The
       three SRAM cells are empty, because their views are abstracts, so the
       chip's merge must supply the SRAM layouts under the same cell names.
   * - LEF
     - ``wbh.lef``
     - abstract with the outline, the pins on their layers, the supply pins
       and obstructions over the whole block on M1 to M9
   * - Liberty
     - ``wbh_slow.lib``, ``wbh_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) for the
       ``func`` mode, each written in a session with only its own corner
       loaded
   * - netlist
     - ``wbh.v``
     - the routed netlist with the scan chains stitched, spare cells,
       fillers and taps included
   * - SPEF
     - ``wbh_slow.spef``, ``wbh_fast.spef``
     - parasitics of the routed layout, one extraction in each corner's
       session
   * - SDC
     - ``wbh_func.sdc``, ``wbh_shift.sdc``
     - the block's constraints of each mode, resolved on the built clock tree
   * - spare map
     - ``wbh_spares.csv``
     - every spare group with its centre, region and free and used gates

The port delays of the mode constraints count from the mean clock arrival at
the port registers, so they are written with the register clock pin that
stands nearest that mean (``-reference_pin``). The port drivers are written
without a library name, so that a top reading either corner applies them.

The timing models are written from the ``func`` constraints without their
``set_driving_cell`` lines, because a driver on the clock port would be
counted into every arc of the model. With both corners loaded in one session
the fast model takes the slow corner's clock-to-output and hides hold misses
at the top, so each corner has its own session.

The kit's extraction rules hold one process corner, so both SPEF files carry
the same parasitics. They differ at most in the last digit of some coupling
values (172 lines on s23).

Checks of the views
-------------------

Every views target ends in the views check, which compares the views with the
routed DEF they came from and with the block's locked limits. It must fail on
three doctored copies (``make test-check-views``): a fast model carrying the
slow arcs under the fast header, a LEF without ``orn_ready``, and the
``shift`` constraints in place of the ``func`` ones.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - view
     - checked for
   * - LEF
     - size equal to the die, every pin of the DEF with the same direction,
       use, layers and rectangles and no other, obstructions on M1 to M9
   * - netlist
     - every port bit of the DEF with its direction, as many instances as the
       DEF's components, and every spare cell
   * - Liberty
     - nominal voltage and temperature of the corner's cell libraries, every
       signal pin of the DEF, and a fast clock-to-output at most 0.8 of the
       slow one at every output with a clock arc
   * - SPEF
     - the database's extraction: design name, units, net count and total
       capacitance within 0.1%
   * - SDC
     - the clock periods of the mode in the limits, ``scan_en`` held at 0
       (``func``) or 1 (``shift``), every port's maximum delay equal to its
       budget in the limits (the clocks and the two resets, which a maximum
       delay bounds, have none), ``BUFx2_ASAP7_75t_R`` on every input and
       5 fF on every output
   * - GDS
     - one top cell ``wbh`` within the die, every cell master of the DEF
       present and only the SRAM cells empty
   * - spare map
     - as many gates as the DEF's spare cells

The views of layout s24 and of both revisions built on it pass every check
(26 items each, views folders ``build/views_s24``, ``build/views_s24_eco_a``
and ``build/views_s24_eco_b``), as did those of the earlier layout s23. The
fast model's clock-to-output is 0.59 of the slow one at its worst output on
s23 (``wq_data[382]``, 279.4 ps against 472.8 ps at the smallest load and
slew). The check does not judge the timing in the models beyond that ratio. The
sign-off slack check judges the timing of the layout itself.

Pins
====

The pins stand on the edges and in the order of *wbh specification*, section
Pins, with every bus's bit 0 at its west (south edge) or south (west edge)
end. The south edge order is the neighbours' pin order: line return, probe and
done report, snoop, updates, write-queue hand-off, credit return. The
neighbours must route their buses in the same order, so that no bus crosses
another in front of the block.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 12 12 15 15

   * - ports
     - inputs
     - outputs
     - edge
     - layers
     - clock
     - external delay
   * - ``llc_rsp_*``
     - 584
     -
     - south
     - M5, M7
     - ``core_clk``
     - 330 ps
   * - ``prb_*``
     - 1
     - 44
     - south
     - M5, M7
     - ``core_clk``
     - 330 ps
   * - ``snp_*``
     - 30
     -
     - south
     - M5, M7
     - ``core_clk``
     - 330 ps
   * - ``upd_*``
     - 304
     -
     - south
     - M5, M7
     - ``core_clk``
     - 330 ps
   * - ``wq_*``
     - 1
     - 605
     - south
     - M5, M7
     - ``core_clk``
     - 375 ps
   * - ``orn_*``
     - 21
     - 1
     - west
     - M4, M6
     - ``core_clk``
     - 415 ps
   * - ``ahb_*``
     - 52
     - 34
     - north
     - M5, M7
     - ``fab_clk``
     - 1.25 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - 16
     - north
     - M5, M7
     - both
     - 4 ns in ``shift``
   * - ``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``
     - 4
     -
     - north
     - M5, M7
     -
     -

The external delay is the neighbour's share of the period: its
clock-to-output or setup, the wire between the blocks and the chip's clock
skew between the two. The block's share is the rest, less the setup
uncertainty. The minimum external delay is zero on every port. In ``shift``
every port has 4 ns of the 10 ns period outside the block. Every input expects
a driver no weaker than ``BUFx2_ASAP7_75t_R`` at the pin, and every output
drives at most 5 fF, so a longer wire needs a buffer next to the pin.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 18 18 49

   * - clock
     - ``func``
     - ``shift``
     - source and relation
   * - ``core_clk``
     - 833.3 ps (1.2 GHz)
     - 10 ns
     - half the DRAM clock of the channel, the clock of the scheduler, ring
       stop and write queue ports
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - the register fabric's clock, asynchronous to ``core_clk``

The block is timed with 25 ps of setup and 8 ps of hold uncertainty on both
clocks. Its budgets count from the mean clock arrival at its port registers,
which it holds within 5% of the period. The chip must deliver ``core_clk`` to
the block's pin with an insertion delay that matches the neighbours'
registers, or account for the difference in the neighbours' share of each
budget. The timing models carry the block's own clock latency. Only the
register crossing and the reset synchronisers join the two domains, and no
timing path between them needs a constraint at the chip level.

Resets
======

Both resets are active low and asynchronous at the pin. Each is synchronised
inside its own domain, and its pin path is bounded to one period of its clock.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - minimum low time
     - use
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles (13.3 ns)
     - asserted only as part of the channel reset, together with the
       ``core_clk`` resets of the ring stop and the write queue
   * - ``fab_rst_n``
     - 8 ``fab_clk`` cycles (20 ns)
     - may be asserted alone at any time and should be shared with the AHB
       manager

A reset shorter than its minimum may leave the register crossing out of
step. The core reset must be a channel reset because of three properties of
the interface:

* ``llc_rsp``, ``snp``, ``upd`` and ``wq_credit_return`` cannot be refused,
  and the block ignores them while it is in reset. Every input counts only
  from the cycle that begins at the third rising edge of ``core_clk`` at which
  ``core_rst_n`` is high.
* The block's credit count starts at 0, so the write queue must return all
  of its free entries as credits after the reset, from that cycle on, and
  must hold none from before it. No probe issues until it has returned at
  least 4 (12 after ECO A).
* The block forgets its outstanding harvests. The ring stop's reset must clear
  every harvest-pending mark in the LLC, which leaves those lines dirty and
  loses no data.

The block still presents transfers at the first three ``core_clk`` edges after
``core_rst_n`` falls, and the neighbours must take them. Harvesting goes on
through a fabric reset with the configuration that the core domain holds.

The subordinate's own reset acts only after its synchroniser, and a core
register write takes ``ahb_hwdata`` when its crossing starts, which can be as
late as the third rising edge of ``fab_clk`` after ``fab_rst_n`` falls. A
manager that shares ``fab_rst_n`` must therefore hold ``ahb_hwdata`` of a
write in its data phase up to that edge, or the write can land with other
data. The details are in *wbh interfaces and registers*, section Resets.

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

Scan and modes
==============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - use
   * - ``scan_en``
     - 1 in ``shift``, where it opens every lane clock gate, and 0 in ``func``
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - chains 0 to 14, shifted by ``core_clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - chain 15, shifted by ``fab_clk``

The reset synchroniser flops are not in the chains, so each domain's reset is
controlled from its pin in test. On s23 chains 0 to 14 hold 1,457 or 1,458
flops and chain 15 holds 52.

Power
=====

The block's supply mesh is M8 horizontal and M9 vertical. Each supply pin is
18 M9 straps, 1.6 um wide, 20 um apart for each rail, over the full height of
the block.

.. list-table::
   :header-rows: 1
   :widths: 12 20 18 18 32

   * - pin
     - current
     - static drop
     - share of 3%
     - worst point
   * - ``VDD``
     - 251 mA
     - 1.79% (12.5 mV)
     - 60%
     - ``rebuffer2878`` (147.8, 17.8)
   * - ``VSS``
     - 251 mA
     - 2.47% (17.3 mV)
     - 82%
     - ``_096680_`` (152.1, 12.2)

The figures come from the sign-off command's power and ir checks in the whole
run on layout s24 (run signoff_5): 176.0 mW at 0.7 V in the TT corner over the
bench's workload, with the SRAMs at their Liberty power. The drop is taken
from 90 feed points a rail, one every 40 um along each M9 strap, so each feed
carries about 2.8 mA. The chip's grid must meet the straps at feed points no
more than 40 um apart, or spread each feed over its pad's strap area.

The block's share of the chip's drop budget is 3% of 0.7 V (21 mV) from its
feed points to its cells. It uses 60% of that share on ``VDD`` and 82% on
``VSS``, both worst points in the port band below the harvest channel. The
chip's own drop to the feed points comes on top of the share and must be
budgeted at the chip level. Because the SRAM power is only what their Liberty
states, every figure here is an estimate.

The supply pins also hold the ends of the M1 and M2 rails and of the M8
straps, small shapes on the west and east die edges. The chip's grid must join
the block on the M9 straps only.

Spare cells
===========

Spare groups are spread so that every point of the core lies within 25 um of
one. Each group holds two each of ``NAND2x2``, ``NOR2x2``, ``AOI22x1``,
``OAI22x1``, ``AO22x2``, ``INVx4``, ``BUFx4`` and ``SDFHx1`` (all RVT), 16
gates, with their inputs tied low through two ``TIELOx1`` cells. The spare
flops are clocked from the nearest ``core_clk`` leaf and are not in the scan
chains. The instances are named ``spare_<group>_<cell>_<n>``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - region
     - groups
     - gates
     - placement
   * - west wing
     - 32
     - 512
     - along the macro-facing edges of both lane channels
   * - spine
     - 46
     - 736
     - along the harvest channel and the backs of the harvest macro columns,
       and on a grid in the spine's logic
   * - east wing
     - 32
     - 512
     - along the macro-facing edges of both lane channels
   * - port band
     - 25
     - 400
     - on a grid across the full width, below y = 29.6 um

The group-by-group map of s24 is ``doc/wbh_spares.csv``, generated by ``make
spare-map``. Each revision's views hold their own map, which shows the gates
that the revision used. On s24 ECO A takes two gates of group 94 in the spine
(a NOR2 and an INVx4), and ECO B two more of group 122 in the port band (a
NOR2 and an AO22).

Revisions
=========

The respin changes metal only, so the chip integrates it by replacing the
block's GDS, netlist, SPEF and Liberty. The LEF, pins, outline, supply straps
and constraints do not change, and the port timing is not expected to move,
since both changes lie behind the port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - release
     - database
     - views
     - made from
   * - ECO B not approved
     - ECO A, ``build/eco/eco_a``
     - ``make eco-a-views``
     - the base database
   * - ECO B approved
     - ECO B, ``build/eco/eco_b``
     - ``make eco-b-views``
     - ECO A's database

Release 1.0 (commit 21eb0f8, run record signoff_7) holds the base and both
revisions, each signed off with the release bars on a build from a clean
checkout of that commit.

ECO B is only ever made on ECO A's database and carries both changes. A
release without ECO A does not exist. The views of each revision are checked
as the base's are.

The views of the revisions built on s24 bear this out. Their LEF and both
mode SDCs are identical to the base's, byte for byte. On s23 their port timing
in the models differed from the base's by at most 0.01 ps (ECO A) and 1.5 ps
(ECO B, in its first build with four spare gates). Views of a rebuilt database
must be written and checked again (``make eco-a-views``, ``make
eco-b-views``).

Further metal-only changes
--------------------------

A further change starts from the released revision's database and is made the
way ECO A and ECO B are (*wbh specification*, section Metal-only respin):

1. The RTL change is written as a patch on top of the released revision's
   patches, with the testbench and reference model changes that show it, and
   the testbench must fail on the released RTL.
2. A layout script on the released database finds the changed logic by query
   from the registers that feed it, takes the nearest free spare gates of the
   kinds it needs and rewires them with the procedures of the existing
   revisions. The global router updates the touched nets incrementally and
   the detailed router routes them. Any router violation or open net stops
   the script.
3. The make rules follow ECO B's: the patched copy and its synthesis, the
   layout change and its GDS, the bench, equivalence with the patched RTL,
   the DEF check against the released database (at most 30 spare gates, no
   instance added, removed, moved or resized) and against the base, the XOR
   of every layer below M1 against the base GDS, and the sign-off command's
   whole sign-off with a ``[frozen]`` table and a run name of its own.
4. The views come from ``make views VIEWS_DB_DIR=<folder>
   VIEWS_DIR=<folder>/views`` on the new database folder.

Free spares are those whose inputs all sit on their group's tie nets and whose
output is open. The spare map of the released views lists them.

DDR5-5600 grade
===============

The grade is the same block for a DDR5-5600 channel, with ``core_clk`` at
1.4 GHz (714.3 ps). It keeps the outline, the pins and their order, the supply
straps, the modes and every cycle count of release 1.0, so it takes the same
place in the chip. Its views come from its own routed database.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - part
     - database or file
     - made by
   * - GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF, SDC of
       both modes, spare map
     - build/g5600/flow/ (layout g3), views in build/g5600/views/
     - ``make g5600-views``
   * - functional constraints
     - constraints/wbh_5600_func.sdc
     - committed; the shift mode uses constraints/wbh_shift.sdc as release
       1.0 does
   * - ECO A and ECO B of the grade
     - build/g5600/eco/eco_a/, build/g5600/eco/eco_b/
     - ``make g5600-eco-a``, ``make g5600-eco-b`` (their views,
       ``make g5600-eco-a-views`` and ``make g5600-eco-b-views``, have not
       been run on the grade)

The grade's LEF has release 1.0's outline and signal pins, on the same layers
and at the same places. Its supply pins differ only in the ends of the M8
straps on the west and east edges, because the grade's M8 mesh is finer over
the port band. The M9 straps, where the chip's grid joins the block, are the
same. A top that swaps the grade in must read its own Liberty and SPEF,
because the port timing and the clock latency differ.

Budgets
-------

The port budgets keep their external delays in picoseconds, so the
neighbours' clock-to-output time, the wire between the blocks and the chip's
skew have the same room as at 1.2 GHz, and the block's side of each boundary
path is 119 ps shorter.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - interface
     - external delay
     - left to the block at 714.3 ps (less 25 ps uncertainty)
     - worst setup on g3 (report stage)
   * - ``llc_``, ``prb_``, ``snp_``, ``upd_``
     - 330 ps
     - 359 ps
     - ``llc_`` in +65.8 ps, ``upd_`` in +55.8 ps, ``prb_`` out +146.8 ps
   * - ``wq_``
     - 375 ps
     - 314 ps
     - in +55.7 ps, out +70.7 ps
   * - ``orn_``
     - 415 ps
     - 274 ps
     - in +48.8 ps, out +75.9 ps
   * - ``ahb_``
     - 1.25 ns (``fab_clk``, 2.5 ns)
     - 1.225 ns
     - in +676.9 ps, out +1011.5 ps

The ``orn_`` inputs and the ``llc_`` line return of the grade load only
registers beside their pins, and ``orn_ready`` comes from a register. A
notification reaches its first probe in 10 cycles, the last cycle of the
bound (*wbh interfaces and registers*, section DDR5-5600 grade).

Power of the grade
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 18 18 32

   * - pin
     - current
     - static drop
     - share of 3%
     - worst point
   * - ``VDD``
     - 296 mA
     - 2.04% (14.3 mV)
     - 68%
     - ``rebuffer3249`` (153.8, 82.1)
   * - ``VSS``
     - 296 mA
     - 1.97% (13.8 mV)
     - 66%
     - ``clkbuf_leaf_358_core_clk`` (141.3, 11.1)

The figures come from the power and ir checks of the whole run signoff_g1 on
layout g3: 206.9 mW at 0.7 V in the TT corner over the bench's workload at
714.3 ps, of which the SRAMs draw 148.2 mW at their Liberty power (3.9 mW
each, above the 3.5 mW that the drop checks take at least). The feed points
are those of release 1.0, 90 a rail, so each feed carries about 3.3 mA. As for
release 1.0, every figure is an estimate, because the SRAM power is only what
their Liberty states.
