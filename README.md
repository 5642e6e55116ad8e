# wbh: row-aware writeback harvester

`wbh` sits beside one DDR5 channel controller. It keeps the valid, dirty and row/bank tag bits of the four LRU-end
ways of every LLC set of its channel in 32 set-state SRAM banks. When the DRAM scheduler opens a row, the block
probes the LLC for the row's dirty lines one per cycle and hands the returned lines to the write queue, so that
they join the write burst to the open row. It is one flat block in ASAP7 with 32 scan lanes and 38 SRAM macros,
signed off with spare cells and respun twice by metal only (ECO A, ECO B). Release 1.0 runs `core_clk` at 1.2 GHz
for DDR5-4800. The DDR5-5600 grade runs it at 1.4 GHz in the same outline.

![routed layout](doc/img/wbh_routed.png)

| release | configuration | commit | state |
|---|---|---|---|
| 1.0 | DDR5-4800, `core_clk` 1.2 GHz, base layout s24 with ECO A and ECO B | 21eb0f8 | released |
| 1.1 | DDR5-5600 grade, `core_clk` 1.4 GHz, `make g5600-TARGET` into build/g5600/ | not yet made | layout g3 at 4d82f5c: whole run SIGNOFF FAIL on one check (slew), 27 checks passed |

From a clean checkout of 21eb0f8, `make release` rebuilt s24 and both revisions byte for byte, and its three whole
runs of the sign-off command ended SIGNOFF PASS with the release bars (wbh 29 checks passed, wbh-eco_a 30,
wbh-eco_b 30). The make ended with exit 0 after 6 hours 53 minutes (runs/signoff_7.rst).

## Targets and results

Release 1.0 figures are from s24 (runs/route_7.rst) and signoff_7 unless the run says otherwise. Every figure of
each row is in *wbh release 1.0 results*, section Targets. The grade's figures are from its layout g3 (runs/g5600_3.rst)
and the whole run signoff_g1 on it (runs/signoff_g1.rst).

| target | specification | release 1.0 measured | release 1.0 run | DDR5-5600 grade measured | grade run |
|---|---|---|---|---|---|
| core clock, setup | 833.3 ps at SS, 5% OCV, 25 ps uncertainty (grade 714.3 ps) | +44.3 ps at SS | sign-off slack check (signoff_7) | +47.8 ps at SS | sign-off slack check (signoff_g1) |
| fabric clock, setup | 2.5 ns at SS | +617.9 ps at SS | report stage (port_timing.rpt) | +502.1 ps at SS | report stage on g3 (runs/g5600_3.rst) |
| hold | 8 ps uncertainty, SS and FF | +9.2 ps at FF, +29.4 ps at SS | sign-off slack check (signoff_7) | +4.5 ps at FF, +25.0 ps at SS | sign-off slack check (signoff_g1) |
| scan shift | 10 ns in the shift mode | setup +5.47 ns at SS, hold +9.2 ps at FF | sign-off slack check (signoff_7) | setup +5.43 ns at SS, hold +4.5 ps at FF | sign-off slack check (signoff_g1); own scan shift check |
| modes | functional and scan shift | 0 unconstrained endpoints of 96,182 | sign-off slack, sdc and constrained checks (signoff_7) | 0 unconstrained endpoints of 98,610 | sign-off slack, sdc and constrained checks (signoff_g1) |
| ports `llc_`, `prb_`, `snp_`, `upd_` | 330 ps in and out | `llc_` in +92.1 ps at SS | report stage | `llc_` in +65.8 ps, `upd_` in +55.8 ps at SS | report stage (g5600_3) |
| ports `wq_` | 375 ps | in +180.4 ps, out +216.2 ps | report stage | in +55.7 ps, out +70.7 ps | report stage (g5600_3) |
| ports `orn_` | 415 ps | in +47.9 ps, out +210.7 ps | report stage | in +48.8 ps, out +75.9 ps | report stage (g5600_3) |
| ports `ahb_` | 1.25 ns | in +710.7 ps, out +943.0 ps | report stage | in +676.9 ps, out +1011.5 ps | report stage (g5600_3) |
| port register skew | within 5% of the period (41.7 ps, grade 35.7 ps) | 7.5 ps at TT (core_clk) | sign-off clocks check (signoff_7) | 9.9 ps (core_clk) | sign-off clocks check (signoff_g1) |
| row scan | one row every 32/LANES free bank cycles | 1 cycle a row | bench, +test=workload and +test=updates; goals check | 1 cycle a row | bench; goals check (signoff_g1) |
| harvest | one line a cycle | 1 cycle a line | bench, +test=workload; goals check | 1 cycle a line | bench; goals check (signoff_g1) |
| harvest buffer | one 8 KB row (128 lines) | **open**: 64 lines, one slot for each of the 64 tracker entries that keep a buffered line checked against snoops | RTL reading; specification, section Units; design review C1 | the same, 64 lines | the same |
| notification to first probe | at most 10 cycles | 9 cycles | bench, +test=latency; goals check | 10 cycles (port register) | bench, +test=latency; goals check (signoff_g1) |
| snoop to squash | one cycle from the port register | squash at the next edge, +109.3 ps at SS | bench, +test=races; `make eco-margins` (runs/eco_b.rst) | squash at the next edge, decode +98.8 ps in the flow | bench, +test=races; `make g5600-eco-margins` (g5600_3) |
| scan lanes | 16 to 32 | 32 laid out; the whole bench passes at 16 lanes too, on the base RTL and with ECO A and ECO B | bench at 32 lanes (signoff_7); `make bench-16`, `make eco-b-bench-16` in `make ci` (runs/lanes_16.rst) | 32 laid out | bench (signoff_g1) |
| size | about 82,000 cells at 32 lanes | 86,552 cells | runs/rtl_freeze.rst | 89,453 cells; 111,336 placed | synthesis; sign-off placement check (signoff_g1) |
| SLVT share | at most 28% of cells | 4.9% | own Vt check (signoff_7) | 11.1% | own Vt check (g5600_3) |
| outline | die area at most 71,081.4 um2 | 71,081.3 um2 | sign-off placement check and goals (signoff_7) | 71,081.3 um2, the same outline | sign-off placement check and goals (signoff_g1) |
| spares | at least 2% of cell area, every point within 25 um | 2.36%, farthest point 23.8 um | floorplan check in `make ci` | 2.40%, farthest point 23.8 um | floorplan check (g5600_3) |
| scan | 16 chains, shifting end to end | all 16 shift end to end | own scan shift check (signoff_7) | all 16 shift end to end | own scan shift check (g5600_3) |
| SRAM clock lead | at least 40 ps at FF, about 80 ps at SS | at least 55.6 ps at FF and 99.7 ps at SS | own clock check (signoff_7) | at least 41.3 ps at FF and 76.6 ps at SS | own clock check (g5600_3) |
| routing | M1 to M7, no violation, no open net | 0 violations, 0 open nets | sign-off routing check (signoff_7) | 0 violations, 0 open nets | sign-off routing check (signoff_g1) |
| supply layers | M8 and M9 | mesh on M8 and M9 | sign-off grid check (signoff_7) | mesh on M8 and M9, finer M8 over the port band | sign-off grid check (signoff_g1); runs/grid_5600.rst |
| slew, capacitance | Liberty and SDC limits | worst slew 0.2918 ns at SS | sign-off electrical check (signoff_7) | **open**: 12 pins over the limit at SS, worst 0.3307 ns | sign-off electrical check (signoff_g1); signoff/pending |
| static IR drop | at most 3% per rail (grade: SRAM 3.5 mW) | VDD 1.79%, VSS 2.47% at 176.0 mW | sign-off power and ir checks (signoff_7) | VDD 2.04%, VSS 1.97% at 206.9 mW | sign-off power and ir checks (signoff_g1) |
| DRC, LVS | clean | DRC 0 markers judged, LVS 7 of 7 | sign-off drc and lvs checks (signoff_7) | DRC 0 markers judged, LVS 7 of 7 | sign-off drc and lvs checks (signoff_g1) |
| antenna | no violation | not applicable | sign-off antenna check (signoff_7) | not applicable | sign-off antenna check (signoff_g1) |
| equivalence | netlists equal to the RTL | both proved | sign-off equiv and rtl checks | both proved | sign-off equiv and rtl checks (signoff_g1); `make ci` |
| outputs after reset | never unknown | known every cycle | own reset check (signoff_7) | known every cycle | own reset check (g5600_3) |
| hand-off views | each view what it claims | all 26 items pass | views check | all 26 items pass | views check (`make g5600-views`) |
| ECO A | within 30 spare gates, metal only | 2 spare gates, SIGNOFF PASS, 30 checks passed | runs/eco_a.rst, runs/signoff_7.rst | 2 spare gates, change +102.2 ps in the flow, proved | runs/eco_5600.rst |
| ECO B | as ECO A, on ECO A's database | 2 spare gates (4 with ECO A), SIGNOFF PASS, 30 checks passed | runs/eco_b.rst | 2 spare gates (4 with ECO A), change +47.3 ps in the flow, proved | runs/eco_5600.rst |

For the grade the core clock is 714.3 ps, the port budgets stay the same in picoseconds, and each SRAM is counted
at no less than 3.5 mW in the drop check (its Liberty power at 714.3 ps, 3.9 mW, stands above that). Cycle counts and the other limits are those of release 1.0.

## Status

Closed in release 1.0: the specification, the RTL (frozen at 32 lanes, runs/rtl_freeze.rst; the scan scheduler's
pacing at 16 lanes leaves every 32-lane netlist byte for byte, runs/lanes_16.rst), the bench at 32 and 16 lanes,
the protocol models, the constraints of both modes, the layout through GDS, the sign-off of s24 and both revisions
with the release bars, the own checks and the hand-off views. signoff/pending holds no row of release 1.0.

Open:

- The harvest buffer holds 64 lines, one for each tracker entry, where the requirements give one row of 128 lines
  (*wbh design review*, C1). A 128-entry tracker or a snoop compare on the buffer side would meet it, and either
  is an RTL change and a new layout.
- The three whole runs do not fit side by side in 48 GB, so `make release` runs them one after the other
  and takes 6 hours 53 minutes (signoff_7), not well inside one working session.
- On the router's extraction ECO B's decode path reads +28.0 ps against the base's +33.8 ps, and +44.9 ps in
  sign-off (runs/eco_b.rst).
- The sign-off mutants check keeps `wbh_scan_sched` out (a `tool:` reason), and the own scheduler mutants stand
  in (runs/mutants_1.rst).
- The placed static drop is the project's own estimate (runs/ir_3.rst), and the routed ir check decides.
- The SEC-DED decode has the least setup margin, +44.3 ps (signoff_5).
- The router's extraction reads about 10 ps less setup than sign-off (runs/timing_1.rst).
- DDR5-5600 grade (release 1.1 not yet made): `make signoff-5600` from a clean checkout of 4d82f5c ran the whole
  sign-off with `--record` on layout g3 in 141 minutes and ended SIGNOFF FAIL: 27 checks passed, and the electrical
  check found 12 pins over the 0.32 ns slew limit at SS (worst 0.3307 ns), all on one net of the scan enable tree,
  an INVx1 driving 11 inverters (runs/signoff_g1.rst, signoff/pending). The release run with `--release` has not
  been made. `make ci` takes 36 minutes with the grade's lane at df9249b (doc/flow.rst), not near 30.

## Using it

The test command is `make ci`. The project needs the ASAP7 platform of the open flow ($FLOW_HOME, $PDK_ROOT),
Verilator, OpenROAD, KLayout, Python 3, Rumur (for the protocol models only) and the installed sign-off command
`signoff`. The synthesis, layout, simulation and equivalence tools are named in
[tools/README.rst](tools/README.rst), which says which tool runs each step.

| document | content |
|---|---|
| [wbh specification](doc/spec.rst) | function, floorplan, clocks, power, checks |
| [wbh interfaces and registers](doc/interface.rst) | ports, transfer rules, resets, registers |
| [Protocol](doc/protocol.rst) | protocol models and their findings |
| [wbh design review](doc/design_review.rst) | findings and their fixes |
| [wbh integration notes](doc/integration.rst) | hand-off views, pins, clocks, power, revisions |
| [wbh flow](doc/flow.rst) | make targets, lanes, memory, run times, release runs, repository |
| [wbh release 1.0 results](doc/results.rst) | release 1.0 targets in full, open items |

Run records are in runs/.
