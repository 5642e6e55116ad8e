# wbh: row-aware writeback harvester

`wbh` sits beside one DDR5-4800 channel controller of a server processor. It keeps the valid, dirty and
row/bank tag bits of the four LRU-end ways of every LLC set of its channel in 32 set-state SRAM banks.
When the DRAM scheduler opens a row, the block reads the sets that the row maps to in all banks at once,
probes the LLC for the row's dirty lines one per cycle, and hands the returned lines to the write queue, so
that they join the write burst to the open row. A snoop that takes a line away while its harvest is in
flight squashes that harvest. It is one flat block in ASAP7 at 1.2 GHz with 32 scan lanes and 38 SRAM
macros, meant to be signed off with spare cells and respun metal-only twice (ECO A, ECO B).

![placed layout](doc/img/wbh_placed.png)

The design is **not signed off**. The RTL, testbench, protocol models, constraints and the layout flow
through detailed placement stand at full size. The clock tree, routing, GDS and a whole sign-off run are
not done yet, and placed timing misses the clock (see Status).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 833.3 ps at SS, 5% OCV, 25 ps setup uncertainty | WNS -473 ps, TNS -14.8 ns after placement (ideal clocks, repair_design only) | `make ci` at 3fb2067; the worst path is the one of runs/place_1.rst |
| hold | 8 ps uncertainty, SS and FF | -6.0 ps at SS after placement; FF not run | `make ci` at 3fb2067 |
| row scan | one row every 32/LANES free bank cycles | 1 cycle per row without updates; 0.74 rows a cycle under random updates (open) | bench, +test=workload and +test=updates |
| harvest | one line a cycle | 1.0 cycle per line | bench, +test=workload |
| notification to first probe | at most 10 cycles | 9 cycles | bench, +test=latency |
| size | about 82,000 cells at 32 lanes | 67,442 cells, 16,689 registers (LANES = 32) | `make ci` at 3fb2067 (runs/synthesis.rst has the first count) |
| SLVT share | at most 28% of cells | 0% after synthesis (87.4% RVT, 12.6% LVT) | same |
| utilisation | 62% at the start | 61.7% planned at the floorplan | `make ci` at 3fb2067 |
| spares | at least 2% of cell area, every point within 25 um | 2.35%, farthest point 23.6 um | `make ci` at 3fb2067 |
| scan | 16 chains (15 core_clk, 1 fab_clk) | 15 chains of 1,108 to 1,109 flops and 1 of 52 flops, stitched | `make ci` at 3fb2067 |
| congestion | no overflow | early global route: 577 gcell edges over the adjusted capacity, none full | runs/place_1.rst |
| static IR drop | at most 3% per rail | not run | |
| routing, DRC, LVS, antennas | clean | not run | |
| ECO A, ECO B | within 30 spare gates each, XOR-clean below M1 | not run | |

## Using it

The project needs the ASAP7 platform of the open flow ($FLOW_HOME, $PDK_ROOT), Verilator, OpenROAD,
KLayout, Python 3, Rumur (for the protocol models only), the installed sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst, which says which tool runs
each step.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks of the sign-off, synthesis, the layout flow through detailed placement at full size, the early sign-off of the placed layout, the floorplan and scan check (and its negative case), and equivalence of the synthesized netlist with the RTL |
| `make bench` | the twelve testbench runs in Verilator |
| `make synth` | synthesis into build/synth/ |
| `make place` | the layout stages through detailed placement into build/flow/ |
| `make picture` | the picture above, from the placed DEF |
| `make model` | the two Murphi protocol models (outside continuous integration) |

`build/` holds every generated file and may be a link to a cache folder. A stage runs again only when the
content of its inputs changes.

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
| scripts/, tests/ | the floorplan check and its test input |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table and run records |

## Status

Closed at this commit: the specification and interface, the design review table (the first review's
findings and four cases of a second review), both protocol models with their counterexamples repeated in
the bench, the whole RTL at 32 lanes, the bench with 11 of 12 runs passing, the constraints of both modes
(early sign-off passes), synthesis with equivalence, and the layout through detailed placement with scan
chains and spares.

Open, each listed in signoff/pending or below:

- `+test=updates` fails: under random set-state updates the lanes stall for one busy bank (the review
  finding R6), so rows are scanned at 0.74 a cycle against about 0.96 that the free bank cycles allow.
- `+test=random` passes with seed 1, but other seeds (3, 5 and 6 were seen) fail the scoreboard's
  "written twice" check after a channel reset. The cause is not found yet.
- Placed timing misses by 473 ps: the notification port feeds the scheduler's ready logic without a
  register, and the candidate pick, the harvest buffer's return decode and hand-off paths, and the
  scheduler's pending count are too deep. These are RTL changes.
- Mutants are not drawn in continuous integration until every bench run passes. Coverage joins at RTL
  freeze.
- Clock tree, routing, GDS, IR drop, a whole sign-off run and both ECOs are not done.
- The flow is flat, so the flat timing across levels does not apply.
