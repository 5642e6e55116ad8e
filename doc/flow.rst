========
wbh flow
========

The block is built from its RTL to a merged GDS by make, and judged by the
sign-off command. Every layout stage is a script of flow/ with the settings of
the configuration, and it runs again only when the content of its script, its
settings or its inputs changes. Two configurations share the flow and the
checks. Each is selected by the make variables in the table below, and
the DDR5-5600 grade sets them with ``make g5600-TARGET``, which makes
``TARGET`` with the grade's files into build/g5600/ (for example ``make
g5600-synth`` or ``make g5600-place``).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - variable
     - release 1.0 (1.2 GHz)
     - DDR5-5600 grade (1.4 GHz)
   * - ``DESIGN_JSON``
     - design.json
     - design_5600.json
   * - ``FUNC_SDC``
     - constraints/wbh_func.sdc
     - constraints/wbh_5600_func.sdc
   * - ``SHIFT_SDC``
     - constraints/wbh_shift.sdc
     - constraints/wbh_shift.sdc
   * - ``FLOW_CONFIG``
     - flow/config.tcl
     - flow/config_5600.tcl, which starts from flow/config.tcl
   * - ``SIGNOFF_CONFIG``
     - signoff/wbh.toml
     - signoff/wbh_5600.toml
   * - ``LIMITS_TOML``
     - signoff/wbh.limits.toml
     - signoff/wbh_5600.limits.toml
   * - ``POWER_TOML``
     - signoff/wbh.power.toml
     - signoff/wbh_5600.power.toml
   * - build folders
     - build/synth/, build/flow/ (views in its views/ folder),
       build/signoff/, build/eq/, build/scripts/
     - synth/, flow/, signoff/, eq/, scripts/ and views/ under build/g5600/

The layout stages always run on 8 threads, because the routed result depends
on the thread count, and the committed layouts were made at 8.

Make targets
============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``make ci``
     - the test command, run by ``.ci/run`` on every landing (see below)
   * - ``make release``
     - ``make signoff`` with the release bars in each of the three whole
       runs, which then compare their figures with runs/signoff.csv instead
       of writing it (release 1.0: runs/signoff_7.rst)
   * - ``make release-table``
     - the main figures, verdicts and durations of the three whole runs side
       by side, from their reports (section Release 1.0 runs)
   * - ``make signoff``
     - the whole flow to GDS, then the whole sign-off of the base and of both
       revisions one after the other, with the own checks, the revisions'
       builds and own checks and the views beside them (see below)
   * - ``make bench``
     - the twelve testbench runs in Verilator
   * - ``make sched-mutants``
     - the bench against each own mutant of the scan scheduler in
       tests/mutants/wbh_scan_sched/
   * - ``make sched-mutants-keep``
     - the slot write case behind the scheduler's keep in the sign-off
       mutants check, a listed miss while it fails
   * - ``make synth``
     - synthesis into build/synth/
   * - ``make place``, ``make finish``, ``make gds``
     - the layout stages into build/flow/, through placement, routing and
       fill, and the merged GDS
   * - ``make views``
     - hand-off views of the routed database in ``VIEWS_DB_DIR`` (build/flow/
       by default) into ``VIEWS_DIR`` (its views/ folder): GDS, LEF abstract,
       Liberty and SPEF at SS and FF, netlist, the SDC of each mode and the
       spare map, then the views check (*wbh integration notes*, section
       Hand-off views)
   * - ``make eco-a-views``, ``make eco-b-views``
     - the same views of ECO A and ECO B, from ``ECO_A_VIEWS_DB_DIR`` and
       ``ECO_B_VIEWS_DB_DIR`` (the revisions' folders by default)
   * - ``make test-check-views``
     - the doctored views on which the views check must fail
   * - ``make spare-map``
     - the base's spare map doc/wbh_spares.csv (generated, committed with
       scripts/spare_map.py)
   * - ``make report``
     - final timing of the routed layout on the sign-off command's
       extraction, into build/flow/report/; ``FINAL_LAYOUT`` and
       ``REPORT_DIR`` point it at another routed folder, such as a revision
   * - ``make pictures``
     - the placed and routed pictures in doc/img/
   * - ``make signoff-scripts``
     - the own checks: four-state reset check, scan shift through every
       chain, Vt share, clock tree figures, static drop of the placed layout
   * - ``make ir-placed``
     - the static drop of the placed layout against the drop limit, before
       routing, also with a clock buffer at the weakest rail points (report
       in build/scripts/ir_placed/)
   * - ``make power-sources``
     - the supplies' feed points for the power and drop checks
       (signoff/wbh.power.toml)
   * - ``make model``
     - the two Murphi protocol models (outside continuous integration)
   * - ``make eco-a``, ``make eco-b``
     - ECO A on the base routed database ``$(FLOW_DIR)/final.odb``, into
       build/eco/eco_a/ with its GDS, and ECO B on ECO A's into
       build/eco/eco_b/; each target below has its ``eco-b`` twin, and
       ``make g5600-eco-a`` makes them on the grade's database with the
       grade's RTL patched
   * - ``make eco-a-bench``
     - the twelve testbench runs on the copy patched with eco/eco_a.patch
   * - ``make eco-a-checks``
     - placement and spare use against the base DEF, XOR of the layers below
       M1 against the base GDS, setup and hold in the flow against the base's
       worst path, equivalence with the patched RTL
   * - ``make signoff-eco-a``
     - the whole sign-off of ECO A (``-D rev=eco_a``) into
       build/eco/signoff_a/, with its start, length and exit status in
       build/eco/signoff_a.time
   * - ``make test-eco-a-checks``, ``make test-eco-a-bench``
     - the bad inputs on which those checks and the patched testbench must
       fail
   * - ``make eco-margins``
     - setup slack at SS of the snoop decode and of the credit compare on the
       base, and the cost of ECO B's and ECO A's changes at the nearest spare
       groups, into build/eco/margins/
   * - ``make signoff-ecos``
     - both revisions, their whole sign-off, their own checks and their bad
       inputs (outside continuous integration)
   * - ``make g5600-TARGET``
     - ``TARGET`` for the DDR5-5600 grade, with its files and into
       build/g5600/
   * - ``make signoff-5600``
     - the grade's whole sign-off with ``--record`` into
       build/g5600/signoff/wbh_5600/ (start, length and exit status in
       build/g5600/signoff/wbh_5600.time), then its own checks, the
       floorplan check, its views with their bad inputs, and ECO A and ECO B
       on its routed database with their checks and bad inputs (outside
       continuous integration)
   * - ``make release-5600``
     - ``make signoff-5600`` with the release bars in the whole run

Continuous integration
======================

``make ci`` runs the sign-off command's lock, design, bench, mutants and
coverage checks, synthesis and its equivalence with the RTL, the whole flow at
full size through detailed routing and the GDS, and the early sign-off of the
placed layout (constraints and taps). It runs the whole bench once more at 16
lanes (``LANES`` = 16), on the base RTL and on the RTL of ECO A and ECO B, with
the scheduler mutant that removes the pacing of notifications at 16 lanes
(``make bench-16``, ``eco-b-bench-16``, ``sched-mutants-16``). It also runs the
floorplan and scan check
with its negative case, the sign-off command's placement, macros, grid and
slack checks on the routed layout, the equivalence of the routed netlist with
the RTL, the own mutants of the scan scheduler with the slot write case, the
own checks with their negative cases, the hand-off views with their check and
its negative cases, and the final timing report on the sign-off extraction with
its negative case. It fails on anything that signoff/pending does not list.
The router's own stop on any violation or open net stands in for the sign-off
routing check, which took two hours on this layout.

At commit df9249b, with the grade's lane and the bench at 16 lanes, ``make ci``
passed in a fresh clone with an empty HOME in 36 minutes (2,162 s, exit 0),
alone on the machine. Its release 1.0 synthesis netlist, final.def and final.v
had the sha256 of the release build (0c80403d, d1cfc935 and 32738e78), and
its layout checks read +44.3 ps and +9.2 ps.

At commit 974a0df, with the grade's lane, ``make ci`` passed in a fresh clone
with an empty HOME in 58 minutes (3,480 s, exit 0), beside the grade's whole
sign-off run (signoff_g1), which held about 18 GB of the machine's memory. The
grade's GDS was written after 9 minutes, its early sign-off ended after 25, and
its checks of the sources and the routed layout, which wait for the base's
layout checks, ran from minute 34 to 58 (slack check 1,412 s). They read the
grade's setup slack at +47.8 ps and hold at +4.5 ps. The release 1.0 layout that
this run rebuilt has the same final.def and final.v as the release build of
signoff_7 (sha256 compared after the run), and its layout checks read +44.3 ps
and +9.2 ps as before.

At commit cd6528e ``make ci`` passed in a fresh clone with an empty HOME in 31
minutes on 15 cores (30 min 56 s, exit 0), beside the revisions' builds of
another ``make signoff``. It rebuilt the s3 netlist and the s24 routed layout,
and its layout checks gave the same slack as signoff_5 (+44.3 ps, +9.2 ps).
The commands of ``make ci`` are the same at 21eb0f8, the commit of release
1.0 (``make -n ci`` prints the same at both commits). At e109bba, with every
step after the other, it had taken 67 minutes.

Lanes of make ci
----------------

``make ci`` runs its steps in four lanes side by side, and each lane runs one
step at a time. The lanes share the 15 cores of the machine as follows. The
fourth lane builds the DDR5-5600 grade (``ci-lane-grade`` in g5600.mk).

.. list-table::
   :header-rows: 1
   :widths: 10 8 47 35

   * - lane
     - cores
     - steps in order
     - time in the run at e109bba
   * - layout
     - 8
     - synthesis, the layout stages through fill, GDS, the sign-off command's
       layout checks (``-j 8``)
     - stages 259 s, layout checks 1,385 s
   * - function
     - 4
     - the sign-off command's function checks (``-j 4``), equivalence of both
       netlists, the own checks and their bad inputs, the views, the bad
       input of the scheduler mutants
     - function checks 525 s at ``-j 8``, scheduler bad input 170 s
   * - own
     - 3
     - the bench's bad input, the bench at 16 lanes on the base and on ECO A
       and ECO B, the 16-lane scheduler mutant, the early sign-off (``-j 3``),
       the floorplan
       check and its bad input, the scheduler mutants (three builds of one
       thread each)
     - early sign-off 387 s, scheduler mutants 599 s at four builds of two
       threads
   * - grade
     - 8
     - the grade's synthesis and layout stages through GDS, then its early
       sign-off (``-j 3``) beside the proof of its routed netlist, then, once
       the base's layout checks have ended, the sign-off command's lock,
       design, bench, placement, macros, grid and slack checks (``-j 4``)
     - in the run at 974a0df: GDS after 9 min, early sign-off 16 min,
       checks 24 min (slack 1,412 s)

In the run at cd6528e (from 15:08:35) the layout lane wrote the GDS after 6
minutes and ended with the layout checks after 25.5 minutes. The function
lane's function checks took 10 minutes, and the lane ended with the views after
about 16. The own lane ended last, after 31 minutes, with the scheduler mutants
(eleven builds of one thread, three at a time, 14 minutes), which start once
the early sign-off has ended after 17 minutes.

The lanes need GNU make 4.4 or later, which keeps the next step of a lane back
with ``.WAIT``. ``make ci`` and ``make signoff`` give make ``-j3
--output-sync=target --keep-going`` themselves, so that the output of each step
is printed whole when it ends and every step runs even after another has
failed. A ``-j`` given on the command line takes the place of theirs, and
``-j1`` runs the steps one after the other.

Sign-off and release
====================

``make signoff`` first runs synthesis and the flow to GDS on 8 cores, together
with the synthesis of ECO A's patched RTL. It then runs three lanes:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - lane
     - steps in order
   * - base
     - whole sign-off (``-j 6``, with ``--record``, or ``--release`` in
       ``make release``), the own checks, the views
   * - ECO A
     - the revision and its GDS, then, once the base's sign-off has ended,
       whole sign-off (``-j 6``, with ``--record`` or ``--release``, under
       the name wbh-eco_a), its own checks, their bad inputs, the patched
       bench's bad input, its views
   * - ECO B
     - the revision on ECO A's database, synthesis of its patched RTL, then,
       once ECO A's sign-off has ended, whole sign-off (``-j 6``, with
       ``--record`` or ``--release``, under the name wbh-eco_b), its own
       checks and bad inputs, its views

The builds, own checks and views run beside each other, but the three whole
sign-off runs run one after the other. Each revision's run waits for the run
before it by an order-only prerequisite. Each run writes its start, length and
exit status into build/signoff/wbh.time, build/eco/signoff_a.time or
build/eco/signoff_b.time, and make lists the three files at the end. The make
variables ``SIGNOFF_JOBS``, ``ECO_A_SIGNOFF_JOBS`` and ``ECO_B_SIGNOFF_JOBS``
set the ``-j`` of each run, and ``make signoff SIGNOFF_RECORD=`` leaves the
recording out. ``make release`` passes ``--release`` in its place.

Memory and run times
--------------------

The whole runs do not run side by side with the cores split, because two of
them started together do not fit in the machine's 48 GB. A run's own process
holds up to 14.7 GB and each of its timing sessions up to 4.3 GB. One run alone
peaked at 24.8 GB in signoff_7. Two runs at once, at 5 jobs each, left 2.4 GB
free within 12 minutes (signoff_6), and two started together held 32 GB after
6 minutes in the first attempt of signoff_7. More cores would not shorten a run
either, because most of it is two single-threaded timing sessions, one a mode,
of about 1 hour 40 minutes, while the machine's load stays near 3.

In signoff_7 the base's run took 2 hours 23 minutes, ECO A's 2 hours 7 minutes
and ECO B's 2 hours, one after the other, from 20:38 to 03:10. The whole make
took 6 hours 53 minutes (exit 0), which is not well inside one working session.
Beside it, a fourth run of ECO B was started by hand at 23:44, beside ECO A's,
and took 2 hours 4 minutes. A swap file of 32 GB, added to the machine for
this, held up to 4.8 GB while the two overlapped (0.5 GB of memory free at the
lowest). Started 40 minutes apart, once the first run's timing sessions hold
steady, two runs shared the machine, and neither took longer than the base's
run alone.

Release 1.0 runs
----------------

The table below was generated by scripts/release_table.py (committed with it)
on the reports of signoff_7 in the release build, as ``make release-table``
does, and is kept exactly as the script printed it. "Verdict" counts the checks
that passed and those with nothing to judge (n/a). The revisions have one check
more than the base, the frozen check against the base's database.

.. code-block:: text

   | figure | base | ECO A | ECO B |
   |---|---|---|---|
   | run | wbh | wbh-eco_a | wbh-eco_b |
   | verdict (release bars) | PASS, 29 passed (5 n/a) with --release | PASS, 30 passed (4 n/a) with --release | PASS, 30 passed (4 n/a) with --release |
   | setup, func at SS | +44.3 ps | +44.4 ps | +44.4 ps |
   | hold, func at FF | +9.2 ps | +9.2 ps | +9.2 ps |
   | setup, shift at SS | +5.47 ns | +5.47 ns | +5.47 ns |
   | port skew, worst corner | 7.5 ps | 7.5 ps | 7.5 ps |
   | worst slew at SS | 0.2918 ns | 0.2918 ns | 0.2918 ns |
   | power (workload) | 176.0 mW | 176.0 mW | 176.0 mW |
   | static drop VDD / VSS | 1.79% / 2.47% | 1.79% / 2.47% | 1.79% / 2.47% |
   | DRC markers judged (stock) | 0 (131,619) | 0 (131,619) | 0 (131,617) |
   | router violations, open nets | 0, 0 | 0, 0 | 0, 0 |
   | die area | 71,081.3 um2 | 71,081.3 um2 | 71,081.3 um2 |
   | placed cells, utilisation | 105,947, 64.8% | 105,947, 64.8% | 105,947, 64.8% |
   | wire length | 1,047,413 um | 1,047,432 um | 1,047,466 um |
   | mutants killed, lines covered | 100.0%, 100.0% | 100.0%, 100.0% | 100.0%, 100.0% |
   | cells added, removed, resized, moved | base | 0, 0, 0, 0 | 0, 0, 0, 0 |
   | nets rerouted against the base | base | 7 | 14 |
   | start, length, exit status | 20:38, 2 h 23 min, exit 0 | 23:02, 2 h 07 min, exit 0 | 01:10, 2 h 00 min, exit 0 |

Repository
==========

The top level holds the Makefile with its grade include g5600.mk and the
design descriptions design.json (release 1.0) and design_5600.json (DDR5-5600
grade).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - folder
     - content
   * - rtl/
     - SystemVerilog, one module per file, top ``wbh``
   * - macros/
     - behavioural models of the three SRAM macros
   * - tb/, model/
     - the self-checking testbench and its reference model, and the
       protocol models in model/murphi/
   * - doc/
     - specification, interface, protocol, design review table, integration
       notes, flow, release 1.0 results
   * - constraints/
     - SDC for the functional and scan-shift modes
   * - flow/
     - layout stages and their settings
   * - tools/
     - everything that names the tools, with their versions
   * - scripts/, tests/
     - the own checks and the inputs and scripts that make them fail once
   * - eco/
     - the RTL and testbench patches of the metal-only revisions, and their
       make rules
   * - signoff/
     - sign-off configuration, locked limits, power settings and the pending
       list
   * - runs/
     - run table and run records
