# project checks beside the sign-off command, on SYNTH_DIR and FLOW_DIR

SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
SCRIPTS_DIR ?= build/scripts
SCRIPTS_THREADS = 4
SCRIPTS_SDC = $(FUNC_SDC) $(SHIFT_SDC)

# clock report of the routed layout with its parasitics: $(call clock_report,REPORT)
define clock_report
rm -f $(1); \
FLOW_DIR=$(FLOW_DIR) FUNC_SDC=$(FUNC_SDC) THREADS=$(SCRIPTS_THREADS) PNR_SETUP=$(PNR_SETUP) CLOCK_REPORT=$(1) \
$(PNR_RUN) -log $(1:.rpt=.log) flow/clock_report.tcl > /dev/null || \
    { tail -n 20 $(1:.rpt=.log); echo "FAIL clock report: the layout tool stopped"; }
endef

# static drop of the placed layout, written into IR_PLACED_DIR; a failed run leaves no report, which the check fails
IR_PLACED_DIR ?= $(SCRIPTS_DIR)/ir_placed
IR_PLACED_REPORT = $(IR_PLACED_DIR)/ir_placed.rpt

$(IR_PLACED_REPORT): PNR_THREADS = $(SCRIPTS_THREADS)

$(IR_PLACED_REPORT): $(FLOW_DIR)/7_place.odb flow/ir_placed.tcl scripts/power_sources.py $(POWER_TOML) \
    $(FLOW_COMMON)
	@mkdir -p $(@D)
	@rm -f $@; \
	FLOW_DIR=$(FLOW_DIR) FUNC_SDC=$(FUNC_SDC) THREADS=$(SCRIPTS_THREADS) PNR_SETUP=$(PNR_SETUP) IR_PLACED_DIR=$(@D) \
	$(PNR_RUN) -log $(@D)/ir_placed.log flow/ir_placed.tcl > /dev/null || \
	    { tail -n 20 $(@D)/ir_placed.log; echo "FAIL ir placed: the layout tool stopped"; }

.PHONY: ir-placed
ir-placed: $(IR_PLACED_REPORT)
	python3 scripts/check_ir_placed.py --report $(IR_PLACED_REPORT) --limits $(LIMITS_TOML)

.PHONY: signoff-scripts test-signoff-scripts

signoff-scripts test-signoff-scripts: PNR_THREADS = $(SCRIPTS_THREADS)
signoff-scripts test-signoff-scripts: $(IR_PLACED_REPORT)

signoff-scripts:
	@mkdir -p $(SCRIPTS_DIR)
	@status=0; \
	python3 scripts/check_reset_x.py --simulator "$(SIM_CHECK_RUN)" --gate-options="$(SIM_GATE_OPTIONS)" --design $(DESIGN_JSON) --rtl \
	    --netlist synth=$(SYNTH_DIR)/wbh.v --netlist final=$(FLOW_DIR)/final.v --out $(SCRIPTS_DIR)/reset_x \
	    || status=1; \
	python3 scripts/check_scan_shift.py --simulator "$(SIM_CHECK_RUN)" --gate-options="$(SIM_GATE_OPTIONS)" --design $(DESIGN_JSON) \
	    --netlist $(FLOW_DIR)/final.v --chains $(FLOW_DIR)/scan_chains.txt --out $(SCRIPTS_DIR)/scan_shift \
	    || status=1; \
	python3 scripts/check_vt_share.py --def $(FLOW_DIR)/final.def --settings $(FLOW_CONFIG) || status=1; \
	$(call clock_report,$(SCRIPTS_DIR)/clock_tree.rpt); \
	python3 scripts/check_clock_tree.py --report $(SCRIPTS_DIR)/clock_tree.rpt --sdc $(SCRIPTS_SDC) --settings $(FLOW_CONFIG) || status=1; \
	python3 scripts/check_ir_placed.py --report $(IR_PLACED_REPORT) --limits $(LIMITS_TOML) || status=1; \
	exit $$status

test-signoff-scripts:
	@mkdir -p $(SCRIPTS_DIR)/tests
	@status=0; \
	export SIM_CHECK_RUN="$(SIM_CHECK_RUN)" SIM_GATE_OPTIONS="$(SIM_GATE_OPTIONS)"; \
	tests/check_reset_x.sh $(SCRIPTS_DIR)/tests || status=1; \
	tests/check_scan_shift.sh $(FLOW_DIR) $(SCRIPTS_DIR)/tests || status=1; \
	tests/check_vt_share.sh $(FLOW_DIR) $(SCRIPTS_DIR)/tests || status=1; \
	$(call clock_report,$(SCRIPTS_DIR)/tests/clock_tree.rpt); \
	tests/check_clock_tree.sh $(SCRIPTS_DIR)/tests/clock_tree.rpt $(SCRIPTS_DIR)/tests || status=1; \
	tests/check_ir_placed.sh $(IR_PLACED_REPORT) $(SCRIPTS_DIR)/tests || status=1; \
	exit $$status
