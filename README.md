# wbh: row-aware writeback harvester

`wbh` sits beside one DDR5-4800 channel controller of a server processor. It keeps the valid, dirty and
row/bank tag bits of the four LRU-end ways of every LLC set of its channel in 32 set-state SRAM banks.
When the DRAM scheduler opens a row, the block reads the sets that the row maps to in all banks at once,
probes the LLC for the row's dirty lines one per cycle, and hands the returned lines to the write queue, so
that they join the write burst to the open row. A snoop that takes a line away while its harvest is in
flight squashes that harvest. It is one flat block in ASAP7 at 1.2 GHz with 32 scan lanes and 38 SRAM
macros, meant to be signed off with spare cells and respun metal-only twice (ECO A, ECO B).

![routed layout](doc/img/wbh_routed.png)

**Release 1.0** is made from commit **21eb0f8**. From a clean checkout of that commit, `make release` (the
steps of `make signoff`, with the release bars in each whole run) rebuilt the base layout s24 and both metal-only
revisions byte for byte, and its three whole runs of the sign-off command, one after the other, ended SIGNOFF PASS
with the release bars: the base (wbh, 29 checks passed), ECO A (wbh-eco_a, 30 passed) and ECO B (wbh-eco_b, 30
passed), with nothing pending and every recorded figure equal to runs/signoff.csv; the make ended with exit 0
after 6 hours 53 minutes (runs/signoff_7.rst). The own
checks, the revisions' own checks and bad inputs, and the hand-off views of the base and of both revisions passed
on that build. A fourth run, of ECO B with the same command line, was started by hand beside ECO A's while it was
unclear that the make would end within the working session, and passed as well.

## Targets and results

Figures from the base layout s24 (runs/route_7.rst) and from the release run signoff_7 on it, unless the run
column says otherwise; the base's sign-off figures of signoff_7 equal those of the earlier run signoff_5. "Report stage" is `make report`, the flow's final timing on the sign-off command's
extraction (runs/timing_1.rst). The flow repeats exactly at a fixed thread count, and `make ci` rebuilds s24 from
the committed files. Slack and drop figures that involve the SRAMs are estimates, since their timing views are
typical only and their power is only what Liberty states.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 833.3 ps at SS, 5% OCV, 25 ps uncertainty | +44.3 ps at SS (SEC-DED decode into `out_uncorrectable[1]`); -14.6 ps after placement with ideal clocks | sign-off slack check (signoff_7); report stage; flow reports |
| fabric clock, setup | 2.5 ns at SS | +617.9 ps at SS | report stage (port_timing.rpt); the sign-off slack check covers it within func |
| hold | 8 ps uncertainty, SS and FF | +9.2 ps at FF, +29.4 ps at SS | sign-off slack check (signoff_7); report stage |
| scan shift | 10 ns in the shift mode | setup +5.47 ns at SS, hold +9.2 ps at FF; all 16 chains shift end to end at 10 ns on the routed netlist | sign-off slack check (signoff_7); own scan shift check |
| modes | functional and scan shift | both constrained (constraints/), both timed at SS, TT and FF: 36 slack items, 21 sdc items, 19 constrained items, 0 unconstrained endpoints of 96,182 | sign-off slack, sdc and constrained checks (signoff_7) |
| port budgets, ring stops (`llc_`, `prb_`, `snp_`, `upd_`) | 330 ps in and out | worst setup at SS: `llc_` in +92.1 ps, `prb_` in +178.9 ps and out +227.7 ps, `snp_` in +154.3 ps, `upd_` in +161.8 ps; hold at FF at least +9.9 ps | report stage (port_timing.rpt) on s24 |
| port budgets, write queue (`wq_`) | 375 ps | in +180.4 ps, out +216.2 ps; hold at least +21.6 ps | report stage |
| port budgets, scheduler (`orn_`) | 415 ps | in +47.9 ps, out +210.7 ps; hold at least +11.4 ps | report stage |
| port budgets, AHB-Lite (`ahb_`) | 1.25 ns | in +710.7 ps, out +943.0 ps; hold at least +9.8 ps | report stage |
| port registers, skew | within 5% of the period (41.7 ps) of their mean arrival | 7.3 ps at SS, 7.5 ps at TT, 7.1 ps at FF (core_clk); 0.6 ps (fab_clk) | sign-off clocks check (signoff_7) |
| row scan | one row every 32/LANES free bank cycles | 1 cycle a row; 0.975 rows a cycle under random updates (1,948 rows in 1,997 cycles) | bench, +test=workload and +test=updates; goals check |
| harvest | one line a cycle | 1 cycle a line | bench, +test=workload; goals check |
| notification to first probe | at most 10 cycles | 9 cycles | bench, +test=latency; goals check |
| snoop to squash | one cycle from the port register | the squash flag is set at the edge after the snoop port register, as the bench's race cases check; setup slack of the snoop registers to the squash registers +109.3 ps at SS | bench, +test=races; `make eco-margins` (runs/eco_b.rst) |
| size | about 82,000 cells at 32 lanes | 86,552 cells, 21,920 registers, LANES = 32 (synthesis); 105,947 standard cells placed | runs/rtl_freeze.rst; sign-off placement check |
| SLVT share | at most 28% of cells | 4.9% (RVT 86.1%, LVT 9.0%) | own Vt check (signoff_7) |
| outline | 1.8:1, 62% at the start, fixed at RTL freeze; die area at most 71,081.4 um2 | 357.696 x 198.720 um, 71,081.3 um2; 62.0% planned, 65% after routing | sign-off placement check and goals (signoff_7); runs/rtl_freeze.rst |
| spares | at least 2% of cell area, every point within 25 um | 2.36% of the other standard cells in 135 groups, farthest point 23.8 um | floorplan check in `make ci` |
| scan | 16 chains (15 core_clk, 1 fab_clk), shifting end to end | 15 chains of 1,457 or 1,458 flops and one of 52; all 16 shift end to end on the routed netlist | own scan shift check (signoff_7) |
| SRAM clock lead | at least 40 ps at FF, about 80 ps at SS | at least 55.6 ps at FF and 99.7 ps at SS; register skew 19.2 ps at SS and 18.4 ps at FF | own clock check (signoff_7) |
| routing | M1 to M7, no violation, no open net | signals on M2 to M7; 0 violations, 0 shorts, 0 open nets of 108,864; 1,047,413 um of wire | sign-off routing check (signoff_7) |
| supply layers | M8 and M9 for power | mesh on M8 (horizontal) and M9 (vertical), supply pins on M9, feed straps on M7 placed from the macro edges (the specification, Power) | sign-off grid check (signoff_7); floorplan check |
| port buffers, slew, capacitance | a buffer between every port and the logic; Liberty and SDC limits | every signal port buffered; worst slew 0.2918 ns at SS (limit 0.32), no capacitance over its limit | sign-off electrical check (signoff_7) |
| static IR drop | at most 3% per rail | VDD 1.79%, VSS 2.47% at 176.0 mW (2.72% and 3.09% on s23); placed estimate 1.85% and 1.38%, 2.89% and 2.22% with a clock buffer at the weakest rail points | sign-off power and ir checks (signoff_7); own placed check (runs/ir_3.rst) |
| DRC, LVS | clean | DRC 0 markers judged (131,619 in 15 rules that stock blocks break too); LVS 7 of 7 items | sign-off drc and lvs checks (signoff_7) |
| antenna | no violation | not applicable: the kit has no antenna rules, as the sign-off antenna check states | sign-off antenna check (signoff_7) |
| equivalence | netlists equal to the RTL | synthesized and routed netlists proved (scan_en at 0) | sign-off equiv and rtl checks; `make ci` |
| control outputs after reset | never unknown | known every cycle on RTL, synthesized and routed netlist | own reset check (signoff_7) |
| hand-off views | GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC of both modes, each what it claims | all 26 items of the views check pass on s24 and on ECO A and ECO B built on it; the revisions' LEF and SDC equal the base's | views check (`make views`, `make eco-a-views`, `make eco-b-views`) |
| ECO A | within 30 spare gates, no cell added, removed, moved or resized, XOR-clean below M1, equal to the patched RTL | 2 spare gates, 7 nets rerouted, 0 router violations; every XOR of the 18 layers below M1 empty; proved equal; +44.4 ps setup and +9.2 ps hold on the sign-off extraction; whole sign-off with the release bars SIGNOFF PASS, 30 checks passed (s24 base) | runs/eco_a.rst, runs/signoff_7.rst (signoff_6 before) |
| ECO B | within 30 spare gates, on ECO A's database, as ECO A otherwise; setup met in the flow and in sign-off | whole sign-off with the release bars SIGNOFF PASS, 30 checks passed (runs/signoff_7.rst; signoff_6 before); 2 spare gates (4 with ECO A), 14 nets rerouted against the base, 0 router violations; every XOR below M1 empty against the base; proved equal; setup +28.0 ps at SS in the flow on the snoop decode, other paths at the base's +33.8 ps; +44.9 ps on the decode and +44.4 ps worst in the sign-off slack check (s24 base) | runs/eco_b.rst |

### Release 1.0: the three whole runs

Generated by scripts/release_table.py (committed with it) on the reports of signoff_7 in the release build, as
`make release-table` does.
"Verdict" counts the checks that passed and those with nothing to judge (n/a); the revisions have one check more
than the base, the frozen check against the base's database.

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

## Using it

The project needs the ASAP7 platform of the open flow ($FLOW_HOME, $PDK_ROOT), Verilator, OpenROAD,
KLayout, Python 3, Rumur (for the protocol models only), the installed sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst, which says which tool runs
each step.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing (see below) |
| `make release` | `make signoff` with the release bars in each of the three whole runs, which then compare their figures with runs/signoff.csv instead of writing it (release 1.0: runs/signoff_7.rst) |
| `make release-table` | the main figures, verdicts and durations of the three whole runs side by side, from their reports (the table of release 1.0 above) |
| `make signoff` | the whole flow to GDS, then the whole sign-off of the base and of both revisions one after the other, with the own checks, the revisions' builds and own checks and the views beside them (see below) |
| `make bench` | the twelve testbench runs in Verilator |
| `make sched-mutants` | the bench against each own mutant of the scan scheduler in tests/mutants/wbh_scan_sched/ |
| `make sched-mutants-keep` | the slot write case behind the scheduler's keep in the sign-off mutants check, a listed miss while it fails |
| `make synth` | synthesis into build/synth/ |
| `make place`, `make finish`, `make gds` | the layout stages into build/flow/, through placement, routing and fill, and the merged GDS |
| `make views` | hand-off views of the routed database in `VIEWS_DB_DIR` (build/flow/ by default) into `VIEWS_DIR` (its views/ folder): GDS, LEF abstract, Liberty and SPEF at SS and FF, netlist, the SDC of each mode and the spare map, then the views check (see the integration notes, section Hand-off views) |
| `make eco-a-views`, `make eco-b-views` | the same views of ECO A and ECO B, from `ECO_A_VIEWS_DB_DIR` and `ECO_B_VIEWS_DB_DIR` (the revisions' folders by default) |
| `make test-check-views` | the doctored views on which the views check must fail |
| `make spare-map` | the base's spare map doc/wbh_spares.csv (generated, committed with scripts/spare_map.py) |
| `make report` | final timing of the routed layout on the sign-off command's extraction, into build/flow/report/; `FINAL_LAYOUT` and `REPORT_DIR` point it at another routed folder, such as a revision |
| `make pictures` | the placed and routed pictures in doc/img/ |
| `make signoff-scripts` | the own checks: four-state reset check, scan shift through every chain, Vt share, clock tree figures, static drop of the placed layout |
| `make ir-placed` | the static drop of the placed layout against the drop limit, before routing, also with a clock buffer at the weakest rail points (report in build/scripts/ir_placed/) |
| `make power-sources` | the supplies' feed points for the power and drop checks (signoff/wbh.power.toml) |
| `make model` | the two Murphi protocol models (outside continuous integration) |
| `make eco-a`, `make eco-b` | ECO A on the base routed database `$(FLOW_DIR)/final.odb`, into build/eco/eco_a/ with its GDS, and ECO B on ECO A's into build/eco/eco_b/; each target below has its `eco-b` twin |
| `make eco-a-bench` | the twelve testbench runs on the copy patched with eco/eco_a.patch |
| `make eco-a-checks` | placement and spare use against the base DEF, XOR of the layers below M1 against the base GDS, setup and hold in the flow against the base's worst path, equivalence with the patched RTL |
| `make signoff-eco-a` | the whole sign-off of ECO A (`-D rev=eco_a`) into build/eco/signoff_a/, with its start, length and exit status in build/eco/signoff_a.time |
| `make test-eco-a-checks`, `make test-eco-a-bench` | the bad inputs on which those checks and the patched testbench must fail |
| `make eco-margins` | setup slack at SS of the snoop decode on the base, and the cost of ECO B's change at the nearest spare groups, into build/eco/margins/ |
| `make signoff-ecos` | both revisions, their whole sign-off, their own checks and their bad inputs (outside continuous integration) |

`make ci` runs the sign-off command's lock, design, bench, mutants and coverage checks, synthesis and its
equivalence with the RTL, the whole flow at full size through detailed routing and the GDS, the early
sign-off of the placed layout (constraints and taps), the floorplan and scan check with its negative case,
the sign-off command's placement, macros, grid and slack checks on the routed layout, the
equivalence of the routed netlist with the RTL, the own mutants of the scan scheduler with the slot write case,
the own checks with their negative cases, the hand-off views with their check and its negative cases, and the final
timing report on the sign-off extraction with its negative case. It fails
on anything that signoff/pending does not list. The router's own stop on any violation or open net stands in for
the sign-off routing check, which took two hours on this layout.

At commit cd6528e `make ci` passed in a fresh clone with an empty HOME in 31 minutes on 15 cores (30 min 56 s,
exit 0), beside the revisions' builds of another `make signoff`. It rebuilt the s3 netlist and the s24 routed
layout, and its layout checks gave the same slack as signoff_5 (+44.3 ps, +9.2 ps). Later commits change documents
and run records only. At e109bba, with every step after the other, it had taken 67 minutes.

### Steps side by side

`make ci` and `make signoff` run their steps in three lanes side by side, and each lane runs one step at a
time. The lanes of `make ci` share the 15 cores of the machine as follows.

| lane | cores | steps in order | time in the run at e109bba |
|---|---|---|---|
| layout | 8 | synthesis, the layout stages through fill, GDS, the sign-off command's layout checks (`-j 8`) | stages 259 s, layout checks 1,385 s |
| function | 4 | the sign-off command's function checks (`-j 4`), equivalence of both netlists, the own checks and their bad inputs, the views, the bad input of the scheduler mutants | function checks 525 s at `-j 8`, scheduler bad input 170 s |
| own | 3 | the bench's bad input, the early sign-off (`-j 3`), the floorplan check and its bad input, the scheduler mutants (three builds of one thread each) | early sign-off 387 s, scheduler mutants 599 s at four builds of two threads |

In the run at cd6528e (from 15:08:35) the layout lane wrote the GDS after 6 minutes and ended with the layout
checks after 25.5 minutes. The function lane's function checks took 10 minutes, and the lane ended with the views
after about 16. The own lane ended last, after 31 minutes, with the scheduler mutants (eleven builds of one
thread, three at a time, 14 minutes), which start once the early sign-off has ended after 17 minutes.

The lanes need GNU make 4.4 or later, which keeps the next step of a lane back with `.WAIT`. Both targets give
make `-j3 --output-sync=target --keep-going` themselves, so that the output of each step is printed whole when it
ends and every step runs even after another has failed. A `-j` given on the command line takes the place of
theirs, and `-j1` runs the steps one after the other. The layout stages always run on 8 threads, because the
routed result depends on the thread count.

`make signoff` first runs synthesis and the flow to GDS on 8 cores, together with the synthesis of ECO A's
patched RTL. It then runs three lanes:

| lane | steps in order |
|---|---|
| base | whole sign-off (`-j 6`, with `--record`, or `--release` in `make release`), the own checks, the views |
| ECO A | the revision and its GDS, then, once the base's sign-off has ended, whole sign-off (`-j 6`, with `--record` or `--release`, under the name wbh-eco_a), its own checks, their bad inputs, the patched bench's bad input, its views |
| ECO B | the revision on ECO A's database, synthesis of its patched RTL, then, once ECO A's sign-off has ended, whole sign-off (`-j 6`, with `--record` or `--release`, under the name wbh-eco_b), its own checks and bad inputs, its views |

The builds, own checks and views run beside each other, but the three whole sign-off runs run one after the other:
each revision's run waits for the run before it by an order-only prerequisite. They do not run side by side with
the cores split, because two of them started together do not fit in the machine's 48 GB. A run's own process holds up to 14.7 GB
and each of its timing sessions up to 4.3 GB; one run alone peaked at 24.8 GB in signoff_7. Two runs at once, at
5 jobs each, left 2.4 GB free within 12 minutes (signoff_6), and two started together held 32 GB after 6 minutes
in the first attempt of signoff_7. More cores would not shorten a run either: most of it is two single-threaded
timing sessions, one a mode, of about 1 hour 40 minutes, while the machine's load stays near 3. In signoff_7 the
base's run took 2 hours 23 minutes, ECO A's 2 hours 7 minutes and ECO B's 2 hours, one after the other, from 20:38
to 03:10, and the whole make 6 hours 53 minutes (exit 0), which is not well inside one working session. Beside it, a fourth run of ECO B was started by hand at 23:44, beside ECO A's, and took 2
hours 4 minutes; a swap file of 32 GB, added to the machine for this, held up to 4.8 GB while the two overlapped
(0.5 GB of memory free at the lowest). Started 40 minutes apart, once the first run's timing sessions hold steady,
two runs shared the machine, and neither took longer than the base's run alone. Each run writes its start, length and exit status into build/signoff/wbh.time, build/eco/signoff_a.time
or build/eco/signoff_b.time, and make lists the three files at the end. The make variables `SIGNOFF_JOBS`,
`ECO_A_SIGNOFF_JOBS` and `ECO_B_SIGNOFF_JOBS` set the `-j` of each run, and `make signoff SIGNOFF_RECORD=` leaves
the recording out. `make release` passes `--release` in its place.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `wbh` |
| macros/ | behavioural models of the three SRAM macros |
| tb/, model/ | the self-checking testbench and its reference model; model/murphi/ holds the protocol models |
| doc/ | specification, interface, protocol, design review table, integration notes |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | layout stages and their settings |
| tools/ | everything that names the tools, with their versions |
| scripts/, tests/ | the own checks and the inputs and scripts that make them fail once |
| eco/ | the RTL and testbench patches of the metal-only revisions, and their make rules |
| signoff/ | sign-off configuration, locked limits, power settings and the pending list |
| runs/ | run table and run records |

## Status

The RTL is frozen (runs/rtl_freeze.rst). Release 1.0 is made from commit 21eb0f8 (runs/signoff_7.rst). Closed:
the specification and interface, the design review table, both protocol models, the RTL at 32 lanes, the bench
(all twelve runs, random seeds 1 to 200), the mutants and coverage checks, the constraints of both modes,
synthesis, the layout at full size through routing, fill and GDS, the sign-off of the base layout s24 and of both
metal-only revisions with the release bars (SIGNOFF PASS wbh, wbh-eco_a and wbh-eco_b in signoff_7), the own
checks, the revisions' own checks, and the hand-off views of the base and of both revisions. signoff/pending is
empty.

Open, or standing in for a check of the command:

- The release asks for the three whole runs side by side with the cores split, well inside one working session.
  In signoff_7 `make release` ran them one after the other and took 6 hours 53 minutes, which is not well inside
  the session. Side by side, the three runs do not fit in the machine's 48 GB (see Steps side
  by side). Two runs started 40 minutes apart fitted with a 32 GB swap file (ECO B's run by hand beside ECO A's);
  `make signoff` does not start them that way yet.
- On the router's own extraction ECO B's decode path reads +28.0 ps, 5.8 ps under the base's worst path there
  (+33.8 ps), and +44.9 ps in sign-off (runs/eco_b.rst); setup is met in both.
- The sign-off command's mutants check keeps `wbh_scan_sched` out of its draw ([[mutants.keep]], with a `tool:`
  reason). Its version 1.6d, still the installed one (unchanged since 2026-12-24, tried again in
  signoff_7), writes the slot-indexed write of `queue_row` as a part-select
  of `port_row` with a negative base (`-20*port_slot`), and Verilator reads it as `port_row` shifted down by the
  base's low five bits rather than up to the slot. The rows of slots 1 to 15 are lost, and without the keep 10 of
  the 12 bench runs fail with no mutant on (runs/mutants_1.rst). On a case of the same widths, Icarus Verilog and
  the four-state simulator read the line as the language defines it. The eleven own mutants of the scheduler stand
  in, built from the RTL source (`make sched-mutants`, in `make ci`). The bench kills all eleven, the last one (a
  clearing walk that starts at word 1) by the core reset run's check of words 0 and 255 and of the walk's exact
  length. `make sched-mutants-keep` repeats the command's steps on a 16-slot case (tests/cases/slot_write.sv). It
  passes while that case loses its rows and fails once the case passes, when the keep has to be tried again.
- The static drop of the placed layout (R12) is the project's own estimate (`make ir-placed`, runs/ir_2.rst,
  runs/ir_3.rst), because the sign-off command's power and ir checks need routed nets. It reads 1.87% and 2.16%
  on s23, and a second solve with a 30 uW clock buffer at each of the 60 rail points of each net farthest from a
  via stack reads 3.79% and 4.08%, so the check fails the s23 grid. On s24 it reads 1.85% and 1.38%, and 2.89%
  and 2.22% with the probes, where the sign-off command's power and ir checks read 1.79% and 2.47% at 176.0 mW
  (signoff_7).

  The estimate leaves out the clock tree, the hold and late repair buffers, the workload's activity (every data
  net toggles 0.2 times a cycle) and routed wires. The probes stand in for the tree's largest buffers only at the
  weak rail points, and only where the rail's resistance ranks the point among the first 60. Its analysis also
  reads VSS about 3 mV under the sign-off command's with the same layout and power, for a reason not found. The
  routed ir check decides. On s23 the estimate put its worst VDD point at an SRAM pin and read 1.22% at the sign-off
  command's worst point (2.72%), and read almost nothing in the harvest channel's mouth, where the clock tree's
  buffer made the VSS miss (3.09%). On s24 the sign-off command's worst points lie in the port band below that
  mouth, where the workload and the clock tree's leaf buffers draw about twice the estimate's current, and the
  estimate reads 0.67% and 0.48% there.
- The SEC-DED decode into `u_harvest_buf.out_uncorrectable` has the least setup margin of the design, +44.3 ps in
  signoff_5 (-15.2 ps in one of eight earlier layouts, runs/route_4.rst). The sign-off rtl check proves 355 of
  its 70,052 compare points, the corrected outputs of that decode, only on random cycles.
- On the router's own extraction the flow reads about 10 ps less setup than sign-off (+33.8 against +44.3 ps on
  s24), because it reads 8% more wire capacitance. The report stage uses the sign-off extraction and agrees with
  sign-off's 20 worst setup and hold paths within 0.1 ps on s23 (runs/timing_1.rst).
