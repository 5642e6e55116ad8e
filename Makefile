include tools/tools.mk
include flow/config.mk
include scripts/signoff.mk
include eco/eco.mk
include flow/views.mk
include g5600.mk

.PHONY: all FORCE
all: synth place picture check-floorplan

# layout stages
# A stage runs again only when the content of its script, the settings or its inputs changes.
define stage
$(FLOW_DIR)/stamps/$(1).sha256: FORCE | $(3)
	@mkdir -p $$(@D)
	@sha256sum flow/$(1).tcl $(FLOW_COMMON) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Each stage keeps the flow's thread count even when a target with a count of its own, such as an ECO or an own
# check, is the first to ask for it.
$(FLOW_DIR)/$(2).odb: PNR_THREADS = $(FLOW_THREADS)
$(FLOW_DIR)/$(2).odb: $(FLOW_DIR)/stamps/$(1).sha256
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@start=$$$$(date +%s); \
	FLOW_DIR=$(FLOW_DIR) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) THREADS=$(PNR_THREADS) PNR_SETUP=$(PNR_SETUP) \
	$(PNR_RUN) -log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl > /dev/null || { tail -n 20 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/times.txt

.PHONY: $(1)
$(1): $(FLOW_DIR)/$(2).odb
endef

$(eval $(call stage,floorplan,1_floorplan,$(NETLIST)))
$(eval $(call stage,pdn,2_pdn,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,scan_swap,3_scan_swap,$(FLOW_DIR)/2_pdn.odb))
$(eval $(call stage,global_place,4_global_place,$(FLOW_DIR)/3_scan_swap.odb))
$(eval $(call stage,scan_stitch,5_scan_stitch,$(FLOW_DIR)/4_global_place.odb))
$(eval $(call stage,spares,6_spares,$(FLOW_DIR)/5_scan_stitch.odb))
$(eval $(call stage,place,7_place,$(FLOW_DIR)/6_spares.odb))

$(eval $(call stage,cts,8_cts,$(FLOW_DIR)/7_place.odb))
$(eval $(call stage,global_route,9_global_route,$(FLOW_DIR)/8_cts.odb))
$(eval $(call stage,detailed_route,10_detailed_route,$(FLOW_DIR)/9_global_route.odb))
$(eval $(call stage,finish,final,$(FLOW_DIR)/10_detailed_route.odb))

# every stage writes its DEF beside its database
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

# GDS of the final layout, merged with the cells' own
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/stream.py flow/settings.py
	python3 flow/stream.py --def $(FLOW_DIR)/final.def --settings $(FLOW_CONFIG) --out $@ \
	    > $(FLOW_DIR)/logs/stream.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/stream.log; exit 1; }

.PHONY: gds
gds: $(FLOW_DIR)/final.gds

# final timing on the sign-off extraction, for any routed folder with final.odb and final.def (FINAL_LAYOUT)
# The router's own extraction reads about 8% more capacitance than sign-off's, so OpenROAD's extractor reads the
# DEF, and the router's timer then reads its SPEF at both corners (runs/timing_1.rst).
FINAL_LAYOUT ?= $(FLOW_DIR)
REPORT_DIR ?= $(FINAL_LAYOUT)/report
OPENROAD ?= openroad

$(REPORT_DIR)/final.spef: $(FINAL_LAYOUT)/final.def flow/extract.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)/logs
	FLOW_DIR=$(FINAL_LAYOUT) REPORT_DIR=$(@D) \
	$(OPENROAD) -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(@D)/logs/extract.log flow/extract.tcl \
	    > /dev/null || { tail -n 20 $(@D)/logs/extract.log; exit 1; }

# $(call final_report,FOLDER) times the layout on FOLDER/final.spef and writes the reports there
final_report = FLOW_DIR=$(FINAL_LAYOUT) REPORT_DIR=$(1) FUNC_SDC=$(FUNC_SDC) THREADS=$(PNR_THREADS) PNR_SETUP=$(PNR_SETUP) \
	$(PNR_RUN) -log $(1)/logs/report.log flow/report.tcl > /dev/null

$(REPORT_DIR)/summary.rpt: $(REPORT_DIR)/final.spef $(FINAL_LAYOUT)/final.odb flow/report.tcl $(FLOW_COMMON)
	$(call final_report,$(@D)) || { tail -n 20 $(@D)/logs/report.log; exit 1; }
	@cat $@

.PHONY: report test-report
report: $(REPORT_DIR)/summary.rpt

test-report: $(REPORT_DIR)/summary.rpt
	@mkdir -p $(REPORT_DIR)/tests/logs
	driver=$$(python3 tests/cases/spef_net_dropped.py $(REPORT_DIR)/final.spef $(REPORT_DIR)/tests/final.spef) || exit 1; \
	$(call final_report,$(REPORT_DIR)/tests); \
	tests/check_report.sh $$? $(REPORT_DIR)/tests "$$driver"

# pictures of the placed and the routed layout (generated, committed with flow/picture.py)
define picture
$(FLOW_DIR)/stamps/picture_$(1).sha256: FORCE | $(2)
	@mkdir -p $$(@D)
	@sha256sum flow/picture.py flow/settings.py $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(3): $(FLOW_DIR)/stamps/picture_$(1).sha256
	@mkdir -p $$(@D) $(FLOW_DIR)/logs
	python3 flow/picture.py --def $(2) --settings $(FLOW_CONFIG) --png $$@ $(4) > $(FLOW_DIR)/logs/picture_$(1).log 2>&1
endef

$(eval $(call picture,placed,$(FLOW_DIR)/7_place.def,$(PICTURE)))
$(eval $(call picture,routed,$(FLOW_DIR)/final.def,$(ROUTED_PICTURE),--routed))

.PHONY: picture pictures
picture: $(PICTURE)
pictures: $(PICTURE) $(ROUTED_PICTURE)

# floorplan and scan targets on the placed design
.PHONY: check-floorplan
check-floorplan: $(FLOW_DIR)/7_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/7_place.def --chains $(FLOW_DIR)/scan_chains.txt \
	    --settings $(FLOW_CONFIG)

.PHONY: test-check-floorplan
test-check-floorplan: $(FLOW_DIR)/7_place.odb
	tests/check_floorplan.sh $(FLOW_DIR)

# checks on every landing
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/wbh.toml
SIGNOFF_DIR ?= build/signoff
SIGNOFF_VARS = -D synth=$(SYNTH_DIR) -D flow=$(FLOW_DIR)
FUNCTION_CHECKS = lock,design,bench,mutants,coverage
# The constraints themselves (sdc, constrained, exceptions) are judged by the early run on the placed layout, and
# the router's violations and open nets stop the detailed routing stage. The whole sign-off adds the rest.
LAYOUT_CHECKS = placement,macros,grid,slack

# make ci runs four lanes side by side on 15 cores, one step at a time in each: the layout (8 cores, the flow's
# own count), the function checks followed by the netlist and own layout checks (4), the other own checks (3), and
# the DDR5-5600 grade (g5600.mk), whose flow also takes 8 and whose last steps run side by side.
# A .WAIT keeps the next step of a lane, with its prerequisites, back until the step before it has ended.
LAYOUT_JOBS = 8
FUNCTION_JOBS = 4
OWN_JOBS = 3
SCHED_MUTANT_ENV = SCHED_MUTANT_JOBS=$(OWN_JOBS) SCHED_MUTANT_THREADS=1

# make ci and make signoff go on past a failed step, so that every result is seen. A -j given to make replaces
# theirs.
ifneq ($(filter ci,$(MAKECMDGOALS)),)
MAKEFLAGS += -j6 --output-sync=target --keep-going
endif
ifneq ($(filter signoff signoff-ecos,$(MAKECMDGOALS)),)
MAKEFLAGS += -j3 --output-sync=target --keep-going
endif

.PHONY: ci ci-start ci-end ci-lane-layout ci-lane-function ci-lane-own bench function early layout-checks \
    equivalence-final model power-sources
ci: ci-start .WAIT ci-lane-layout ci-lane-function ci-lane-own ci-lane-grade .WAIT ci-end

ci-start ci-end:
	@date "+$@ %F %T"

ci-lane-layout: synth .WAIT place .WAIT gds .WAIT layout-checks

ci-lane-function: function .WAIT equivalence .WAIT equivalence-final .WAIT report .WAIT signoff-scripts .WAIT test-signoff-scripts \
    .WAIT views .WAIT test-check-views .WAIT test-sched-mutants

ci-lane-own: test-bench .WAIT bench-16 .WAIT eco-b-bench-16 .WAIT sched-mutants-16 .WAIT early .WAIT check-floorplan \
    .WAIT test-check-floorplan .WAIT sched-mutants .WAIT sched-mutants-keep .WAIT test-report

# both corners of the views may run at once
ci-lane-function: PNR_THREADS = 2

bench:
	tests/run_bench.sh

# the whole bench at 16 lanes, on the base RTL and on the RTL of ECO A and ECO B
.PHONY: bench-16 eco-b-bench-16
bench-16:
	BENCH_THREADS=$(OWN_JOBS) BENCH_LANES=16 BENCH_DIR=build/bench16 tests/run_bench.sh

eco-b-bench-16: $(ECO_B_DESIGN)
	BENCH_THREADS=$(OWN_JOBS) BENCH_LANES=16 DESIGN_JSON=$(ECO_B_DESIGN) BENCH_DIR=$(ECO_B_DIR)/bench16 \
	    tests/run_bench.sh

.PHONY: test-bench
test-bench:
	BENCH_THREADS=$(OWN_JOBS) tests/check_bench_reset.sh

# own mutants of the scan scheduler, which the sign-off mutants check keeps
SCHED_MUTANTS ?= tests/mutants/wbh_scan_sched
SCHED_MUTANT_DIR ?= build/schedmut

.PHONY: sched-mutants test-sched-mutants sched-mutants-keep
sched-mutants:
	$(SCHED_MUTANT_ENV) tests/check_sched_mutants.sh $(SCHED_MUTANTS) $(SCHED_MUTANT_DIR)

# the scheduler's pacing of notifications at 16 lanes
SCHED_MUTANTS_16 = tests/mutants/wbh_scan_sched_16

.PHONY: sched-mutants-16
sched-mutants-16:
	$(SCHED_MUTANT_ENV) BENCH_LANES=16 tests/check_sched_mutants.sh $(SCHED_MUTANTS_16) $(SCHED_MUTANT_DIR)16

test-sched-mutants:
	$(SCHED_MUTANT_ENV) tests/check_sched_mutants_bad.sh

# The slot write case is a listed miss: it fails (exit 1) while the sign-off mutants check loses the scheduler's
# rows, which is the reason for the keep. Once it passes, the keep has to be tried again.
sched-mutants-keep:
	@tests/check_mutants_slot_write.sh; status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "listed miss: the slot write case fails as the keep of wbh_scan_sched states"; \
	elif [ $$status -eq 0 ]; then \
	    echo "FAIL the slot write case passes: run the mutants check without the keep of wbh_scan_sched"; exit 1; \
	else \
	    exit 1; \
	fi

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j $(FUNCTION_JOBS) --only $(FUNCTION_CHECKS) \
	    --out $(SIGNOFF_DIR)/function

early: $(FLOW_DIR)/7_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j $(OWN_JOBS) --early $(FLOW_DIR)/7_place.def \
	    --out $(SIGNOFF_DIR)/early

# the routed layout: legality, macros, supplies and slack, with signoff/pending
layout-checks: $(FLOW_DIR)/final.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j $(LAYOUT_JOBS) --only $(LAYOUT_CHECKS) \
	    --out $(SIGNOFF_DIR)/layout

# the last netlist of the flow against the RTL
# Repair takes SLVT cells, which synthesis does not use, so their libraries are added.
equivalence-final: EQ_LIBRARY_LIST = $(EQ_DIR)/final_libraries.txt
equivalence-final: $(FLOW_DIR)/final.odb $(SYNTH_DIR)/wbh.v
	@mkdir -p $(EQ_DIR)
	{ grep -v fakeram $(SYNTH_DIR)/libraries.txt; grep -v fakeram $(SYNTH_DIR)/libraries.txt | sed -n 's/_LVT_/_SLVT_/p'; \
	  grep fakeram $(SYNTH_DIR)/libraries.txt; } > $(EQ_LIBRARY_LIST)
	$(EQ_RUN) $(FLOW_DIR)/final.v $(SYNTH_DIR)/stages $(EQ_DIR)/final

# feed points of the supplies for the power and drop checks (generated, committed with its generator)
POWER_SOURCES_OPTIONS ?=
power-sources: $(FLOW_DIR)/final.odb
	python3 scripts/power_sources.py --def $(FLOW_DIR)/final.def $(POWER_SOURCES_OPTIONS) --out $(POWER_TOML)

# make signoff runs the base and both revisions in lanes beside each other, after the base flow: the builds, the
# own checks and the views of each lane run beside the others, but the three whole sign-off runs run one after the
# other. Two of them at once, at 5 jobs each, took the machine's 48 GB down to 2.4 GB free in their first hour, so
# ECO A's run waits for the base's and ECO B's for ECO A's. The order is an order-only prerequisite of each run, so
# that it holds whichever lane reaches the run first: as an entry of ECO A's lane only, it let ECO B's lane start
# ECO A's run beside the base's.
SIGNOFF_JOBS = 6
ECO_A_SIGNOFF_JOBS = 6
ECO_B_SIGNOFF_JOBS = 6
ECO_A_SIGNOFF_AFTER = $(if $(filter signoff,$(MAKECMDGOALS)),signoff-base)
ECO_B_SIGNOFF_AFTER = $(if $(filter signoff signoff-ecos,$(MAKECMDGOALS)),signoff-eco-a)
signoff-eco-a: | $(ECO_A_SIGNOFF_AFTER)
signoff-eco-b: | $(ECO_B_SIGNOFF_AFTER)
SIGNOFF_RECORD = --record
SIGNOFF_TIMES = $(SIGNOFF_DIR)/wbh.time $(ECO_DIR)/signoff_a.time $(ECO_DIR)/signoff_b.time

# $(call timed,FILE,COMMAND) runs COMMAND, writes its start, length and exit status into FILE, and exits as it did
timed = mkdir -p $(dir $(1)); start=$$(date +%s); $(2); status=$$?; seconds=$$(( $$(date +%s) - start )); \
    echo "$(1:.time=): started $$(date -d @$$start '+%F %T'), $$seconds s ($$(( seconds / 60 )) min), exit $$status" \
    > $(1); exit $$status

.PHONY: signoff signoff-start signoff-summary signoff-base signoff-lane-base signoff-lane-eco-a signoff-lane-eco-b \
    signoff-ecos
signoff: signoff-start .WAIT signoff-lane-base signoff-lane-eco-a signoff-lane-eco-b .WAIT signoff-summary

signoff-start:
	@rm -f $(SIGNOFF_TIMES)

signoff-summary:
	@for file in $(SIGNOFF_TIMES); do cat $$file 2>/dev/null || echo "$${file%.time}: not run"; done

signoff-lane-base: signoff-base .WAIT signoff-scripts .WAIT views

signoff-lane-eco-a: eco-a-synth .WAIT eco-a .WAIT signoff-eco-a .WAIT eco-a-checks .WAIT test-eco-a-checks \
    .WAIT test-eco-a-bench .WAIT eco-a-views

signoff-lane-eco-b: eco-b .WAIT eco-b-synth .WAIT signoff-eco-b .WAIT eco-b-checks .WAIT test-eco-b-checks \
    .WAIT test-eco-b-bench .WAIT eco-b-views

signoff-lane-base: PNR_THREADS = 2

signoff-base: $(FLOW_DIR)/final.gds $(SYNTH_DIR)/wbh.v
	$(call timed,$(SIGNOFF_DIR)/wbh.time,$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) \
	    $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/wbh)

# both revisions on their own
signoff-ecos: signoff-lane-eco-a signoff-lane-eco-b

# the main figures of the three whole runs side by side (wbh flow, section Release 1.0 runs)
.PHONY: release-table
release-table:
	python3 scripts/release_table.py "base=$(SIGNOFF_DIR)/wbh:$(SIGNOFF_DIR)/wbh.time" \
	    "ECO A=$(ECO_DIR)/signoff_a:$(ECO_DIR)/signoff_a.time" "ECO B=$(ECO_DIR)/signoff_b:$(ECO_DIR)/signoff_b.time"

# Release: the steps of make signoff, with the release bars in each of the three whole runs. These compare their
# figures with runs/signoff.csv (the record check) instead of writing it, and a pending row fails them.
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_RECORD=--release

# protocol models, outside continuous integration
model:
	model/murphi/run.sh

signoff-scripts test-signoff-scripts: $(FLOW_DIR)/final.odb $(SYNTH_DIR)/wbh.v
