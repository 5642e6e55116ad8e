=========================
wbh release 1.0 results
=========================

Release 1.0 runs ``core_clk`` at 1.2 GHz for a DDR5-4800 channel. It is made
from commit 21eb0f8 and holds the base layout s24 and its two metal-only
revisions, ECO A and ECO B.

From a clean checkout of that commit, ``make release`` (the steps of ``make
signoff``, with the release bars in each whole run) rebuilt s24 and both
revisions byte for byte. Its three whole runs of the sign-off command, one
after the other, ended SIGNOFF PASS with the release bars:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - layout
     - run name
     - checks passed
   * - base
     - wbh
     - 29
   * - ECO A
     - wbh-eco_a
     - 30
   * - ECO B
     - wbh-eco_b
     - 30

Nothing was pending, and every recorded figure was equal to runs/signoff.csv.
The make ended with exit 0 after 6 hours 53 minutes (runs/signoff_7.rst). The
own checks, the revisions' own checks and bad inputs, and the hand-off views of
the base and of both revisions passed on that build. A fourth run, of ECO B
with the same command line, was started by hand beside ECO A's while it was
unclear that the make would end within the working session, and it passed as
well.

The RTL is frozen (runs/rtl_freeze.rst). Closed in this release are the
specification and interface, the design review table, both protocol models,
the RTL at 32 lanes, the bench (all twelve runs, random seeds 1 to 200), the
mutants and coverage checks, the constraints of both modes, synthesis, the
layout at full size through routing, fill and GDS, the sign-off of s24 and of
both revisions with the release bars (SIGNOFF PASS wbh, wbh-eco_a and
wbh-eco_b in signoff_7), the own checks, the revisions' own checks, and the
hand-off views of the base and of both revisions. signoff/pending is empty.

Targets
=======

The figures come from the base layout s24 (runs/route_7.rst) and from the
release run signoff_7 on it, unless the run column says otherwise. The base's
sign-off figures of signoff_7 equal those of the earlier run signoff_5.
"Report stage" is ``make report``, the flow's final timing on the sign-off
command's extraction (runs/timing_1.rst). The flow repeats exactly at a fixed
thread count, and ``make ci`` rebuilds s24 from the committed files. Slack and
drop figures that involve the SRAMs are estimates, because their timing views
are typical only and their power is only what Liberty states.

.. list-table::
   :header-rows: 1
   :widths: 14 24 38 24

   * - target
     - specification
     - measured
     - run
   * - core clock, setup
     - 833.3 ps at SS, 5% OCV, 25 ps uncertainty
     - +44.3 ps at SS (SEC-DED decode into ``out_uncorrectable[1]``); -14.6
       ps after placement with ideal clocks
     - sign-off slack check (signoff_7); report stage; flow reports
   * - fabric clock, setup
     - 2.5 ns at SS
     - +617.9 ps at SS
     - report stage (port_timing.rpt); the sign-off slack check covers it
       within func
   * - hold
     - 8 ps uncertainty, SS and FF
     - +9.2 ps at FF, +29.4 ps at SS
     - sign-off slack check (signoff_7); report stage
   * - scan shift
     - 10 ns in the shift mode
     - setup +5.47 ns at SS, hold +9.2 ps at FF; all 16 chains shift end to
       end at 10 ns on the routed netlist
     - sign-off slack check (signoff_7); own scan shift check
   * - modes
     - functional and scan shift
     - both constrained (constraints/), both timed at SS, TT and FF: 36 slack
       items, 21 sdc items, 19 constrained items, 0 unconstrained endpoints
       of 96,182
     - sign-off slack, sdc and constrained checks (signoff_7)
   * - port budgets, ring stops (``llc_``, ``prb_``, ``snp_``, ``upd_``)
     - 330 ps in and out
     - worst setup at SS: ``llc_`` in +92.1 ps, ``prb_`` in +178.9 ps and out
       +227.7 ps, ``snp_`` in +154.3 ps, ``upd_`` in +161.8 ps; hold at FF at
       least +9.9 ps
     - report stage (port_timing.rpt) on s24
   * - port budgets, write queue (``wq_``)
     - 375 ps
     - in +180.4 ps, out +216.2 ps; hold at least +21.6 ps
     - report stage
   * - port budgets, scheduler (``orn_``)
     - 415 ps
     - in +47.9 ps, out +210.7 ps; hold at least +11.4 ps
     - report stage
   * - port budgets, AHB-Lite (``ahb_``)
     - 1.25 ns
     - in +710.7 ps, out +943.0 ps; hold at least +9.8 ps
     - report stage
   * - port registers, skew
     - within 5% of the period (41.7 ps) of their mean arrival
     - 7.3 ps at SS, 7.5 ps at TT, 7.1 ps at FF (core_clk); 0.6 ps (fab_clk)
     - sign-off clocks check (signoff_7)
   * - row scan
     - one row every 32/LANES free bank cycles
     - 1 cycle a row; 0.975 rows a cycle under random updates (1,948 rows in
       1,997 cycles)
     - bench, +test=workload and +test=updates; goals check
   * - harvest
     - one line a cycle
     - 1 cycle a line
     - bench, +test=workload; goals check
   * - notification to first probe
     - at most 10 cycles
     - 9 cycles
     - bench, +test=latency; goals check
   * - snoop to squash
     - one cycle from the port register
     - the squash flag is set at the edge after the snoop port register, as
       the bench's race cases check; setup slack of the snoop registers to
       the squash registers +109.3 ps at SS
     - bench, +test=races; ``make eco-margins`` (runs/eco_b.rst)
   * - size
     - about 82,000 cells at 32 lanes
     - 86,552 cells, 21,920 registers, LANES = 32 (synthesis); 105,947
       standard cells placed
     - runs/rtl_freeze.rst; sign-off placement check
   * - SLVT share
     - at most 28% of cells
     - 4.9% (RVT 86.1%, LVT 9.0%)
     - own Vt check (signoff_7)
   * - outline
     - 1.8:1, 62% at the start, fixed at RTL freeze; die area at most
       71,081.4 um2
     - 357.696 x 198.720 um, 71,081.3 um2; 62.0% planned, 65% after routing
     - sign-off placement check and goals (signoff_7); runs/rtl_freeze.rst
   * - spares
     - at least 2% of cell area, every point within 25 um
     - 2.36% of the other standard cells in 135 groups, farthest point 23.8
       um
     - floorplan check in ``make ci``
   * - scan
     - 16 chains (15 core_clk, 1 fab_clk), shifting end to end
     - 15 chains of 1,457 or 1,458 flops and one of 52; all 16 shift end to
       end on the routed netlist
     - own scan shift check (signoff_7)
   * - SRAM clock lead
     - at least 40 ps at FF, about 80 ps at SS
     - at least 55.6 ps at FF and 99.7 ps at SS; register skew 19.2 ps at SS
       and 18.4 ps at FF
     - own clock check (signoff_7)
   * - routing
     - M1 to M7, no violation, no open net
     - signals on M2 to M7; 0 violations, 0 shorts, 0 open nets of 108,864;
       1,047,413 um of wire
     - sign-off routing check (signoff_7)
   * - supply layers
     - M8 and M9 for power
     - mesh on M8 (horizontal) and M9 (vertical), supply pins on M9, feed
       straps on M7 placed from the macro edges (the specification, Power)
     - sign-off grid check (signoff_7); floorplan check
   * - port buffers, slew, capacitance
     - a buffer between every port and the logic; Liberty and SDC limits
     - every signal port buffered; worst slew 0.2918 ns at SS (limit 0.32),
       no capacitance over its limit
     - sign-off electrical check (signoff_7)
   * - static IR drop
     - at most 3% per rail
     - VDD 1.79%, VSS 2.47% at 176.0 mW (2.72% and 3.09% on s23); placed
       estimate 1.85% and 1.38%, 2.89% and 2.22% with a clock buffer at the
       weakest rail points
     - sign-off power and ir checks (signoff_7); own placed check
       (runs/ir_3.rst)
   * - DRC, LVS
     - clean
     - DRC 0 markers judged (131,619 in 15 rules that stock blocks break
       too); LVS 7 of 7 items
     - sign-off drc and lvs checks (signoff_7)
   * - antenna
     - no violation
     - not applicable: the kit has no antenna rules, as the sign-off antenna
       check states
     - sign-off antenna check (signoff_7)
   * - equivalence
     - netlists equal to the RTL
     - synthesized and routed netlists proved (scan_en at 0)
     - sign-off equiv and rtl checks; ``make ci``
   * - control outputs after reset
     - never unknown
     - known every cycle on RTL, synthesized and routed netlist
     - own reset check (signoff_7)
   * - hand-off views
     - GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC of both modes,
       each what it claims
     - all 26 items of the views check pass on s24 and on ECO A and ECO B
       built on it; the revisions' LEF and SDC equal the base's
     - views check (``make views``, ``make eco-a-views``, ``make
       eco-b-views``)
   * - ECO A
     - within 30 spare gates, no cell added, removed, moved or resized,
       XOR-clean below M1, equal to the patched RTL
     - 2 spare gates, 7 nets rerouted, 0 router violations; every XOR of the
       18 layers below M1 empty; proved equal; +44.4 ps setup and +9.2 ps
       hold on the sign-off extraction; whole sign-off with the release bars
       SIGNOFF PASS, 30 checks passed (s24 base)
     - runs/eco_a.rst, runs/signoff_7.rst (signoff_6 before)
   * - ECO B
     - within 30 spare gates, on ECO A's database, as ECO A otherwise; setup
       met in the flow and in sign-off
     - whole sign-off with the release bars SIGNOFF PASS, 30 checks passed
       (runs/signoff_7.rst; signoff_6 before); 2 spare gates (4 with ECO A),
       14 nets rerouted against the base, 0 router violations; every XOR
       below M1 empty against the base; proved equal; setup +28.0 ps at SS in
       the flow on the snoop decode, other paths at the base's +33.8 ps;
       +44.9 ps on the decode and +44.4 ps worst in the sign-off slack check
       (s24 base)
     - runs/eco_b.rst

Open items
==========

The items below are open in release 1.0, or stand in for a check of the
sign-off command.

Whole runs side by side
-----------------------

The release asks for the three whole runs side by side with the cores split,
well inside one working session. In signoff_7 ``make release`` ran them one
after the other and took 6 hours 53 minutes, which is not well inside the
session. Side by side, the three runs do not fit in the machine's 48 GB (*wbh
flow*, section Memory and run times). Two runs started 40 minutes apart fitted
with a 32 GB swap file (ECO B's run by hand beside ECO A's), but ``make
signoff`` does not start them that way yet.

ECO B on the router's extraction
--------------------------------

On the router's own extraction ECO B's decode path reads +28.0 ps, 5.8 ps under
the base's worst path there (+33.8 ps). In sign-off it reads +44.9 ps
(runs/eco_b.rst). Setup is met in both.

Mutants of the scan scheduler
-----------------------------

The sign-off command's mutants check keeps ``wbh_scan_sched`` out of its draw
(``[[mutants.keep]]``, with a ``tool:`` reason). Its version 1.6d, still the
installed one (unchanged since 2026-12-24, tried again in signoff_7), writes
the slot-indexed write of ``queue_row`` as a part-select of ``port_row`` with a
negative base (``-20*port_slot``). Verilator reads it as ``port_row`` shifted
down by the base's low five bits rather than up to the slot. The rows of slots
1 to 15 are lost, and without the keep 10 of the 12 bench runs fail with no
mutant on (runs/mutants_1.rst). On a case of the same widths, Icarus Verilog
and the four-state simulator read the line as the language defines it.

The eleven own mutants of the scheduler stand in, built from the RTL source
(``make sched-mutants``, in ``make ci``). The bench kills all eleven, the last
one (a clearing walk that starts at word 1) by the core reset run's check of
words 0 and 255 and of the walk's exact length. ``make sched-mutants-keep``
repeats the command's steps on a 16-slot case (tests/cases/slot_write.sv). It
passes while that case loses its rows and fails once the case passes, when the
keep has to be tried again.

Static drop of the placed layout
--------------------------------

The static drop of the placed layout (R12) is the project's own estimate
(``make ir-placed``, runs/ir_2.rst, runs/ir_3.rst), because the sign-off
command's power and ir checks need routed nets.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - layout
     - estimate, VDD and VSS
     - with the clock buffer probes
     - sign-off power and ir checks
   * - s23
     - 1.87% and 2.16%
     - 3.79% and 4.08%, so the check fails the s23 grid
     - 2.72% and 3.09%
   * - s24
     - 1.85% and 1.38%
     - 2.89% and 2.22%
     - 1.79% and 2.47% at 176.0 mW (signoff_7)

The probes are a second solve with a 30 uW clock buffer at each of the 60 rail
points of each net farthest from a via stack.

The estimate leaves out the clock tree, the hold and late repair buffers, the
workload's activity (every data net toggles 0.2 times a cycle) and routed
wires. The probes stand in for the tree's largest buffers only at the weak rail
points, and only where the rail's resistance ranks the point among the first
60. Its analysis also reads VSS about 3 mV under the sign-off command's with
the same layout and power, for a reason not found. The routed ir check decides.

On s23 the estimate put its worst VDD point at an SRAM pin and read 1.22% at
the sign-off command's worst point (2.72%). It read almost nothing in the
harvest channel's mouth, where the clock tree's buffer made the VSS miss
(3.09%). On s24 the sign-off command's worst points lie in the port band below
that mouth, where the workload and the clock tree's leaf buffers draw about
twice the estimate's current, and the estimate reads 0.67% and 0.48% there.

SEC-DED decode
--------------

The SEC-DED decode into ``u_harvest_buf.out_uncorrectable`` has the least setup
margin of the design, +44.3 ps in signoff_5 (-15.2 ps in one of eight earlier
layouts, runs/route_4.rst). The sign-off rtl check proves 355 of its 70,052
compare points, the corrected outputs of that decode, only on random cycles.

The router's extraction
-----------------------

On the router's own extraction the flow reads about 10 ps less setup than
sign-off (+33.8 against +44.3 ps on s24), because it reads 8% more wire
capacitance. The report stage uses the sign-off extraction and agrees with
sign-off's 20 worst setup and hold paths within 0.1 ps on s23
(runs/timing_1.rst).
