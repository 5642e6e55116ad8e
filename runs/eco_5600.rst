eco_5600: ECO A and ECO B on the DDR5-5600 grade
================================================

The grade runs core_clk at 714.3 ps, 119 ps less than release 1.0, with the same RTL, outline and spares. Both
metal-only changes of release 1.0 must still land on the grade's routed database: ECO B adds two gate levels behind
the snoop decode of ``u_race_tracker``, and ECO A rewires the credit compare of the probe issue logic. On release
1.0 ECO B's decode read +28.0 ps in the flow's timing, so at 714.3 ps it would miss by about 91 ps, and ECO A's
changed path (+82.1 ps) by about 37 ps.

All runs below were made on 2026-12-26 from commit f5e4b42 with the changes of this record, by ``make g5600-gds``
(8 threads) followed by the ECO targets of the grade. Two grade layouts were built in build/g5600/flow, one after
the other:

.. list-table::
   :header-rows: 1

   * - layout
     - spare setting
     - made
     - kept
   * - g1
     - the group nearest each register set takes SLVT masters
     - 08:58, 5 min 47 s
     - reports and logs in build/g5600/g1/
   * - g2
     - each register set gets an SLVT group of its own
     - 09:59, 4 min 53 s
     - build/g5600/flow, build/g5600/eco/

Neither layout has the port registers of ``orn_`` and ``llc_``, so the ``orn_`` input paths miss (setup WNS
-190.2 ps on g1 and -177.9 ps on g2). Neither change reaches those paths. The stand-in layout x2 (made with the
``orn_`` paths set aside) was read only by ``flow/eco_margins.tcl``, run by hand on it with the grade's
constraints.

Cause
-----

On x2 the base decode had +83.2 ps, and ECO B's two gates through the nearest RVT group (122, 8 um west of the
snoop registers) were estimated to cost 87.0 ps, leaving -0.5 ps. Gates on the registers themselves still left
only +14.5 ps.

ECO A's script of release 1.0 does not fit the grade's netlists. Synthesis at 714.3 ps builds ``credits < 4`` as a
net of its own, either as one AND3 of the AND4 of ``~credits[7:4]`` and both low bits (x2), where the script found
no term, or as an AND2 of that AND4 and the term ``~credits[3] & ~credits[2]`` (g1, g2). In both netlists the net
also feeds the counter's zero test. On g1 the script moved the term pin of that AND2, as it moves the AO21's on
release 1.0, and ``make g5600-eco-a-equivalence`` found the revision different from the patched RTL (exit 1). The
differing points were the check SRAM's address and enables, and the suspects began with ``remap16650``, the AND2x4
of the zero test that reads the compare.

Fix
---

``fast_spare_groups`` in flow/config_5600.tcl names the snoop port registers (``u_race_tracker.snoop_valid`` and
``snoop_type``) and the credit counter (``u_harvest_buf.credit_count``), each with the Vt ``SL``. flow/spares.tcl
reads the setting only where the configuration sets it. Each register set gets a group of its own at the centre
of its registers after global placement, with the gates of ``spare_cells`` in SLVT (same footprints as RVT). The
tie cells stay RVT. Release 1.0 sets nothing, and its placement is unchanged (see Results).

The ECO scripts find every object by query, as before:

- flow/eco_credit.tcl holds the compare query of ECO A, now shared with the margins script. Where the compare has
  a net of its own, the script leaves it and its gate in place and moves only its one load in the issue cone to
  one spare AO22, whose pairs take the AND4 output with ``~credits[3]`` and with ``~credits[2]``. The new gate is
  taken beside the old compare gate, which stands by the credit register. Release 1.0's AND2 term and AO21 keep
  the NOR2 and inverter of before.
- ``free_spare`` counts an SLVT spare as 5 um nearer than it stands (LVT 2.5 um). On g2 the RVT AO22 of group
  114 stood 0.1 um nearer to the compare gate than the SLVT one of group 137.
- eco/eco.mk names the design description, the patched copies' description and the settings through
  ``$(DESIGN_JSON)`` and ``$(FLOW_CONFIG)``. scripts/eco_design.py copies ``defines`` and moves ``inc`` folders
  of the copied RTL with the sources.
- flow/eco_margins.tcl also reports the credit compare: its slack on the extracted wires and the cost of ECO A's
  change at the nearest groups and on the credit register, timed through the moved pin.
- tests/check_eco_def.sh sets its bad spare limit one below the revision's use, since ECO A now takes one gate.

Results
-------

The margins come from ``make g5600-eco-margins``, the revisions' figures from ``make g5600-eco-a
g5600-eco-b`` (setup at SS and hold at FF on the flow's own extraction, as the finish stage). The costs are the
base's slack less the revision's on the same path.

.. list-table::
   :header-rows: 1

   * - figure
     - x2, RVT spares
     - g1, nearest groups SLVT
     - g2, own SLVT groups
   * - setup WNS / hold WNS of the base (ps)
     - -216.5 / not read
     - -190.2 / +6.2
     - -177.9 / +7.1
   * - base decode, worst path through it (ps)
     - +83.2
     - +56.8
     - +87.5
   * - ECO B spares (distance from ``snoop_type[0]``)
     - group 122 (8 um), estimate
     - group 122 (7.6 um)
     - group 136 (0.8 um)
   * - ECO B through the decode, cost (ps)
     - -0.5, 87.0 (estimate)
     - +0.9, 55.9
     - +38.1, 49.4
   * - base credit compare, through the gate ECO A rewires (ps)
     - +81.3
     - +51.0
     - +63.2
   * - ECO A spare (distance from ``credit_count[2]``)
     -
     - group 114 (6 um)
     - group 137 (4.8 um)
   * - ECO A through the rewired gate, cost (ps)
     -
     - +22.0, 29.0
     - +44.4, 18.8
   * - hold through ECO A, ECO B at FF (ps)
     -
     - +92.0, +139.6
     - +99.0, +154.1

On g2 the changes use three gates and 14 nets against the base:

.. code-block:: text

   eco_a: compare _059108_ of remap16634 into _140717_/B
   spare_gates 1 spare_137_ao22x2_0
   nets_rerouted 7 _001013_ _001014_ _043546_ _059108_ spare_137_low_a spare_137_low_b eco_a_credits_below_12
   eco_b: decode _113499_, snoop_type[0] from _113403_
   spare_gates 2 spare_136_nor2x2_0 spare_136_ao22x2_0
   nets_rerouted 7 _020608_ _020609_ _046842_ spare_136_low_a spare_136_low_b eco_b_snoop_type_3 eco_b_snoop_type_0
   router_violations 0

The estimate of ECO B's cost on g2 was 49.2 ps through group 136, 65.7 ps through RVT group 122 and 87.7 ps
through group 85. The estimate of the credit compare reads 70 to 99 ps below the extracted slack (g1 -19.7 against
+51.0, g2 -2.0 against +70.6, release 1.0 +26.1 against +124.6, through the moved pin), so only its costs are
compared.

The own checks of both revisions on g2, ``make -k g5600-eco-a-checks g5600-test-eco-a-checks g5600-eco-b-checks
g5600-test-eco-b-checks``:

.. code-block:: text

   PASS eco def: no cell added, removed, resized or moved, 1 spare gates used (limit 30), 7 nets rerouted
   PASS eco xor: 18 layers below M1 equal to the base
   FAIL eco timing: setup at SS misses by 177.9 ps
   PASS eco def: no cell added, removed, resized or moved, 2 spare gates used (limit 30), 7 nets rerouted
   PASS eco def: no cell added, removed, resized or moved, 3 spare gates used (limit 60), 14 nets rerouted
   PASS eco xor: 18 layers below M1 equal to the base
   FAIL eco timing: setup at SS misses by 177.9 ps

Both netlists were proved equal to their patched RTL (exit 0, 38 macros compared at their pins, ``scan_en`` at 0),
with the patched RTL synthesized at 714.3 ps as the guide. The timing check fails both revisions on the base's
``orn_`` paths alone. Its other figures hold: every path outside the changes keeps the base's worst slack
(other_setup_slow -177.9 ps against -177.9 ps), the changed paths meet setup, and hold is +7.1 ps as on the base.
Every bad input failed its check (``test-eco-*-checks``): a copy of the DEF with the rewired cell one site east, a
spare limit one below the use, a GDS with one INVx4 gate shape 24 nm east, and summaries with a setup miss, with a
path 0.1 ps below the base's worst and with a figure left out.

The spare checks hold on g2. ``make g5600-check-floorplan`` passes all items, and the spare items read:

.. code-block:: text

   PASS spare area: 366.2 um2 in 138 groups, 2.40% of the other standard cells
   PASS spare distance: farthest core point (358, 199) lies 23.8 um from a group, limit 25

``make g5600-test-check-floorplan`` fails the copy without a spare group (34.3 um) and with a strap across a halo
edge. scripts/spare_map.py maps 138 groups with 2,208 gates on g2 (groups 136 in the port band and 137 in the
spine). doc/wbh_spares.csv stays release 1.0's. The Vt share counts the spares as cells of their own Vt: 8,866
SLVT of 107,914 standard cells (8.2%) on g2, the 32 spare gates of the two groups among them, and the doctored
copy of tests/check_vt_share.sh still fails at 34.5%.

Release 1.0 is unchanged. ``make synth`` gave a netlist equal to the release build's (md5 d2a444a7...), and
``make place`` a 7_place.def equal to /var/cache/wbh/rel_b/flow/7_place.def, with the setting left out of
flow/config.tcl.
After the last change of flow/spares.tcl the spares stage wrote the same database again, so the placement stage did
not run a second time. ECO A and ECO B run by hand on the release build's routed database gave final.def, final.v,
final.spef and both summaries equal to the release build's, and the margins report of the release layout keeps its
lines (the credit compare lines are new). ``make -n -B eco-a eco-b`` prints the same commands as before. The
checks, margins and bench test targets differ only where ``design.json`` and ``flow/config.tcl`` now stand as the
values of ``DESIGN_JSON`` and ``FLOW_CONFIG``.

The base decode
---------------

The base decode of g1 (+56.8 ps) falls 28 ps short of the 85 ps that ECO B needs, while g2 has +87.5 ps. The
spare groups are not on the base's path, so the difference comes from the later stages, which every change of the
spares stage redoes. On both layouts the worst path runs from a snoop register through the decode, a BUFx3 and the
squash logic into ``u_harvest_buf.credit_gain[0]`` at (238, 107) um, 185 um from the decode (squash registers lie
110 to 170 um east of it). On both, the snoop registers launch late:

.. list-table::
   :header-rows: 1

   * - figure (SS, ps)
     - g1
     - g2
   * - launch at ``snoop_type``, capture at ``credit_gain[0]`` with reconvergence
     - 452.4, 404.4
     - 392.3, 349.3
   * - mean clock arrival of the snoop registers, of all registers
     - 422.4, 414.4
     - 365.5, 356.2

The snoop registers sit in the port band at the end of the tree, so about 9 ps of the 43 to 48 ps comes from their
mean arrival and the rest from the derates of the branches that they do not share with the capture registers.

Two settings would make the decode's margin depend less on the layout. A spare setting is not one of them, because
the base does not use the spares. They are proposed here and were not tried:

- A clock lead of about 20 ps on the three snoop registers, set as the SRAM leads are, which the port registers'
  spread of 35.7 ps (5% of the period) allows. It costs the ``snp_`` input paths as much at SS, which had
  +18.2 ps on g1 after hold repair. Hold at FF gains about 11 ps there, so part of the hold buffers on those
  inputs would go.
- A placement that keeps ``credit_gain`` and the squash registers nearer the port band.

Not run
-------

- The sign-off of either revision on the grade. signoff/wbh_5600.toml has no revision variants yet.
- The bench runs of the patched copies on the grade (``g5600-eco-a-bench``, ``g5600-test-eco-*-bench``). The
  patches are those of release 1.0, and design_5600.json sets no defines yet.
- The grade with the port registers of ``orn_`` and ``llc_``, on which the eco timing check can pass. Its margins
  must be read again there, since both of them moved by 30 ps between g1 and g2.
- On g1 the revisions were made before ``free_spare`` gave fast spares their credit. The nearest AO22 was the SLVT
  one of group 114 there, so the credit would not change the choice. Their own checks and bad inputs ran there as
  on g2, with the same results (ECO A equivalent once the compare's load moved instead of the term pin).

On the kept layout g3
---------------------

Both scripts ran on g3, the grade's layout with its port registers, fast spare groups and grid (run g5600_3),
with ``make -k g5600-eco-a g5600-eco-a-checks g5600-test-eco-a-checks g5600-eco-b g5600-eco-b-checks
g5600-test-eco-b-checks`` on 2026-12-26 from commit 974a0df. Every check passed and every bad input failed.

.. code-block:: text

   ECO A  spare_gates 2 spare_140_nor2x2_1 spare_140_invx4_1
          PASS eco def: no cell added, removed, resized or moved, 2 spare gates used (limit 30), 7 nets rerouted
          PASS eco xor: 18 layers below M1 equal to the base
          PASS eco timing: setup 45.4 ps at SS (change 102.2 ps, other paths 45.4 ps against the base's 45.4 ps), hold 6.2 ps
          eqcheck job: equivalent
   ECO B  spare_gates 2 spare_139_nor2x2_1 spare_139_ao22x2_0
          PASS eco def: no cell added, removed, resized or moved, 4 spare gates used (limit 60), 14 nets rerouted
          PASS eco xor: 18 layers below M1 equal to the base
          PASS eco timing: setup 45.4 ps at SS (change 47.3 ps, other paths 45.4 ps against the base's 45.4 ps), hold 6.2 ps
          eqcheck job: equivalent

On g3 ``make g5600-eco-margins`` read the snoop decode at +98.8 ps and the credit compare at +102.3 ps, both
above the grade's aims of about +85 ps and +35 ps. ECO A took the NOR2 and inverter of the SLVT group beside the
credit counter, because g3's synthesis builds the compare with a term pin, as release 1.0's does. Neither
revision had a whole sign-off run on the grade, which the grade does not ask for.
