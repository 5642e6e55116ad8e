# The DDR5-5600 grade: wbh with core_clk at 1.4 GHz, built in build/g5600 with its own description, constraints,
# layout settings and sign-off configuration. 'make g5600-TARGET' makes TARGET of this Makefile for the grade.
# The grade's own mutants of the scan scheduler are those of its port register and skid entry, which release 1.0
# does not build.

G5600_DIR = build/g5600
G5600_VARS = DESIGN_JSON=design_5600.json FUNC_SDC=constraints/wbh_5600_func.sdc SHIFT_SDC=constraints/wbh_shift.sdc \
    FLOW_CONFIG=flow/config_5600.tcl LIMITS_TOML=signoff/wbh_5600.limits.toml POWER_TOML=signoff/wbh_5600.power.toml \
    SIGNOFF_CONFIG=signoff/wbh_5600.toml SYNTH_DIR=$(G5600_DIR)/synth FLOW_DIR=$(G5600_DIR)/flow \
    SIGNOFF_DIR=$(G5600_DIR)/signoff EQ_DIR=$(G5600_DIR)/eq SCRIPTS_DIR=$(G5600_DIR)/scripts \
    VIEWS_DIR=$(G5600_DIR)/views PICTURE=doc/img/wbh_5600_placed.png ROUTED_PICTURE=doc/img/wbh_5600_routed.png \
    SCHED_MUTANTS=tests/mutants/wbh_scan_sched_5600 SCHED_MUTANT_DIR=$(G5600_DIR)/schedmut

g5600-%: FORCE
	$(MAKE) --no-print-directory $(G5600_VARS) $*
