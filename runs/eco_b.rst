eco_b: read-for-ownership squashes, on the database of ECO A
=============================================================

ECO B was made by ``make eco-b`` on ECO A's database (runs/eco_a.rst), with
the same base folders as ECO A.

Change
------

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
