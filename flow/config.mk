# layout settings for make; the stages read theirs from flow/config.tcl

FLOW_DIR ?= build/flow
NETLIST ?= $(SYNTH_DIR)/wbh.v
FUNC_SDC ?= constraints/wbh_func.sdc
PNR_THREADS = 8
FLOW_COMMON = flow/common.tcl flow/config.tcl flow/config.mk $(FUNC_SDC) $(PNR_SETUP)
PICTURE = doc/img/wbh_placed.png
ROUTED_PICTURE = doc/img/wbh_routed.png
