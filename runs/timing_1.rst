timing_1: the flow's final timing against sign-off
==================================================

On the kept layout s23 the finish stage gave +35.0 ps of setup slack at SS and +8.8 ps of hold slack at FF, where
the sign-off slack check gave +41.2 ps and +8.9 ps (build/signoff/s23_part, runs/signoff_4.rst). On ECO B (s22
base) the flow gave -4.9 ps of setup and the sign-off slack check +12.7 ps (runs/eco_b.rst). Decisions at the ECO
stage rest on the flow's figures, so the two were compared endpoint by endpoint, and the flow now has a report
stage that times the layout on the sign-off extraction.

Method
------

The router's timer was run on s23's ``final.odb`` as the finish stage runs it, with both corners in one session,
``constraints/wbh_func.sdc`` and propagated clocks. It read once the finish stage's own SPEF and once the SPEF of
the sign-off parasitics step. The sign-off slacks of each endpoint come from the slack check's tables of the
functional mode at SS and FF, which hold the worst figures of both modes on s23. The diagnostic scripts lie in
build/timing_s23 and are not part of the project.

Causes
------

Extraction is the cause of the setup gap. On the sign-off SPEF the router's timer gives +41.1 ps and +8.9 ps, and
every one of the 20 worst setup and hold endpoints of sign-off within 0.1 ps of it. The finish stage extracts with
the router's own engine and the platform's ``rcx_patterns.rules``. Sign-off runs OpenROAD's extractor on the DEF
with the same rules, after setting the kit's via resistances on the cut layers, which the technology LEF leaves at
zero:

.. list-table::
   :header-rows: 1

   * - cut layers
     - V1 to V3
     - V4, V5
     - V6, V7
     - V8, V9
   * - resistance (ohm)
     - 17.2
     - 11.8
     - 8.2
     - 6.3

Over the 109,037 nets that both files hold, the router's extraction reads 185.95 pF against 172.09 pF (8.1% more),
18% more on the median net, and 2% less resistance. The router's settings that were tried without a match are
listed in tools/README.rst. On the worst path, into ``u_harvest_buf.written[24]``, the data arrive 3.4 ps later
and the capture clock 2.8 ps earlier in the flow than in sign-off:

.. code-block:: text

   finish stage (ps)
                         833.3  833.3   clock core_clk (rise edge)
                         349.7 1183.0   clock network delay (propagated)
                               1104.2   data arrival time
   sign-off (ns)
                       0.0264    0.0005    1.1858 ^ u_harvest_buf.written[24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                           1.1008   data arrival time

The hold paths at FF are short scan links, and the two extractions move the 20 worst of them by at most 1 ps.

The flow's worst hold endpoint has a second cause. The constraints count port delays from the registers' mean
clock arrival, and the sign-off helper picks the reference pin from the timing at the moment the constraints are
read. The finish stage reads them before its extraction, while sign-off reads the parasitics first. The path from
``scan_in[14]`` into ``g_lane[30].u_lane.report_hit[1]`` (SI) read +8.8 ps in the finish stage and +14.6 ps in
sign-off. On the sign-off SPEF read after the constraints the router's timer gives +10.0 ps, and read before them
+14.8 ps. Setup at FF moved too, from +194.4 ps with the SPEF read after the constraints to +188.2 ps with it read
before them (sign-off +188.7 ps, finish stage +195.5 ps).

Derates, SRAM views, clock latencies and uncertainty add nothing to the gap. Both sides read the same constraints,
with 5% derates on cells and nets, 10% on the SRAMs' typical views, and 25 ps of setup and 8 ps of hold uncertainty,
and the worst path shows the same 25.0 ps of uncertainty and 17.0 and 17.2 ps of reconvergence pessimism. The -120
ps latency on the 38 SRAM clock pins exists only in the clock-tree stage's session, where the tree builder builds it
into the tree and removes it. The constraints written back from the final session hold no ``set_clock_latency``, and
sign-off ignores latencies on pins in any case. On the sign-off SPEF the hold slack at 3,543 of the 3,564 SRAM input
pins, which the SRAMs' clock arrival sets, agrees with sign-off within 1.0 ps. Both read the same typical SRAM views
at each corner. The sign-off copies of the sequential libraries, which drop the ``when`` conditions of the clock
gates' arcs, changed no slack on the two paths that were tried.

On ECO B's database (build/eco22/eco_b) the router's timer gives -4.9 ps on its own SPEF and +12.3 ps on the sign-off
SPEF of the revision (build/eco22/signoff_b_slack), against +12.7 ps in sign-off. Extraction thus accounts for
17.2 ps of the 17.6 ps gap. The snoop register output carries 7.8 fF and a slew of 131 ps in the flow's extraction
and 7.3 fF and 122 ps in sign-off's, where the three buffer nets behind it carry 19 to 26 fF. The last 0.4 ps
comes from the timers' delays along that path, at most 0.1 ps a stage.

Fix
---

``make report`` times a routed folder on the sign-off extraction and leaves its database, DEF and the finish stage
untouched, so the layout repeats as before. ``flow/extract.tcl`` runs OpenROAD's extractor on ``final.def``, because
OpenROAD cannot read the router's database, with the kit's via resistances and model 0 of ``rcx_patterns.rules``.
On s23 and on ECO B its SPEF equals the sign-off SPEF line for line, apart from the date. ``flow/report.tcl`` reads
the router's database and that SPEF at both corners, then the constraints, and writes these reports into the report
folder:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``summary.rpt``
     - worst setup and hold slack, overall and at each corner
   * - ``setup.rpt``, ``hold.rpt``
     - the ten worst paths of each group, setup at SS and hold at both corners
   * - ``setup_endpoints.rpt``, ``hold_endpoints.rpt``
     - the 20 worst endpoints of each group, setup at SS and hold at FF
   * - ``sram_hold.rpt``
     - hold at every SRAM input pin at FF
   * - ``drv.rpt``
     - slew, capacitance and fanout violations
   * - ``annotation.rpt``
     - drivers without parasitics

The stage stops when a driver that has a load has no parasitics in the SPEF, and ``make test-report`` runs it on a
copy of the SPEF without one such net (``tests/cases/spef_net_dropped.py``), which must fail. Both are part of
``make ci``. The stage took 2 minutes 15 seconds on s23 at 2 threads, most of it in the extraction.

``FINAL_LAYOUT`` names the routed folder (default ``$(FLOW_DIR)``) and ``REPORT_DIR`` the output (default
``$(FINAL_LAYOUT)/report``). A revision is timed as the base is, once its stage has written ``final.odb`` and
``final.def``:

.. code-block:: text

   make report FINAL_LAYOUT=build/eco/eco_b REPORT_DIR=build/eco/eco_b/report

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - finish stage, setup SS / hold FF (ps)
     - report stage (ps)
     - sign-off slack check (ps)
   * - s23
     - +35.0 / +8.8
     - +41.1 / +8.9
     - +41.2 / +8.9 (build/signoff/s23_part)
   * - ECO B on s22
     - -4.9 / +8.9
     - +12.3 / +8.7
     - +12.7 / +8.7 (build/eco22/signoff_b_slack)
   * - s24
     - +33.8 / +9.5
     - +44.3 / +9.2
     - +44.3 / +9.2 (build/timing_so)

The tables hold the 20 worst endpoints of sign-off on s23, and the flow's own worst endpoint where it is not among
them. The difference is the sign-off slack less the finish stage's.

Setup at SS on s23:

.. list-table::
   :header-rows: 1

   * - endpoint
     - finish stage (ps)
     - report stage (ps)
     - sign-off (ps)
     - difference (ps)
     - cause
   * - ``u_harvest_buf.written[24]$_DFFE_PP_/D``
     - +35.0
     - +41.1
     - +41.2
     - +6.2
     - extraction
   * - ``u_harvest_buf.written[0]$_DFFE_PP_/D``
     - +39.4
     - +45.2
     - +45.2
     - +5.8
     - extraction
   * - ``u_harvest_buf.written[39]$_DFFE_PP_/D``
     - +41.6
     - +47.5
     - +47.6
     - +6.0
     - extraction
   * - ``u_harvest_buf.written[37]$_DFFE_PP_/D``
     - +42.1
     - +48.1
     - +48.2
     - +6.1
     - extraction
   * - ``u_harvest_buf.written[56]$_DFFE_PP_/D``
     - +44.0
     - +49.4
     - +49.4
     - +5.4
     - extraction
   * - ``u_harvest_buf.out_uncorrectable[4]$_DFF_P_/D``
     - +39.7
     - +49.4
     - +49.5
     - +9.8
     - extraction
   * - ``u_harvest_buf.written[38]$_DFFE_PP_/D``
     - +44.0
     - +49.7
     - +49.8
     - +5.7
     - extraction
   * - ``u_harvest_buf.written[55]$_DFFE_PP_/D``
     - +44.9
     - +49.9
     - +50.0
     - +5.1
     - extraction
   * - ``u_harvest_buf.written[36]$_DFFE_PP_/D``
     - +43.9
     - +50.0
     - +50.0
     - +6.1
     - extraction
   * - ``u_harvest_buf.written[32]$_DFFE_PP_/D``
     - +44.4
     - +50.0
     - +50.0
     - +5.6
     - extraction
   * - ``u_harvest_buf.written[40]$_DFFE_PP_/D``
     - +44.1
     - +50.1
     - +50.2
     - +6.1
     - extraction
   * - ``u_harvest_buf.written[34]$_DFFE_PP_/D``
     - +44.6
     - +50.2
     - +50.3
     - +5.6
     - extraction
   * - ``u_harvest_buf.written[54]$_DFFE_PP_/D``
     - +44.8
     - +50.3
     - +50.3
     - +5.5
     - extraction
   * - ``u_harvest_buf.written[26]$_DFFE_PP_/D``
     - +44.8
     - +50.4
     - +50.4
     - +5.6
     - extraction
   * - ``u_harvest_buf.written[47]$_DFFE_PP_/D``
     - +44.8
     - +50.6
     - +50.7
     - +5.8
     - extraction
   * - ``u_harvest_buf.written[41]$_DFFE_PP_/D``
     - +44.8
     - +50.7
     - +50.8
     - +6.0
     - extraction
   * - ``u_harvest_buf.written[22]$_DFFE_PP_/D``
     - +45.2
     - +50.8
     - +50.8
     - +5.6
     - extraction
   * - ``u_harvest_buf.written[33]$_DFFE_PP_/D``
     - +45.3
     - +50.9
     - +51.0
     - +5.7
     - extraction
   * - ``u_harvest_buf.written[29]$_DFFE_PP_/D``
     - +44.9
     - +51.0
     - +51.0
     - +6.1
     - extraction
   * - ``u_harvest_buf.out_uncorrectable[7]$_DFF_P_/D``
     - +47.2
     - +51.2
     - +51.2
     - +4.0
     - extraction

Hold at FF on s23:

.. list-table::
   :header-rows: 1

   * - endpoint
     - finish stage (ps)
     - report stage (ps)
     - sign-off (ps)
     - difference (ps)
     - cause
   * - ``u_harvest_buf.wq_data[295]$_DFF_P_/SI``
     - +9.2
     - +8.9
     - +8.9
     - -0.2
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[300]$_DFF_P_/SI``
     - +9.7
     - +9.2
     - +9.2
     - -0.5
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[465]$_DFF_P_/SI``
     - +10.0
     - +9.9
     - +9.9
     - -0.1
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[467]$_DFF_P_/SI``
     - +10.4
     - +10.0
     - +10.0
     - -0.4
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[100]$_DFF_P_/SI``
     - +10.2
     - +10.1
     - +10.1
     - -0.1
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[289]$_DFF_P_/SI``
     - +10.2
     - +10.1
     - +10.1
     - -0.1
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[197]$_DFF_P_/SI``
     - +10.0
     - +10.1
     - +10.1
     - +0.1
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[224]$_DFF_P_/SI``
     - +10.0
     - +10.2
     - +10.2
     - +0.2
     - extraction (within 1 ps)
   * - ``u_harvest_buf.out_data[3]$_DFF_P_/SI``
     - +11.2
     - +10.2
     - +10.2
     - -1.0
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[462]$_DFF_P_/SI``
     - +10.4
     - +10.2
     - +10.2
     - -0.2
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[102]$_DFF_P_/SI``
     - +10.4
     - +10.3
     - +10.3
     - -0.1
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[461]$_DFF_P_/SI``
     - +10.5
     - +10.4
     - +10.4
     - -0.1
     - extraction (within 1 ps)
   * - ``g_lane[31].u_lane.report_slot[3]$_DFF_P_/SI``
     - +11.3
     - +10.4
     - +10.4
     - -0.9
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[229]$_DFF_P_/SI``
     - +10.7
     - +10.4
     - +10.4
     - -0.3
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[114]$_DFF_P_/SI``
     - +11.0
     - +10.4
     - +10.4
     - -0.5
     - extraction (within 1 ps)
   * - ``u_race_tracker.address[62][20]$_DFFE_PP_/SI``
     - +10.6
     - +10.5
     - +10.5
     - -0.1
     - extraction (within 1 ps)
   * - ``u_harvest_buf.written[18]$_DFFE_PP_/SI``
     - +11.5
     - +10.5
     - +10.5
     - -0.9
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[446]$_DFF_P_/SI``
     - +10.9
     - +10.5
     - +10.5
     - -0.4
     - extraction (within 1 ps)
   * - ``u_harvest_buf.out_data[231]$_DFF_P_/SI``
     - +11.1
     - +10.6
     - +10.6
     - -0.6
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[202]$_DFF_P_/SI``
     - +10.6
     - +10.6
     - +10.6
     - 0.0
     - extraction (within 1 ps)
   * - ``g_lane[30].u_lane.report_hit[1]$_SDFF_PP0_/SI``
     - +8.8
     - +14.8
     - +14.6
     - +5.7
     - port delay reference timed before the wires were read (4.8 ps), extraction (1.2 ps)

s24
---

The layout s24, with a new power grid, became the kept layout while this record was written (build/s24_flow). Its
sign-off slack check ran from this branch:

.. code-block:: text

   signoff run signoff/wbh.toml -D synth=build/s3_synth -D flow=build/s24_flow -j 2 --only slack --out build/timing_so

It passed in 26 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1583 s
   figures: period_ns=0.8333 setup_slack_ns=0.04434 hold_slack_ns=0.009246
   SIGNOFF PARTIAL wbh (not signed off): 1 passed; not run: lock, design, bench, ...

The report stage's SPEF of s24 equals the sign-off SPEF line for line, apart from the date. The finish stage reads
10.5 ps less setup slack than sign-off, and the worst endpoint moves from ``u_harvest_buf.out_uncorrectable[0]``
(+33.8 ps in the flow, +45.1 ps in sign-off) to ``out_uncorrectable[1]``. The report stage reads every setup endpoint
of the table 0.0 to 0.4 ps under sign-off. The figures below are all of s24.

Setup at SS on s24:

.. list-table::
   :header-rows: 1

   * - endpoint
     - finish stage (ps)
     - report stage (ps)
     - sign-off (ps)
     - difference (ps)
     - cause
   * - ``u_harvest_buf.out_uncorrectable[1]$_DFF_P_/D``
     - +38.6
     - +44.3
     - +44.3
     - +5.7
     - extraction
   * - ``u_harvest_buf.out_uncorrectable[0]$_DFF_P_/D``
     - +33.8
     - +45.1
     - +45.1
     - +11.3
     - extraction
   * - ``u_harvest_buf.written[26]$_DFFE_PP_/D``
     - +44.3
     - +48.5
     - +48.8
     - +4.4
     - extraction
   * - ``u_harvest_buf.written[47]$_DFFE_PP_/D``
     - +44.0
     - +48.5
     - +48.8
     - +4.8
     - extraction
   * - ``u_harvest_buf.written[39]$_DFFE_PP_/D``
     - +43.9
     - +48.7
     - +49.0
     - +5.2
     - extraction
   * - ``u_harvest_buf.written[30]$_DFFE_PP_/D``
     - +44.6
     - +48.8
     - +49.1
     - +4.5
     - extraction
   * - ``u_harvest_buf.written[38]$_DFFE_PP_/D``
     - +45.4
     - +49.1
     - +49.4
     - +4.1
     - extraction
   * - ``u_harvest_buf.written[35]$_DFFE_PP_/D``
     - +45.7
     - +49.6
     - +49.9
     - +4.2
     - extraction
   * - ``u_harvest_buf.written[31]$_DFFE_PP_/D``
     - +45.6
     - +49.7
     - +50.0
     - +4.4
     - extraction
   * - ``u_harvest_buf.written[24]$_DFFE_PP_/D``
     - +45.8
     - +50.0
     - +50.4
     - +4.6
     - extraction
   * - ``u_harvest_buf.written[54]$_DFFE_PP_/D``
     - +46.6
     - +50.4
     - +50.7
     - +4.1
     - extraction
   * - ``u_harvest_buf.out_uncorrectable[4]$_DFF_P_/D``
     - +44.9
     - +50.7
     - +50.9
     - +6.0
     - extraction
   * - ``u_harvest_buf.written[41]$_DFFE_PP_/D``
     - +45.6
     - +50.7
     - +51.0
     - +5.4
     - extraction
   * - ``u_harvest_buf.written[51]$_DFFE_PP_/D``
     - +46.1
     - +50.8
     - +51.1
     - +5.0
     - extraction
   * - ``u_harvest_buf.written[36]$_DFFE_PP_/D``
     - +45.9
     - +50.9
     - +51.2
     - +5.3
     - extraction
   * - ``u_harvest_buf.written[45]$_DFFE_PP_/D``
     - +46.8
     - +51.4
     - +51.8
     - +4.9
     - extraction
   * - ``u_harvest_buf.written[40]$_DFFE_PP_/D``
     - +46.6
     - +51.6
     - +51.9
     - +5.3
     - extraction
   * - ``u_harvest_buf.written[37]$_DFFE_PP_/D``
     - +47.2
     - +51.6
     - +52.0
     - +4.8
     - extraction
   * - ``u_harvest_buf.written[32]$_DFFE_PP_/D``
     - +48.5
     - +52.2
     - +52.5
     - +4.0
     - extraction
   * - ``u_harvest_buf.written[33]$_DFFE_PP_/D``
     - +49.0
     - +52.5
     - +52.9
     - +3.9
     - extraction

Hold at FF on s24:

.. list-table::
   :header-rows: 1

   * - endpoint
     - finish stage (ps)
     - report stage (ps)
     - sign-off (ps)
     - difference (ps)
     - cause
   * - ``u_harvest_buf.wq_data[502]$_DFF_P_/SI``
     - +9.5
     - +9.2
     - +9.2
     - -0.3
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[251]$_DFF_P_/SI``
     - +9.6
     - +9.4
     - +9.4
     - -0.2
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[256]$_DFF_P_/SI``
     - +9.8
     - +9.6
     - +9.6
     - -0.3
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[246]$_DFF_P_/SI``
     - +9.9
     - +9.7
     - +9.7
     - -0.2
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[287]$_DFF_P_/SI``
     - +10.3
     - +10.2
     - +10.2
     - -0.1
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[253]$_DFF_P_/SI``
     - +10.9
     - +10.2
     - +10.2
     - -0.7
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[498]$_DFF_P_/SI``
     - +10.3
     - +10.4
     - +10.4
     - +0.1
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[254]$_DFF_P_/SI``
     - +10.6
     - +10.4
     - +10.4
     - -0.1
     - extraction (within 1 ps)
   * - ``g_lane[31].u_lane.head_tag[5]$_DFFE_PP_/SI``
     - +11.8
     - +10.5
     - +10.5
     - -1.3
     - extraction
   * - ``u_harvest_buf.wq_data[198]$_DFF_P_/SI``
     - +10.4
     - +10.6
     - +10.6
     - +0.1
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[48]$_DFF_P_/SI``
     - +11.0
     - +10.6
     - +10.6
     - -0.4
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[134]$_DFF_P_/SI``
     - +11.1
     - +10.6
     - +10.6
     - -0.5
     - extraction (within 1 ps)
   * - ``g_lane[22].u_lane.head_word[2]$_DFFE_PP_/SI``
     - +13.4
     - +9.4
     - +10.8
     - -2.6
     - port delay reference (scan_in[11]) and extraction; the report stage reads 1.4 ps under sign-off
   * - ``u_harvest_buf.wq_data[248]$_DFF_P_/SI``
     - +11.8
     - +10.8
     - +10.8
     - -1.0
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[314]$_DFF_P_/SI``
     - +10.7
     - +10.9
     - +10.9
     - +0.2
     - extraction (within 1 ps)
   * - ``u_harvest_buf.line_select[14]$_DFF_P_/SI``
     - +11.0
     - +11.0
     - +10.9
     - -0.1
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[77]$_DFF_P_/SI``
     - +10.7
     - +11.0
     - +11.0
     - +0.3
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[22]$_DFF_P_/SI``
     - +11.2
     - +11.0
     - +11.0
     - -0.2
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[422]$_DFF_P_/SI``
     - +11.0
     - +11.1
     - +11.1
     - 0.0
     - extraction (within 1 ps)
   * - ``u_harvest_buf.wq_data[189]$_DFF_P_/SI``
     - +11.0
     - +11.1
     - +11.1
     - +0.1
     - extraction (within 1 ps)

Not checked
-----------

The flow times neither the typical corner nor the shift mode, and on s23 sign-off's worst figures come from the
functional mode (the shift mode's worst hold at FF is the same +8.9 ps endpoint). Beyond the 20 worst endpoints the
timers differ in a few places on the same SPEF. Of sign-off's 100 worst setup endpoints at SS, 11 read more than 0.5
ps apart, at most 5.6 ps (``u_candidate.head[63]``), the flow's figure being the lower one. Of the 3,564 SRAM input
pins, 3,543 read hold at FF within 1.0 ps of sign-off, and 18 address pins of the harvest buffer's SRAMs 2 to 7 ps
under it. Hold at SS reads +29.6 ps against +30.6 ps. OpenSTA was not run on those paths to find the stage where the
timers part, so their cause is open.

The report stage reads both corners in one session, and the port delays' reference pin is then chosen for both at
once, where sign-off times each corner alone. On s24 the path from ``scan_in[11]`` into
``g_lane[22].u_lane.head_word[2]`` (SI) reads +9.4 ps there, +10.7 ps in a session with the fast corner alone, and
+10.8 ps in sign-off. The ECO scripts themselves were not changed or run with the report stage.
