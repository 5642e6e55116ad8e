SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

LANES ?= 32

# design.json
DESIGN_JSON ?= design.json
design_list = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1)))
DESIGN_RTL := $(call design_list,files)
DESIGN_INC := $(call design_list,inc)
DESIGN_DEFINES := $(call design_list,defines)

# layout tools: $(PNR_RUN) -log LOG STAGE.tcl
PNR_THREADS ?= 4
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS)
# the router's own settings, which every layout stage reads after the database
PNR_SETUP = tools/pnr_setup.tcl

# simulator: $(SIM_RUN) -f FILES.f --top TOP +PLUSARGS, and $(SIM_VERILATE) with Verilator's options
SIM_RUN = $(SIM) sim
SIM_VERILATE = $(SIM) verilate
# the project's own four-state checks, and the option that runs gate netlists on the kit's cell models untimed
SIM_CHECK_RUN = $(SIM_RUN) --threads 4
SIM_GATE_OPTIONS = -nospecify

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_THREADS := 4
SYNTH_INPUTS = $(DESIGN_JSON) $(DESIGN_RTL) $(FUNC_SDC) tools/synth.tcl

# The stamp is rewritten only when the inputs' content, LANES or the tool's version change, so that a new
# checkout or a touched file does not start synthesis again.
$(SYNTH_DIR)/inputs.sha256: synth-inputs
	@mkdir -p $(@D)
	@{ echo "lanes $(LANES)"; $(SYNTH) --version; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/wbh.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) LANES=$(LANES) SYNTH_RTL="$(DESIGN_RTL)" \
	SYNTH_INC="$(DESIGN_INC)" SYNTH_DEFINES="$(DESIGN_DEFINES)" SYNTH_SDC=$(FUNC_SDC) \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.txt

.PHONY: synth synth-inputs
synth: $(SYNTH_DIR)/wbh.v

# equivalence of the synthesized netlist with the RTL
EQ_DIR ?= build/eq
EQ_THREADS := 4

# $(EQ_RUN) NETLIST STAGES WORK proves a netlist of wbh equal to the RTL
EQ_LIBRARY_LIST = $(SYNTH_DIR)/libraries.txt
EQ_DESIGN = $(DESIGN_JSON)
EQ_RUN = DESIGN_JSON=$(EQ_DESIGN) EQ_THREADS=$(EQ_THREADS) EQ_LIBRARIES=$(EQ_LIBRARY_LIST) LANES=$(LANES) \
	tools/eqcheck_job.sh

.PHONY: equivalence
equivalence: $(SYNTH_DIR)/wbh.v
	$(EQ_RUN) $(SYNTH_DIR)/wbh.v $(SYNTH_DIR)/stages $(EQ_DIR)/synth
