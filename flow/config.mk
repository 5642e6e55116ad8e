# layout settings for make; the stages read theirs from flow/config.tcl

FLOW_DIR ?= build/flow
NETLIST ?= $(SYNTH_DIR)/wbh.v
FUNC_SDC ?= constraints/wbh_func.sdc
SHIFT_SDC ?= constraints/wbh_shift.sdc
# the layout settings; a configuration of its own (such as a speed grade) sources flow/config.tcl and changes some
FLOW_CONFIG ?= flow/config.tcl
export FLOW_CONFIG
# the specification's limits and the feed points of the supplies
LIMITS_TOML ?= signoff/wbh.limits.toml
POWER_TOML ?= signoff/wbh.power.toml
export POWER_TOML
# The routed result changes with the thread count, and the committed layouts were made at 8.
FLOW_THREADS = 8
PNR_THREADS = $(FLOW_THREADS)
FLOW_COMMON = flow/common.tcl flow/config.tcl $(filter-out flow/config.tcl,$(FLOW_CONFIG)) flow/config.mk $(FUNC_SDC) $(PNR_SETUP)
PICTURE = doc/img/wbh_placed.png
ROUTED_PICTURE = doc/img/wbh_routed.png
