eco_b: read-for-ownership squashes, on the database of ECO A
=============================================================

ECO B was made by ``make eco-b`` on ECO A's database (runs/eco_a.rst), with
the same base folders as ECO A.

Change
------

This section and the two after it describe the gates of the runs on s20 and s22. From s23 on the second term comes
from one spare AO22 (last section).

The squash-enable decode is the OR3 ``_112436_`` of ``~snoop_valid``,
``~snoop_type[1]`` and ``snoop_type[0]``, the last through the INVx1
``_112421_``. The script found it as the one gate that reads the inverted
outputs of both ``snoop_valid`` and ``snoop_type[1]``, and checked that its
third input is ``snoop_type[0]`` through one inverter. Its type pins now take
``snoop_type[1] & snoop_type[0]`` and ``~snoop_type[1] & ~snoop_type[0]`` from
two spare NOR2s of group 122, about 9 um west of the snoop register.

The first try inverted ``snoop_type[0]`` with the decode's own INVx1, which
then drove the wire to the group and back:

.. code-block:: text

   3.7   71.6   58.5  596.4 ^ _112421_/Y (INVx1_ASAP7_75t_R)
   2.9   36.0   39.7  636.0 v spare_122_nor2x2_1/Y (NOR2x2_ASAP7_75t_R)
   ...
                      -15.8   slack (VIOLATED)

Both type bits are now inverted by spare INVx4s in the group, and the INVx1 is
left with no load. The worst path through the decode then starts at
``snoop_type[1]``, whose register output carries the wire to the group.

.. code-block:: text

   spare_gates 4 spare_122_invx4_1 spare_122_invx4_0 spare_122_nor2x2_0 spare_122_nor2x2_1
   nets_rerouted 9 _020608_ _020609_ _047213_ spare_122_low_a spare_122_low_b eco_b_snoop_type_bit_0 eco_b_snoop_type_bit_1 eco_b_snoop_type_3 eco_b_snoop_type_0
   router_violations 0
   unrouted_nets 0

The DEF check counts one net more than the script destroyed,
``llc_rsp_ecc[54]``, whose wires the detailed router moved beside the new
ones.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO A
     - ECO B
   * - setup WNS at SS, whole design (ps)
     - +22.8
     - +22.8
     - +14.9
   * - hold WNS at FF, whole design (ps)
     - +9.5
     - +9.5
     - +9.5
   * - setup slack at SS through ``_112436_`` (ps)
     - +89.4
     - +89.4
     - +14.9
   * - hold slack at FF through ``_112436_`` (ps)
     - +142.5
     - +142.5
     - +142.6
   * - spare gates used, this change (limit 30)
     -
     - 2
     - 4
   * - nets rerouted against the base (own DEF check)
     -
     - 7
     - 17

The snoop decode is now the worst path of the design at SS, with 14.9 ps of
slack, where it had 89.4 ps.

The own checks passed: ``make eco-b-def`` (against ECO A: no cell added,
removed, resized or moved, 4 spare gates, 10 nets rerouted; against the base: 6
spare gates of the limit of 60, 17 nets) and ``make eco-b-xor`` (18 layers
below M1, every XOR empty against the base GDS). ``make eco-b-equivalence``
proved the netlist equal to the RTL patched with both changes (exit 0, about a
minute). The twelve bench runs passed on that copy.

As a control, the netlist of ECO B against the RTL of ECO A gave no answer
(exit 2) with the stages of either ECO's synthesis as hints, after 16 and 13
minutes. That is no proof of a difference, so the difference rests on the
testbench run below.
With the RTL of ECO A under ECO B's testbench (``make test-eco-b-bench``), nine
of the twelve runs failed, among them the cases ``snoop_type_1_pass_through``,
``rfo_before_return_eco_b`` and ``rfo_writeback_while_pending`` of the races
run.

Sign-off
--------

``make signoff-eco-b`` (``signoff/wbh.toml -D rev=eco_b``, ``[frozen]`` held
to the base DEF):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 296 s
   PASS  bench        16 of 16 items passed, 300 s
   PASS  frozen       9 of 9 items passed, 424 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PARTIAL wbh (not signed off): 4 passed

Its report gives no cell added, removed, resized or moved and nets_rerouted 17
against the base, as the own DEF check counted.

The slack and electrical checks ran on their own (``--only slack,electrical
--out build/eco/signoff_b_timing``, 34 minutes beside a whole sign-off run of
the base):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2008 s
   FAIL  electrical   11 of 13 items passed, 2004 s
           fail slew/func/SS: 26 pins over; worst scan_en_buffer_3_2/A 0.3737 ns (at most 0.32), scan_en_buffer_3_0/A 0.3591 ns (at most 0.32)
   figures: period_ns=0.8333 setup_slack_ns=0.026868 hold_slack_ns=0.00937

Setup is +26.9 ps at SS by the sign-off extraction, against +29.8 ps for ECO A,
and hold is +9.4 ps at FF for both. The slew misses are the same 26 pins of
the ``scan_en`` buffer tree as in ECO A, which the base carries too
(runs/eco_a.rst).

Not run: the whole sign-off of the revision.

On the s22 base
---------------

On the s22 layout (runs/route_6.rst, same command as in runs/eco_a.rst) the script took four spares of group 122
again, 10 um west of the snoop register:

.. code-block:: text

   spare_gates 4 spare_122_invx4_1 spare_122_invx4_0 spare_122_nor2x2_1 spare_122_nor2x2_0
   nets_rerouted 9
   router_violations 0
   PASS eco def: no cell added, removed, resized or moved, 4 spare gates used (limit 30), 9 nets rerouted
   PASS eco def: no cell added, removed, resized or moved, 6 spare gates used (limit 60), 16 nets rerouted
   PASS eco xor: 18 layers below M1 equal to the base

The netlist was proved equal to the patched RTL (exit 0). The flow's extraction gives -4.9 ps of setup at SS from
``snoop_type[0]`` through ``spare_122_nor2x2_1`` and the decode to ``u_race_tracker.squash[6]``, where the register
output carries 7.8 fF and a slew of 131 ps. The sign-off command's slack check of the revision passes:

.. code-block:: text

   signoff run signoff/wbh.toml -D rev=eco_b -D design=build/eco22/eco_b/src/design.json \
       -D synth=build/eco22/eco_b/synth -D flow=build/eco22/eco_b -D base=build/s22_flow -j 2 --only slack
   PASS  slack        36 of 36 items passed, 2112 s
   figures: period_ns=0.8333 setup_slack_ns=0.012656 hold_slack_ns=0.008691

The margin is small (12.7 ps), and the flow's own figure is negative, so a base that moves the snoop register
further from its spare groups needs the spare group chosen nearer the register.

AO22 term and margins, on the s23 and s24 bases
-----------------------------------------------

Both bases were run with the targets listed in runs/eco_a.rst, on ECO A's database of the same base. The timing is
the flow's present final timing (its own extraction), since the sign-off extraction had not come to the flow.

With the gates above, s23 met setup by +2.2 ps in the flow (kept in build/eco_s23_inv). The output of ``snoop_type[0]`` drove the wire to group
122 and the inputs of an INVx4 (2.17 fF) and a NOR2x2 (1.81 fF), 7.5 fF in all, and took 140.3 ps at a slew of
125 ps. The term ``~snoop_type[1] & ~snoop_type[0]`` is now one AO22x2 whose A pair reads both register outputs and
whose B pair stays on the group's tie nets. Its inputs take 0.5 fF, it saves a gate level, and the change uses two
spares and seven nets instead of four and nine. ``snoop_type[1] & snoop_type[0]`` stays on a NOR2x2. The INVx1 that
fed the decode is left in place with no load. On s24 the worst path through the decode reads:

.. code-block:: text

   418.9 ^ u_race_tracker.snoop_type[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   5.8   84.5  128.3  547.2 v u_race_tracker.snoop_type[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   1.9   22.2   64.7  611.9 v spare_122_ao22x2_0/Y (AO22x2_ASAP7_75t_R)
   1.6   21.3   33.1  645.0 v _112436_/Y (OR3x1_ASAP7_75t_SL)
   ...
   28.0   slack (MET)

On both bases the script took ``spare_122_nor2x2_1`` and ``spare_122_ao22x2_0``, whose lower left corners stand at
(149.1, 0.3) and (152.6, 0.3) um on s24, 3 to 9 um west of the snoop registers at (155.7 to 158.2, 1.1 to 1.6) um
and of the decode at (159.5, 1.6) um. Group 122 is the nearest group to both the registers and the decode's load.

.. code-block:: text

   spare_gates 2 spare_122_nor2x2_1 spare_122_ao22x2_0
   nets_rerouted 7 _020608_ _020609_ _047213_ spare_122_low_a spare_122_low_b eco_b_snoop_type_3 eco_b_snoop_type_0
   router_violations 0
   PASS eco def: no cell added, removed, resized or moved, 2 spare gates used (limit 30), 7 nets rerouted
   PASS eco def: no cell added, removed, resized or moved, 4 spare gates used (limit 60), 14 nets rerouted
   PASS eco xor: 18 layers below M1 equal to the base
   PASS eco timing: setup 28.0 ps at SS (change 28.0 ps, other paths 33.8 ps against the base's 33.8 ps), hold 9.5 ps

.. list-table:: Flow timing of ECO B (setup at SS, hold at FF)
   :header-rows: 1

   * - figure
     - s23, INVx4 and NOR2 gates
     - s23, AO22
     - s24, AO22
   * - spare gates, nets rerouted (this change)
     - 4, 9
     - 2, 7
     - 2, 7
   * - load on the ``snoop_type[0]`` output (fF)
     - 7.5
     - 5.6
     - 5.8
   * - setup through the decode (ps)
     - +2.2
     - +4.9
     - +28.0
   * - setup, worst path outside the change (ps)
     - not measured
     - +35.0
     - +33.8
   * - setup WNS of the base (ps)
     - +35.0
     - +35.0
     - +33.8
   * - hold WNS (ps)
     - +8.8
     - +8.8
     - +9.5

The netlist was proved equal to the RTL patched with both changes on both bases (exit 0), and every bad input of
the DEF, XOR and timing checks failed as it must.

The sign-off command's slack check of the revision on s24 passes:

.. code-block:: text

   signoff run signoff/wbh.toml -D rev=eco_b -D design=build/eco_s24/eco_b/src/design.json \
       -D synth=build/eco_s24/eco_b/synth -D flow=build/eco_s24/eco_b -D base=build/s24_flow -j 3 --only slack \
       --out build/eco_so_s24_b
   PASS  slack        36 of 36 items passed, 1004 s
   figures: period_ns=0.8333 setup_slack_ns=0.044383 hold_slack_ns=0.009246

Its extraction gives the snoop decode +44.9 ps at SS (``snoop_type[0]`` to ``u_race_tracker.squash[45]``), 16.9 ps
more than the flow, just above the design's worst path of +44.4 ps, the SEC-DED decode into
``u_harvest_buf.out_uncorrectable[1]``, which the change does not reach. Hold is +9.2 ps at FF. The same check on
s23 (``--out build/eco_so_s23_b``, 947 s) passes with setup +12.9 ps on the decode into ``squash[6]``, against
+41.2 ps for the worst path outside it, and hold +8.9 ps.

Margins
~~~~~~~

``make eco-margins`` reads the base with its extracted wires and gives the setup slack at SS of the snoop registers'
paths to the 64 squash registers. It then makes ECO B's change in memory and moves the same two gates to the next
groups and onto the snoop registers, and compares each with the base on estimated wires. The estimated cost of the
change through group 122 came within 2 ps of the flow's extracted one on both bases.

.. list-table:: Setup slack at SS of the snoop decode (ps)
   :header-rows: 1

   * - figure
     - s23
     - s24
   * - base, from ``snoop_valid``, ``snoop_type[1]``, ``snoop_type[0]``
     - +95.3, +93.8, +89.1
     - +123.0, +119.1, +109.3
   * - base, worst path of the design
     - +35.0
     - +33.8
   * - ECO B through group 122 (flow), cost
     - +4.9, 84.2
     - +28.0, 81.3
   * - estimated cost through group 122
     - 83.1
     - 79.5
   * - estimated cost, gates moved to group 85 or 125 (14 and 20 um away)
     - 111.7, 117.7
     - 109.8, 115.9
   * - estimated cost, gates beside the snoop registers
     - 65.7
     - 61.9

ECO B meets setup on both bases, and it leaves every other path at or above the base's worst. In the flow's own
timing it does not fit without taking margin, because the decode path itself ends below the base's worst path, by
30.1 ps on s23 and by 5.8 ps on s24. To end at or above it, the decode path of the base needs the base's worst plus
the cost of the change, which is 119.2 ps on s23 and 115.1 ps on s24, against the 89.1 and 109.3 ps it has. Other
groups only cost more. In the sign-off extraction the decode path ends 0.5 ps above the design's worst on s24 and
28.3 ps below it on s23.

A spare group placed beside the snoop port registers would save about 18 ps by the estimate, which puts ECO B at
about 46 ps on s24, above the base's 33.8 ps. On s23 it would still fall 13 ps short. The estimate places the gates
on the registers themselves, so a real group a few microns away saves a little less. The other way is a placement or
timing directive that keeps at least 6 ps more setup slack (s24) on the paths from the snoop registers to the squash
registers. Neither was tried here, since the base flow is not changed by this work.

On the sign-off extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's final timing on the sign-off command's extraction (``make report FINAL_LAYOUT=build/eco_s24/eco_b``,
runs/timing_1.rst) gives ECO B on s24 a worst setup slack of +44.4 ps at SS and +9.2 ps of hold at FF, against
+44.3 ps and +9.2 ps for the base and +44.4 ps and +9.2 ps for ECO A. The sign-off command's slack check of ECO B
put the decode path at +44.9 ps. On that extraction the change fits behind the base's worst path, so the base
leaves room for its two gate levels and its reroute without taking margin from any other path. The 5.8 ps shortfall
above is on the router's own extraction, which reads 8% more wire capacitance and about 10 ps less setup on every
path.

Not run
~~~~~~~

The bench runs of the patched copy and ``make signoff-eco-b`` (frozen, equiv, bench and goals) were not run again
on these bases, since the patches are unchanged. The sign-off command's electrical check and a whole run of the
revision were not made. Other decode points, such as decoding at the squash comparators, were not tried, because
the change met setup through group 122 on both bases.
