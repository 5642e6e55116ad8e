# layout settings for make; the stages read theirs from flow/config.tcl

FLOW_DIR ?= build/flow
NETLIST ?= $(SYNTH_DIR)/wbh.v
FUNC_SDC ?= constraints/wbh_func.sdc
# The routed result changes with the thread count, and the committed layouts were made at 8.
FLOW_THREADS = 8
PNR_THREADS = $(FLOW_THREADS)
FLOW_COMMON = flow/common.tcl flow/config.tcl flow/config.mk $(FUNC_SDC) $(PNR_SETUP)
PICTURE = doc/img/wbh_placed.png
ROUTED_PICTURE = doc/img/wbh_routed.png
