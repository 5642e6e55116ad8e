eco_a: probe threshold of 12 free credits on the base routed database
======================================================================

ECO A was made by ``make eco-a`` on the routed database of the flow at this
branch's base commit (s20, synthesis s3), copied to ``build/eco/base``, with
``FLOW_DIR=build/eco/base SYNTH_DIR=build/s3_synth`` and ``-o`` on the base
files so that make took them as built.

Change
------

Synthesis built ``credits >= 4`` in the issue logic of ``u_probe_arb`` from the
inverted outputs of ``u_harvest_buf.credit_count``, as an AND2 (``_109739_``)
of ``~credits[3]`` and ``~credits[2]`` and an AND4 (``_109740_``) of
``~credits[7:4]``, both read by the AO21 ``remap22696``. The AND2 also feeds the
counter's zero test. The script found the AND2 as the one gate of the probe
valid register's fan-in cone whose inputs are exactly those two register
outputs, took the two nearest free spares of group 94 (3 to 5 um away) and
moved ``remap22696/A1`` to their output.

.. code-block:: text

   eco_a: term _044510_ of _109739_ into remap22696/A1
   spare_gates 2 spare_94_nor2x2_1 spare_94_invx4_1
   nets_rerouted 7 _001013_ _001014_ _044510_ spare_94_low_a spare_94_low_b eco_a_credits_both eco_a_credits_below_12
   router_violations 0
   unrouted_nets 0

Results
-------

Timing is the flow's extraction at SS (setup) and FF (hold), as in the finish
stage.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO A
   * - setup WNS at SS, whole design (ps)
     - +22.8
     - +22.8
   * - hold WNS at FF, whole design (ps)
     - +9.5
     - +9.5
   * - setup slack at SS through ``remap22696`` (ps)
     - +119.5
     - +86.4
   * - hold slack at FF through ``remap22696`` (ps)
     - +97.4
     - +97.4
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - spare gates used (limit 30)
     -
     - 2
   * - nets rerouted
     -
     - 7

The own checks passed: ``make eco-a-def`` (no cell added, removed, resized or
moved, 2 spare gates, PINS, SPECIALNETS and DIEAREA unchanged) and ``make
eco-a-xor`` (18 layers below M1, every XOR empty). Each failed on its bad input
(``make test-eco-a-checks``): a copy of the DEF with ``remap22696`` one site
east, a spare limit of 1, and a copy of the GDS with one gate shape of
``INVx4_ASAP7_75t_R`` 24 nm east (2,694 XOR shapes on layer 7/0).

The twelve bench runs passed on the patched copy (``make eco-a-bench``). With
the base RTL under the patched testbench the credits, ECC, core reset and
random runs failed (``make test-eco-a-bench``), the new case with
``8 probes with N free credits`` for every N from 4 to 11.

Equivalence
-----------

``make eco-a-equivalence`` proved the revision's netlist equal to the patched
RTL (exit 0, 38 macros compared at their pins, ``scan_en`` at 0). The first
try gave the base synthesis's stages as hints and ended after 16 minutes with
no answer (exit 2), its diagnosis pointing at the AND4 of the compare. With the
patched RTL synthesized (``make eco-a-synth``, 86,560 cells, 28 s) and its
stages as hints, the proof took under two minutes, and the rule now uses them.
As a control, the revision's netlist against the base RTL gave NOT-EQUIVALENT
(exit 1).

Sign-off
--------

``make signoff-eco-a`` runs ``signoff/wbh.toml -D rev=eco_a`` with the
patched copy's design file and synthesis. A first run with ``--only
frozen,equiv,goals`` gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 236 s
   PASS  frozen       9 of 9 items passed, 412 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=7
   ERROR goals        5 of 8 items passed, 0 s
           error row_scan_ratio: this run measured no figure bench_row_scan_cycles

The locked goals need the bench's figures, so the target now runs ``bench``
with them, and the second run passed all four:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 308 s
   PASS  bench        16 of 16 items passed, 309 s
   PASS  frozen       9 of 9 items passed, 409 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PARTIAL wbh (not signed off): 4 passed

Its report gives cells_added, cells_removed, cells_resized and cells_moved 0
and nets_rerouted 7, as the own DEF check counted.

The slack and electrical checks ran on their own, with the same variables and
``--only slack,electrical --out build/eco/signoff_a_timing`` (29 minutes
beside a whole sign-off run of the base):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1728 s
   FAIL  electrical   11 of 13 items passed, 1725 s
           fail slew/func/SS: 26 pins over; worst scan_en_buffer_3_2/A 0.3737 ns (at most 0.32), scan_en_buffer_3_0/A 0.3591 ns (at most 0.32)
           fail slew/shift/SS: 26 pins over; worst scan_en_buffer_3_2/A 0.3737 ns (at most 0.32), scan_en_buffer_3_0/A 0.3591 ns (at most 0.32)
   figures: period_ns=0.8333 setup_slack_ns=0.029801 hold_slack_ns=0.00937

Setup is +29.8 ps at SS and hold +9.4 ps at FF. The slew misses lie on the
``scan_en`` port and its buffer tree (``scan_en_buffer_3_*``, ``rebuffer1``,
``rebuffer2`` and the inverters ``rebuffer14440`` to ``rebuffer14464``), none
of which the change touched. The base carries them too: the finish stage's
report of the base, ``final_drv.rpt``, lists the same six worst pins and is
identical to the revision's. They belong to the base layout, and the base's own
whole run is the place to list them. The electrical check was not run on the
base here.

Not run: the whole sign-off of the revision.

On the s22 base
---------------

The same targets were run on the s22 layout (runs/route_6.rst), with
``make FLOW_DIR=build/s22_flow ECO_DIR=build/eco22 eco-a eco-a-checks test-eco-a-checks eco-b eco-b-checks
test-eco-b-checks`` (27 minutes, exit 0). The script found the same term by query and took the same two spares
of group 94:

.. code-block:: text

   spare_gates 2 spare_94_nor2x2_1 spare_94_invx4_1
   nets_rerouted 7 _001013_ _001014_ _044510_ spare_94_low_a spare_94_low_b eco_a_credits_both eco_a_credits_below_12
   router_violations 0
   PASS eco def: no cell added, removed, resized or moved, 2 spare gates used (limit 30), 7 nets rerouted
   PASS eco xor: 18 layers below M1 equal to the base

The netlist was proved equal to the patched RTL (exit 0), the bad inputs of both own checks failed as they must,
and the flow's extraction gives setup +32.9 ps at SS and hold +8.9 ps at FF, as the base. The sign-off checks of
the revision were not run on this base, and the ECOs were not run on s23, which differs from s22 from global
route on.

On the s23 and s24 bases
------------------------

The script now finds the probe valid register by its RTL name (``u_probe_arb.valid``) rather than by the name that
synthesis gave the instance, so that it holds no instance name of the base. Both bases were run with the same
targets, for example on s24:

.. code-block:: text

   make eco-a eco-a-checks test-eco-a-checks eco-b eco-b-checks test-eco-b-checks eco-margins \
       FLOW_DIR=build/s24_flow SYNTH_DIR=build/s3_synth ECO_DIR=build/eco_s24 \
       -o build/s24_flow/final.odb -o build/s24_flow/final.gds -o build/s24_flow/final.def

The ``-o`` options keep make from touching the base folders, which are read-only here. On both bases the script
found the same term and took the same two spares of group 94, while the AO21 that reads the term differs from base
to base:

.. code-block:: text

   eco_a: term _044510_ of _109739_ into remap22820/A2      (s23)
   eco_a: term _044510_ of _109739_ into _138299_/A2        (s24)
   spare_gates 2 spare_94_nor2x2_1 spare_94_invx4_1
   nets_rerouted 7 _001013_ _001014_ _044510_ spare_94_low_a spare_94_low_b eco_a_credits_both eco_a_credits_below_12
   router_violations 0
   PASS eco def: no cell added, removed, resized or moved, 2 spare gates used (limit 30), 7 nets rerouted
   PASS eco xor: 18 layers below M1 equal to the base

On s24 the lower left corners of ``spare_94_nor2x2_1`` and ``spare_94_invx4_1`` stand at (224.3, 75.1) and
(223.2, 75.3) um, 6 to 7 um west of the AO21 at (230.3, 72.6) um. On s23 they stand within 0.3 um of the same
points.

``make eco-a-timing`` is new. It fails the revision when setup at SS or hold misses in the flow's own timing, or when
a path that does not run through the change has less setup slack than the worst path of the base
(``other_setup_slow`` in the revision's summary). Its test fails it on copies of the summary with a setup miss, with
that figure 0.1 ps under the base's worst, and with the figure left out.

.. list-table:: Flow timing (the flow's extraction, setup at SS, hold at FF)
   :header-rows: 1

   * - figure
     - s23 base
     - ECO A on s23
     - s24 base
     - ECO A on s24
   * - setup WNS, whole design (ps)
     - +35.0
     - +35.0
     - +33.8
     - +33.8
   * - setup, worst path outside the change (ps)
     - +35.0
     - +35.0
     - +33.8
     - +33.8
   * - setup through the changed AO21 (ps)
     -
     - +80.8
     -
     - +82.1
   * - hold WNS (ps)
     - +8.8
     - +8.8
     - +9.5
     - +9.5

The netlist was proved equal to the patched RTL on both bases (exit 0, scan_en at 0), and every bad input of the
DEF, XOR and timing checks failed as it must. The bench runs of the patched copy were not run again, because the
patches are unchanged, and no sign-off check was run on ECO A on these bases. The timing is the flow's present
final timing, not the sign-off extraction.


The flow's final timing on the sign-off extraction (``make report FINAL_LAYOUT=build/eco_s24/eco_a``,
runs/timing_1.rst) gives ECO A on s24 +44.4 ps of setup at SS and +9.2 ps of hold at FF, against +44.3 ps and
+9.2 ps for the base.
