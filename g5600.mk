# The DDR5-5600 grade: wbh with core_clk at 1.4 GHz, built in build/g5600 with its own description, constraints,
# layout settings and sign-off configuration. 'make g5600-TARGET' makes TARGET of this Makefile for the grade.
# The grade's own mutants of the scan scheduler are those of its port register and skid entry, which release 1.0
# does not build.

G5600_DIR = build/g5600
G5600_VARS = DESIGN_JSON=design_5600.json FUNC_SDC=constraints/wbh_5600_func.sdc SHIFT_SDC=constraints/wbh_shift.sdc \
    FLOW_CONFIG=flow/config_5600.tcl LIMITS_TOML=signoff/wbh_5600.limits.toml POWER_TOML=signoff/wbh_5600.power.toml \
    SIGNOFF_CONFIG=signoff/wbh_5600.toml SYNTH_DIR=$(G5600_DIR)/synth FLOW_DIR=$(G5600_DIR)/flow \
    SIGNOFF_DIR=$(G5600_DIR)/signoff EQ_DIR=$(G5600_DIR)/eq SCRIPTS_DIR=$(G5600_DIR)/scripts \
    VIEWS_DIR=$(G5600_DIR)/views ECO_DIR=$(G5600_DIR)/eco \
    PICTURE=doc/img/wbh_5600_placed.png ROUTED_PICTURE=doc/img/wbh_5600_routed.png \
    SCHED_MUTANTS=tests/mutants/wbh_scan_sched_5600 SCHED_MUTANT_DIR=$(G5600_DIR)/schedmut

# each SRAM at no less than 3.5 mW in the drop checks, its Liberty power taken at the grade's period
G5600_SRAM_LIBERTY = $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
G5600_VARS += POWER_SOURCES_OPTIONS='--sram-mw 3.5 --period-ns 0.7143 --liberty $(G5600_SRAM_LIBERTY)'

g5600-%: FORCE
	$(MAKE) --no-print-directory $(G5600_VARS) $*

# make ci: the grade's flow through detailed routing, its early sign-off and the proof of its last netlist, then
# the sign-off command's checks of its sources and routed layout. Those wait for the base's layout checks in make
# ci, so that the two runs of the slack check do not hold the machine's memory at the same time.
GRADE_CHECKS = lock,design,bench,$(LAYOUT_CHECKS)
GRADE_CHECK_JOBS = 4
GRADE_CHECKS_AFTER = $(if $(filter ci,$(MAKECMDGOALS)),layout-checks)

.PHONY: ci-lane-grade grade-ci-build grade-ci-checks grade-ci-steps grade-layout-checks
ci-lane-grade: grade-ci-build .WAIT grade-ci-checks

grade-ci-build:
	$(MAKE) --no-print-directory $(G5600_VARS) grade-ci-steps

grade-ci-checks: | $(GRADE_CHECKS_AFTER)
	$(MAKE) --no-print-directory $(G5600_VARS) grade-layout-checks

grade-ci-steps: synth .WAIT place .WAIT gds .WAIT early equivalence-final

grade-layout-checks: $(FLOW_DIR)/final.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j $(GRADE_CHECK_JOBS) --only $(GRADE_CHECKS) \
	    --out $(SIGNOFF_DIR)/layout

# the grade's whole run (make signoff-5600, outside make ci), then its own checks, the floorplan check, its views,
# and both metal-only scripts on its routed database with their own checks and bad inputs; make release-5600 gives
# the whole run the release bars
GRADE_SIGNOFF_JOBS = 6
GRADE_RECORD = --record

.PHONY: signoff-5600 release-5600 grade-signoff-lane grade-signoff
signoff-5600:
	$(MAKE) --no-print-directory --keep-going $(G5600_VARS) GRADE_RECORD=$(GRADE_RECORD) grade-signoff-lane

release-5600:
	$(MAKE) --no-print-directory signoff-5600 GRADE_RECORD=--release

grade-signoff-lane: grade-signoff .WAIT signoff-scripts .WAIT check-floorplan .WAIT views .WAIT test-check-views \
    .WAIT eco-a .WAIT eco-a-checks .WAIT test-eco-a-checks .WAIT eco-b .WAIT eco-b-checks .WAIT test-eco-b-checks
grade-signoff-lane: PNR_THREADS = 2

grade-signoff: $(FLOW_DIR)/final.gds $(SYNTH_DIR)/wbh.v
	$(call timed,$(SIGNOFF_DIR)/wbh_5600.time,$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) \
	    -j $(GRADE_SIGNOFF_JOBS) $(GRADE_RECORD) --out $(SIGNOFF_DIR)/wbh_5600)
