signoff_6: whole sign-off runs of the revisions on s24
======================================================

ECO A and ECO B were built on the base s24 by ``make eco-a`` and ``make eco-b`` with ``ECO_DIR=build/eco_s24``
(runs/eco_a.rst, runs/eco_b.rst). Each revision then had a whole run of ``signoff/wbh.toml`` under its own name,
with ``--record``, from the working tree at commit 94f0e06, whose sign-off configuration is that of cd6528e:

.. code-block:: text

   signoff run signoff/wbh.toml -D rev=eco_a -D design=build/eco_s24/eco_a/src/design.json \
       -D synth=build/eco_s24/eco_a/synth -D flow=build/eco_s24/eco_a -D base=build/s24_flow -j 5 --record \
       --out build/signoff/eco_a_s24

ECO A
-----

The run took from 15:47:17 to 17:38:37 (1 hour 51 minutes) and passed:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 872 s
   PASS  slack        36 of 36 items passed, 2031 s
   PASS  ir           2 of 2 items passed, 2416 s
   PASS  drc          3 of 3 items passed, 4394 s
   PASS  mutants      3 of 3 items passed, 4530 s
   PASS  routing      6 of 6 items passed, 6680 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS wbh-eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change of ports, clock tree, placement, base layers, pins, pin order, outline, M8 or
M9 against the base's DEF, and the goals held 0 cells added, removed, resized or moved and 7 nets rerouted
(at most 20). Setup is +44.4 ps at SS (the base's SEC-DED path), hold +9.2 ps at FF, shift setup +5.47 ns, drop
1.79% and 2.47%, as on the base. The run wrote its 18 figures to runs/signoff.csv under wbh-eco_a.

ECO B
-----

ECO B's run was started beside ECO A's three times, and a memory guard of this work stopped it each time when the
machine had less than 3 GB free:

.. list-table::
   :header-rows: 1

   * - start
     - ECO A's run then in
     - stopped
     - free memory
   * - 15:47 (both at ``-j 5``)
     - its first minutes
     - 15:59
     - 2,397 MB
   * - 16:44 (``-j 4``)
     - its drc and mutants checks
     - 16:56
     - 2,992 MB
   * - 17:30 (``-j 6``)
     - its routing check
     - 17:38
     - 2,240 MB

Each run's own process held 11 to 15 GB, so two whole runs do not fit beside each other in the 48 GB, and
``make signoff`` now runs them one after the other. ECO B's fourth run, at ``-j 6`` and alone, took from 17:40:14
to 19:34:11 (1 hour 54 minutes) and passed:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 716 s
   PASS  slack        36 of 36 items passed, 1680 s
   PASS  ir           2 of 2 items passed, 2646 s
   PASS  drc          3 of 3 items passed, 3638 s
   PASS  mutants      3 of 3 items passed, 3733 s
   PASS  routing      6 of 6 items passed, 6831 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS wbh-eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against the base, the goals held 0 cells added, removed, resized or moved and 14 nets rerouted over both changes
(at most 40), and frozen found no change. Setup is +44.4 ps at SS and hold +9.2 ps at FF, as for ECO A. The run
wrote its figures to runs/signoff.csv under wbh-eco_b.
