signoff_7: release run of the base and both revisions from a clean checkout
============================================================================

``make release`` (the steps of ``make signoff`` with ``--release`` in each of the three whole runs) was run in a
fresh clone of commit 21eb0f8, with build/ a link to an empty folder, an empty HOME and only PATH and the kit's
variables set. The clone sat beside the lock folder, so the lock check compared the limits. With ``--release``
each whole run applies the release bars (a pending row fails, and the record check compares the run's main
figures with runs/signoff.csv, which these runs do not write).

.. code-block:: text

   env -i PATH=... FLOW_HOME=... PDK_ROOT=... PDK=... PYTHON_EXE=... HOME=/tmp/home_rel make release

A first attempt, at commit 8b3682b from 20:17, was stopped by hand after 13 minutes: ECO B's lane had started ECO
A's whole run beside the base's, because the order of the runs was an entry of ECO A's lane only, and the two
runs held 32 GB within 6 minutes. Commit 21eb0f8 makes each revision's run wait for the run before it by an
order-only prerequisite. The run below is the second attempt, started at 20:34:28.

Builds
------

Synthesis and the flow rebuilt the s24 layout byte for byte (final.def equal to that of runs/route_7.rst), and
the revisions' scripts rebuilt ECO A and ECO B byte for byte (final.def of each equal to that of runs/eco_a.rst and
runs/eco_b.rst). The flow's stages took 213 s (floorplan 3, pdn 3, scan swap 2, global placement 23, scan stitch
7, spares 4, placement 23, clock tree 81, global route 29, detailed route 24, finish 14), and the GDS was written
at 20:38:52.

.. code-block:: text

   eco_a: spare_gates 2 spare_94_nor2x2_1 spare_94_invx4_1
          nets_rerouted 7, router_violations 0, unrouted_nets 0
   eco_b: spare_gates 2 spare_122_nor2x2_1 spare_122_ao22x2_0
          nets_rerouted 7 (on ECO A's database), router_violations 0, unrouted_nets 0

Base: whole run with the release bars
-------------------------------------

``signoff run signoff/wbh.toml -D synth=build/synth -D flow=build/flow -j 6 --release --out build/signoff/wbh``
started at 20:38:52 and took 8,603 s (2 hours 23 minutes), exit 0. The longest checks:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4741 s
   PASS  mutants      3 of 3 items passed, 4790 s
   PASS  exceptions   3 of 3 items passed, 7958 s
   PASS  constrained  19 of 19 items passed, 7959 s
   PASS  clocks       16 of 16 items passed, 7959 s
   PASS  sdc          21 of 21 items passed, 7963 s
   PASS  routing      6 of 6 items passed, 8574 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wbh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every one of the 18 recorded figures equals its row in runs/signoff.csv (record check, 20 items): setup slack
0.04434 ns, hold slack 0.009246 ns, 176 mW, die area 71,081 um2, 86,552 synthesized cells, 96,182 timed
endpoints. The mutants check still notes the ``tool:`` keep of ``wbh_scan_sched`` (version 1.6d, unchanged since
2026-12-24); ``make sched-mutants-keep`` still fails its slot write case (15 of 16 rows lost, run again on
2026-12-25). The rtl check notes 355 of 70,052 compare points resting on 20,000 random cycles.

Most of the run's length is two single-threaded timing sessions of the sdc, clocks, constrained and exceptions
checks, one a mode at SS, from 21:11 to 22:47 (shift) and 22:51 (func); the routing check's tiles ran one at a
time after them, until 23:02. The machine's load stayed near 3 of 15 cores in that time. Memory in use peaked at
24.8 GB (sampled every 30 s, at 20:59), and the run's own process held up to 14.7 GB, each timing session up to 4.3 GB.
