# wbh: row-aware writeback harvester

`wbh` sits beside one DDR5-4800 channel controller of a server processor. It keeps the valid, dirty and
row/bank tag bits of the four LRU-end ways of every LLC set of its channel in 32 set-state SRAM banks.
When the DRAM scheduler opens a row, the block reads the sets that the row maps to in all banks at once,
probes the LLC for the row's dirty lines one per cycle, and hands the returned lines to the write queue, so
that they join the write burst to the open row. A snoop that takes a line away while its harvest is in
flight squashes that harvest. It is one flat block in ASAP7 at 1.2 GHz with 32 scan lanes and 38 SRAM
macros, meant to be signed off with spare cells and respun metal-only twice (ECO A, ECO B).

![routed layout](doc/img/wbh_routed.png)

The design is **not signed off**. The RTL is frozen, and the flow takes it at full size to a routed, filled layout
(s23), its GDS and the hand-off views, and its make rules build both metal-only revisions on it (run so far on the
s20 and s22 layouts). The last whole sign-off run was
made on s22, the layout before s23, and recorded in runs/signoff.csv: it failed only on the electrical check
(ten pins of the scan enable tree 2.7 ps over the slew limit, which s23 mends) and the VSS drop (3.07% against
3%), which signoff/pending lists (runs/signoff_4.rst). On s23 the sign-off command's slack and electrical checks
pass, and its ir check gives 3.09% on VSS (runs/signoff_4.rst).

## Targets and results

Figures from the kept layout s23 (runs/route_6.rst) unless the run column says otherwise. The flow repeats
exactly at a fixed thread count, and `make ci` rebuilds s23 from the committed files. Slack and drop figures that
involve the SRAMs are estimates, since their timing views are typical only and their power is only what Liberty
states.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 833.3 ps at SS, 5% OCV, 25 ps uncertainty | WNS -25.7 ps after placement (ideal clocks), +35.0 ps after routing; +41.2 ps in sign-off | flow reports; sign-off slack check on s23 (runs/signoff_4.rst) |
| hold | 8 ps uncertainty, SS and FF | +8.8 ps at FF after routing; +8.9 ps in sign-off | flow reports; sign-off slack check on s23 |
| row scan | one row every 32/LANES free bank cycles | 1 cycle a row; 0.975 rows a cycle under random updates (1,948 rows in 1,997 cycles) | bench, +test=workload and +test=updates |
| harvest | one line a cycle | 1 cycle a line | bench, +test=workload |
| notification to first probe | at most 10 cycles | 9 cycles | bench, +test=latency |
| size | about 82,000 cells at 32 lanes | 86,552 cells, 21,920 registers, LANES = 32 (synthesis); 106,525 standard cells after routing | runs/rtl_freeze.rst, flow reports |
| SLVT share | at most 28% of cells | 4.4% (RVT 86.7%, LVT 8.9%) | flow reports, own Vt check |
| outline | 1.8:1, 62% at the start, fixed at RTL freeze | 357.696 x 198.720 um die, core one row inside it to the south and north, 62.0% planned, 65% after routing | runs/rtl_freeze.rst |
| spares | at least 2% of cell area, every point within 25 um | 2.36% of the other standard cells in 135 groups, farthest point 23.8 um | floorplan check in `make ci` |
| scan | 16 chains (15 core_clk, 1 fab_clk), shifting end to end | 15 chains of 1,457 or 1,458 flops and one of 52; all 16 shift end to end on the routed netlist | own scan shift check |
| SRAM clock lead | at least 40 ps at FF, about 80 ps at SS | at least 58.4 ps at FF and 109.5 ps at SS on the routed layout; least hold slack at an SRAM input 49.1 ps at FF | own clock check in `make ci`; flow's reports (runs/cts_2.rst) |
| port registers, skew | within 5% of the period (41.7 ps) of their mean arrival | 6.6 ps at SS, 10.4 ps at FF after the tree; register skew 29.1 ps at SS and 22.6 ps at FF on the routed layout | flow's clock-tree report; own clock check |
| routing | M1 to M7, no violation, no open net | signals on M2 to M7; 0 router violations, 0 unrouted nets; 319 gcell edges over the adjusted capacity, none over the real one | flow reports |
| port buffers, slew, capacitance | a buffer between every port and the logic; Liberty and SDC limits | every signal port buffered; no slew, capacitance or fanout over its limit | sign-off electrical check on s23 |
| equivalence | netlists equal to the RTL | synthesized and routed netlists proved (scan_en at 0) | `make ci` |
| control outputs after reset | never unknown | known every cycle on RTL, synthesized and routed netlist | own reset check |
| static IR drop | at most 3% per rail | VDD 2.72%, VSS 3.09% on s23 at 175.9 mW, the VSS miss at a cut M7 strap in the harvest channel; 2.71% and 3.07% on s22; placed layout 1.81% and 2.12% | sign-off power and ir checks (runs/signoff_4.rst); own placed check (runs/ir_2.rst) |
| DRC, LVS | clean | DRC passes on s20 and s22, LVS on s22 | sign-off drc and lvs checks (runs/signoff_4.rst) |
| ECO A | within 30 spare gates, no cell added, removed, moved or resized, XOR-clean below M1, equal to the patched RTL | 2 spare gates, 7 nets rerouted, 0 router violations; every XOR of the 18 layers below M1 empty; proved equal; setup +33.8 ps at SS and hold +9.5 ps at FF in the flow, as the base (s24 base) | runs/eco_a.rst |
| ECO B | within 30 spare gates, on ECO A's database, as ECO A otherwise; setup met in the flow and in sign-off | 2 spare gates (4 with ECO A), 14 nets rerouted against the base, 0 router violations; every XOR below M1 empty against the base; proved equal; setup +28.0 ps at SS in the flow on the snoop decode, other paths at the base's +33.8 ps; +44.9 ps on the decode and +44.4 ps worst in the sign-off slack check (s24 base) | runs/eco_b.rst |

## Using it

The project needs the ASAP7 platform of the open flow ($FLOW_HOME, $PDK_ROOT), Verilator, OpenROAD,
KLayout, Python 3, Rumur (for the protocol models only), the installed sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst, which says which tool runs
each step.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing (see below) |
| `make signoff` | the whole flow to GDS, the whole sign-off run, the project's own checks, then both revisions (`make signoff-ecos`) |
| `make bench` | the twelve testbench runs in Verilator |
| `make sched-mutants` | the bench against each own mutant of the scan scheduler in tests/mutants/wbh_scan_sched/ |
| `make synth` | synthesis into build/synth/ |
| `make place`, `make finish`, `make gds` | the layout stages into build/flow/, through placement, routing and fill, and the merged GDS |
| `make views` | hand-off views in build/flow/views/: LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC |
| `make pictures` | the placed and routed pictures in doc/img/ |
| `make signoff-scripts` | the own checks: four-state reset check, scan shift through every chain, Vt share, clock tree figures, static drop of the placed layout |
| `make ir-placed` | the static drop of the placed layout against the drop limit, before routing (report in build/scripts/ir_placed/) |
| `make power-sources` | the supplies' feed points for the power and drop checks (signoff/wbh.power.toml) |
| `make model` | the two Murphi protocol models (outside continuous integration) |
| `make eco-a`, `make eco-b` | ECO A on the base routed database `$(FLOW_DIR)/final.odb`, into build/eco/eco_a/ with its GDS, and ECO B on ECO A's into build/eco/eco_b/; each target below has its `eco-b` twin |
| `make eco-a-bench` | the twelve testbench runs on the copy patched with eco/eco_a.patch |
| `make eco-a-checks` | placement and spare use against the base DEF, XOR of the layers below M1 against the base GDS, setup and hold in the flow against the base's worst path, equivalence with the patched RTL |
| `make signoff-eco-a` | the sign-off command's frozen, equiv, bench and goals checks on ECO A (`-D rev=eco_a`) |
| `make test-eco-a-checks`, `make test-eco-a-bench` | the bad inputs on which those checks and the patched testbench must fail |
| `make eco-margins` | setup slack at SS of the snoop decode on the base, and the cost of ECO B's change at the nearest spare groups, into build/eco/margins/ |
| `make signoff-ecos` | both revisions, their own checks with their bad inputs, and their sign-off (outside continuous integration) |

`make ci` runs the sign-off command's lock, design, bench and mutants checks, synthesis and its
equivalence with the RTL, the whole flow at full size through detailed routing and the GDS, the early
sign-off of the placed layout (constraints and taps), the floorplan and scan check with its negative case,
the sign-off command's placement, macros, grid and slack checks on the routed layout, the
equivalence of the routed netlist with the RTL, the own mutants of the scan scheduler, and the own checks with
their negative cases. It fails on anything that signoff/pending does not list. The router's own stop on any
violation or open net stands in for the sign-off routing check, which took two hours on this layout.

At commit e109bba `make ci` passed in a fresh clone with an empty HOME in 67 minutes on 15 cores, beside sign-off
runs; it rebuilt the s3 netlist and the s23 routed DEF byte for byte. Later commits change documents, run
records, pictures and signoff/pending only.

`build/` holds every generated file and may be a link to a cache folder. A stage runs again only when the
content of its inputs changes.

The design is flat, so the flat timing across levels does not apply.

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

The RTL is frozen (runs/rtl_freeze.rst). Closed at this commit: the specification and interface, the design
review table, both protocol models, the RTL at 32 lanes, the bench (all twelve runs, random seeds 1 to 200), the
mutants and coverage checks, the constraints of both modes, synthesis, the layout at full size through routing,
fill, GDS and hand-off views, the equivalence of both netlists with the RTL, the own checks, and both metal-only
revisions with their own checks.

Open, each listed in signoff/pending or below:

- The static drop on VSS misses the 3% limit by a little: 3.09% on s23 (3.07% on s22), against 2.72% on VDD. The
  worst point is a clock buffer at the east edge of the harvest channel, where the M7 VSS strap reaches into the
  east data column's halo and is cut along it (runs/signoff_4.rst). A grid whose straps keep out of the halos there
  waits for the next layout. The 20 um grid of s13 read 5.00% and 5.74%.
- The last whole sign-off run is on s22, not on s23. s23 differs from s22 from global route on, by a second
  repair of slew and capacitance; on s23 the slack, electrical, power and ir checks were run again, and the own
  checks in `make ci`.
- The sign-off command's mutant check keeps `wbh_scan_sched` out of the draw ([[mutants.keep]]), because the
  Verilog that it writes for the module turns the slot-indexed write of `queue_row` into a part-select with a
  negative base, which its simulator reads as zero. This was tried with the command's version 1.6d, which is
  still the installed one. Eleven own mutants of the scheduler stand in, built from the RTL source
  (`make sched-mutants`, in `make ci`). The bench kills all eleven, the last one (a clearing walk that starts at
  word 1) by the core reset run's check of words 0 and 255 and of the walk's exact length.
- The static drop of the placed layout (R12) is the project's own estimate (`make ir-placed`, runs/ir_2.rst),
  because the sign-off command's power and ir checks need routed nets. It reads 1.81% and 2.12% on s23, under the
  routed figures, and it found the unfed rows at the cut ends of the M7 straps.
- The SEC-DED decode into `u_harvest_buf.out_uncorrectable` has the least margin of the RTL (-15.2 ps in one of
  eight earlier layouts, runs/route_4.rst).
- ECO A and ECO B were last run on the s24 base, with the flow's own final timing, and ECO B had the sign-off
  command's slack check there and on s23 (runs/eco_b.rst). The frozen, equiv, bench and goals checks of the sign-off command
  (`make signoff-eco-a`, `make signoff-eco-b`) were run on the s22 base, and no whole run was made of either
  revision. ECO B meets setup, but its decode path ends 5.8 ps below the base's worst path on s24 (30.1 ps on s23).
  A spare group beside the snoop port registers would give it room, by the estimate of `make eco-margins`.
