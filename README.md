# wbh: row-aware writeback harvester

`wbh` sits beside one DDR5-4800 channel controller of a server processor. It keeps the valid, dirty and
row/bank tag bits of the four LRU-end ways of every LLC set of its channel in 32 set-state SRAM banks.
When the DRAM scheduler opens a row, the block reads the sets that the row maps to in all banks at once,
probes the LLC for the row's dirty lines one per cycle, and hands the returned lines to the write queue, so
that they join the write burst to the open row. A snoop that takes a line away while its harvest is in
flight squashes that harvest. It is one flat block in ASAP7 at 1.2 GHz with 32 scan lanes and 38 SRAM
macros, meant to be signed off with spare cells and respun metal-only twice (ECO A, ECO B).

![routed layout](doc/img/wbh_routed.png)

@INTRO@

@TARGETS@

## Using it

The project needs the ASAP7 platform of the open flow ($FLOW_HOME, $PDK_ROOT), Verilator, OpenROAD,
KLayout, Python 3, Rumur (for the protocol models only), the installed sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst, which says which tool runs
each step.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing (see below) |
| `make signoff` | the whole flow to GDS, the whole sign-off run, then the project's own checks |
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
| `make eco-a-checks` | placement and spare use against the base DEF, XOR of the layers below M1 against the base GDS, equivalence with the patched RTL |
| `make signoff-eco-a` | the sign-off command's frozen, equiv, bench and goals checks on ECO A (`-D rev=eco_a`) |
| `make test-eco-a-checks`, `make test-eco-a-bench` | the bad inputs on which those checks and the patched testbench must fail |

`make ci` runs the sign-off command's lock, design, bench and mutants checks, synthesis and its
equivalence with the RTL, the whole flow at full size through detailed routing and the GDS, the early
sign-off of the placed layout (constraints and taps), the floorplan and scan check with its negative case,
the sign-off command's placement, macros, grid and slack checks on the routed layout, the
equivalence of the routed netlist with the RTL, the own mutants of the scan scheduler, and the own checks with
their negative cases. It fails on anything that signoff/pending does not list. The router's own stop on any
violation or open net stands in for the sign-off routing check, which took two hours on this layout.

At commit 5e80a42 `make ci` passed in a fresh clone with an empty HOME in 78 minutes on 15 cores, beside a whole
sign-off run; it rebuilt the s13 netlist and routed DEF byte for byte.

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

@OPEN@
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
- ECO A and ECO B have had only the frozen, equiv, bench and goals checks of the sign-off command on the s22
  base (`make signoff-eco-a`, `make signoff-eco-b`), and slack and electrical on the s20 base, not a whole run
  (runs/eco_a.rst, runs/eco_b.rst). Their scripts were run on the s20 and s22 bases, not on s23. On s22 the
  flow's extraction gives ECO B -4.9 ps of setup at SS on the snoop decode, where the sign-off slack check of the
  revision gives @ECOB_SLACK@.
