# metal-only revisions of the routed base layout $(FLOW_DIR)/final.odb, each in its own folder under ECO_DIR

ECO_DIR ?= build/eco

# ECO A: probe issue threshold of 12 free credits
ECO_A_DIR = $(ECO_DIR)/eco_a
ECO_A_SRC = $(ECO_A_DIR)/src
ECO_A_DESIGN = $(ECO_A_SRC)/design.json

.PHONY: eco-a-bench test-eco-a-bench eco-a-synth

# patched copy of the RTL, model and testbench
$(ECO_A_DESIGN): eco/eco_a.patch design.json $(DESIGN_RTL) model/wbh_model_pkg.sv tb/wbh_tb.sv scripts/eco_design.py
	rm -rf $(ECO_A_SRC)
	mkdir -p $(ECO_A_SRC)
	cp -r rtl model tb $(ECO_A_SRC)/
	patch -p1 -s -d $(ECO_A_SRC) < eco/eco_a.patch
	python3 scripts/eco_design.py --copy $(ECO_A_SRC) --out $@

eco-a-bench: $(ECO_A_DESIGN)
	DESIGN_JSON=$(ECO_A_DESIGN) BENCH_DIR=$(ECO_A_DIR)/bench tests/run_bench.sh

test-eco-a-bench: $(ECO_A_DESIGN)
	tests/check_eco_a_bench.sh $(ECO_A_SRC) $(ECO_A_DIR)/tests

# the patched RTL synthesized, which sign-off's equiv compares with the revision's netlist
eco-a-synth: $(ECO_A_DESIGN)
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_A_DESIGN) SYNTH_DIR=$(ECO_A_DIR)/synth
