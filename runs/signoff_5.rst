signoff_5: SIGNOFF PASS of the base layout s24 from a clean checkout
====================================================================

``make signoff`` was run in a fresh clone of commit 53ca666, with an empty HOME and only PATH and the kit's
variables set. The clone sat beside the lock folder, so the lock check compared the limits. Synthesis gave the s3
netlist byte for byte (19 s), and the flow rebuilt the s24 layout of runs/route_7.rst byte for byte (final.def
equal to build/s24_flow/final.def). The whole sign-off then ran every check of ``signoff/wbh.toml`` in both modes
at 6 jobs with ``--record`` and an empty signoff/pending, from 13:26:44 to 15:08:52 (1 hour 42 minutes), beside
other runs on the machine:

.. code-block:: text

   signoff run signoff/wbh.toml -D synth=build/synth -D flow=build/flow -j 6 --record --out build/signoff/wbh
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 297 s
   PASS  lvs          7 of 7 items passed, 797 s
   PASS  grid         7 of 7 items passed, 1200 s
   PASS  electrical   13 of 13 items passed, 1233 s
   PASS  slack        36 of 36 items passed, 1240 s
   PASS  gatesim      24 of 24 items passed, 1675 s
   PASS  macros       15 of 15 items passed, 2188 s
   PASS  ir           2 of 2 items passed, 2502 s
   PASS  drc          3 of 3 items passed, 3355 s
   PASS  mutants      3 of 3 items passed, 3395 s
   PASS  clocks       16 of 16 items passed, 5468 s
   PASS  routing      6 of 6 items passed, 6124 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wbh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks passed as well: size, design, structure, placement, crossings, equiv, coverage, rtl, parasitics,
corners, power, exceptions, constrained, sdc and goals. The not applicable ones are frozen (the base freezes
nothing), antenna (the kit has no antenna rules), rebuilt (no rebuilt view is listed), levels (no hardened block),
faults (no planted fault is listed) and record (written, not compared). runs/signoff.csv was written by this run.
``make signoff`` then ran the own checks (``make signoff-scripts``), which all passed: reset check on the RTL and
both netlists, scan shift through all 16 chains at 10 ns, Vt share 4.9% SLVT, clock tree (SRAM lead at least
99.7 ps at SS and 55.6 ps at FF, register skew 19.2 and 18.4 ps) and the placed drop estimate. It went on to the
revisions with the make rules of that commit. ECO A was built on s24, proved equal to its patched RTL, and passed
its DEF check (2 spare gates, 7 nets), its XOR check and the bad inputs of both. Its sign-off run of that commit
took only the frozen, equiv, bench and goals checks, and failed:

.. code-block:: text

   ERROR goals        8 of 9 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2; ...

The outline goal that joined the locked limits needs the placement check's figure, which that partial run left out.
``make signoff`` stopped there with exit 2, and ECO B was not run. The make rules now make whole runs of both
revisions under names of their own (runs/eco_a.rst, runs/eco_b.rst).

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - s24 (this run)
     - s22 (signoff_4)
   * - setup, func, SS
     - +44.3 ps, ``merge_data[97]`` to ``out_uncorrectable[1]``
     - +39.1 ps
   * - hold, FF (both modes)
     - +9.2 ps, ``wq_data[503]`` to ``wq_data[502]/SI``
     - +8.7 ps
   * - setup, shift, SS
     - +5.47 ns
     - +5.42 ns
   * - port register skew, core_clk, SS / TT / FF (limit 41.7 ps)
     - 7.3 / 7.5 / 7.1 ps
     - 15.0 / 9.9 / 8.7 ps
   * - clock slew, TT (limit 60 ps)
     - 29.7 ps
     - 33.2 ps
   * - worst data slew, SS (limit 0.32 ns)
     - 0.2918 ns, 0 pins over
     - 0.3227 ns, 10 pins over
   * - static drop, VDD / VSS (limit 3%)
     - 1.79% / 2.47%
     - 2.71% / 3.07%
   * - power, TT, workload
     - 176.0 mW
     - 175.9 mW
   * - wire length
     - 1,047,413 um
     - 1,044,718 um
   * - DRC markers judged, stock markers not judged
     - 0, 131,619 in 15 rules
     - 0, 115,008
   * - die area (goal at most 71,081.4 um2)
     - 71,081.3 um2
     - 71,081.3 um2

Notes of the run
----------------

The run's notes say what it left out, and none of them is a pass by default:

- equiv and rtl compare with ``scan_en`` at 0 and leave out the 16 scan outputs. In rtl, 355 of 70,052 compare
  points (the SEC-DED corrected outputs of the harvest buffer) rest on 20,000 random cycles, not on a proof.
- Slack, power and drop on paths and supplies of the three SRAM types are estimates, since their views are typical
  only and their power is only what Liberty states.
- drc ran its deck on 144 of the die's 720 windows. The SRAMs are black boxes there and in lvs, and asap7 has no LVS
  deck, so lvs traced metal and vias to the cells' pins without extracting devices.
- mutants leaves ``wbh_scan_sched`` out of its draw with the ``tool:`` reason of runs/mutants_1.rst. The eleven own
  mutants of the scheduler stand in.
- crossings did not search the shift mode, and checks structure only.
- ``core_rst_n`` and ``fab_rst_n`` are timed by set_max_delay alone, with no port budget.
