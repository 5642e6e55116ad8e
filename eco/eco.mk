# metal-only revisions of the routed base layout $(FLOW_DIR)/final.odb, each in its own folder under ECO_DIR, with
# the RTL of DESIGN_JSON patched

ECO_DIR ?= build/eco
ECO_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_SPARE_LIMIT = 30

# ECO A: probe issue threshold of 12 free credits
ECO_A_DIR = $(ECO_DIR)/eco_a
ECO_A_SRC = $(ECO_A_DIR)/src
ECO_A_DESIGN = $(ECO_A_SRC)/design.json

.PHONY: eco-a eco-a-bench test-eco-a-bench eco-a-synth eco-a-checks eco-a-def eco-a-xor eco-a-timing eco-a-equivalence \
    test-eco-a-checks signoff-eco-a

# patched copy of the RTL, model and testbench
$(ECO_A_DESIGN): eco/eco_a.patch $(DESIGN_JSON) $(DESIGN_RTL) model/wbh_model_pkg.sv tb/wbh_tb.sv scripts/eco_design.py
	rm -rf $(ECO_A_SRC)
	mkdir -p $(ECO_A_SRC)
	cp -r rtl model tb $(ECO_A_SRC)/
	patch -p1 -s -d $(ECO_A_SRC) < eco/eco_a.patch
	python3 scripts/eco_design.py --design $(DESIGN_JSON) --copy $(ECO_A_SRC) --out $@

eco-a-bench: $(ECO_A_DESIGN)
	DESIGN_JSON=$(ECO_A_DESIGN) BENCH_DIR=$(ECO_A_DIR)/bench tests/run_bench.sh

test-eco-a-bench: $(ECO_A_DESIGN)
	DESIGN_JSON=$(DESIGN_JSON) tests/check_eco_a_bench.sh $(ECO_A_SRC) $(ECO_A_DIR)/tests

# the patched RTL synthesized, which sign-off's equiv compares with the revision's netlist
eco-a-synth: $(ECO_A_DESIGN)
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_A_DESIGN) SYNTH_DIR=$(ECO_A_DIR)/synth

# the change on a copy of the base database
$(ECO_A_DIR)/final.odb: PNR_THREADS = 4
$(ECO_A_DIR)/final.odb: $(FLOW_DIR)/final.odb flow/eco_a.tcl flow/eco_credit.tcl flow/eco_common.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO_A_DIR)/logs
	FLOW_DIR=$(FLOW_DIR) ECO_DIR=$(ECO_A_DIR) FUNC_SDC=$(FUNC_SDC) THREADS=$(PNR_THREADS) PNR_SETUP=$(PNR_SETUP) \
	$(PNR_RUN) -log $(ECO_A_DIR)/logs/eco_a.log flow/eco_a.tcl > /dev/null || { tail -n 20 $(ECO_A_DIR)/logs/eco_a.log; exit 1; }
	@cat $(ECO_A_DIR)/reports/eco_summary.rpt

$(ECO_A_DIR)/final.def $(ECO_A_DIR)/final.v $(ECO_A_DIR)/final.spef: $(ECO_A_DIR)/final.odb ;

$(ECO_A_DIR)/final.gds: $(ECO_A_DIR)/final.odb flow/stream.py flow/settings.py
	python3 flow/stream.py --def $(ECO_A_DIR)/final.def --settings $(FLOW_CONFIG) --out $@ \
	    > $(ECO_A_DIR)/logs/stream.log 2>&1 || { tail -n 20 $(ECO_A_DIR)/logs/stream.log; exit 1; }

eco-a: $(ECO_A_DIR)/final.gds

# placement, spare use and the layers below M1 against the base, and the netlist against the patched RTL
eco-a-checks: eco-a-def eco-a-xor eco-a-timing eco-a-equivalence

eco-a-def: $(ECO_A_DIR)/final.odb
	python3 scripts/check_eco_def.py --base $(FLOW_DIR)/final.def --eco $(ECO_A_DIR)/final.def \
	    --max-spares $(ECO_SPARE_LIMIT) --report $(ECO_A_DIR)/reports/eco_def.rpt

eco-a-xor: $(ECO_A_DIR)/final.gds $(FLOW_DIR)/final.gds
	$(ECO_PYTHON) scripts/check_eco_xor.py --base $(FLOW_DIR)/final.gds --eco $(ECO_A_DIR)/final.gds \
	    --settings $(FLOW_CONFIG) --report $(ECO_A_DIR)/reports/eco_xor.rpt

# setup and hold in the flow's own timing, and no path outside the change below the base's worst
eco-a-timing: $(ECO_A_DIR)/final.odb
	python3 scripts/check_eco_timing.py --base $(FLOW_DIR)/reports/final_summary.rpt \
	    --eco $(ECO_A_DIR)/reports/final_summary.rpt --report $(ECO_A_DIR)/reports/eco_timing.rpt

# The patched RTL's synthesis guides the proof. With the base synthesis as guide the check ended without an
# answer. The router's repair takes SLVT cells, which synthesis does not use, so their libraries are added.
eco-a-equivalence: EQ_LIBRARY_LIST = $(ECO_A_DIR)/eq_libraries.txt
eco-a-equivalence: EQ_DESIGN = $(ECO_A_DESIGN)
eco-a-equivalence: $(ECO_A_DIR)/final.odb eco-a-synth
	{ grep -v fakeram $(ECO_A_DIR)/synth/libraries.txt; grep -v fakeram $(ECO_A_DIR)/synth/libraries.txt | \
	  sed -n 's/_LVT_/_SLVT_/p'; grep fakeram $(ECO_A_DIR)/synth/libraries.txt; } > $(EQ_LIBRARY_LIST)
	$(EQ_RUN) $(ECO_A_DIR)/final.v $(ECO_A_DIR)/synth/stages $(ECO_A_DIR)/equivalence

test-eco-a-checks: $(ECO_A_DIR)/final.gds $(FLOW_DIR)/final.gds
	tests/check_eco_def.sh $(FLOW_DIR) $(ECO_A_DIR) $(ECO_A_DIR)/tests
	ECO_PYTHON=$(ECO_PYTHON) tests/check_eco_xor.sh $(FLOW_DIR) $(ECO_A_DIR) $(ECO_A_DIR)/tests
	tests/check_eco_timing.sh $(FLOW_DIR) $(ECO_A_DIR) $(ECO_A_DIR)/tests

# whole sign-off of the revision, timed into signoff_a.time beside its folder
signoff-eco-a: $(ECO_A_DIR)/final.gds eco-a-synth
	$(call timed,$(ECO_DIR)/signoff_a.time,$(SIGNOFF) run $(SIGNOFF_CONFIG) -D rev=eco_a -D design=$(ECO_A_DESIGN) \
	    -D synth=$(ECO_A_DIR)/synth -D flow=$(ECO_A_DIR) -D base=$(FLOW_DIR) -j $(ECO_A_SIGNOFF_JOBS) \
	    $(SIGNOFF_RECORD) --out $(ECO_DIR)/signoff_a)

# ECO B: a read-for-ownership snoop squashes as an invalidation does, on the database that ECO A leaves
ECO_B_DIR = $(ECO_DIR)/eco_b
ECO_B_SRC = $(ECO_B_DIR)/src
ECO_B_DESIGN = $(ECO_B_SRC)/design.json

.PHONY: eco-b eco-b-bench test-eco-b-bench eco-b-synth eco-b-checks eco-b-def eco-b-xor eco-b-timing eco-b-equivalence \
    test-eco-b-checks signoff-eco-b

$(ECO_B_DESIGN): eco/eco_a.patch eco/eco_b.patch $(DESIGN_JSON) $(DESIGN_RTL) model/wbh_model_pkg.sv tb/wbh_tb.sv \
    scripts/eco_design.py
	rm -rf $(ECO_B_SRC)
	mkdir -p $(ECO_B_SRC)
	cp -r rtl model tb $(ECO_B_SRC)/
	patch -p1 -s -d $(ECO_B_SRC) < eco/eco_a.patch
	patch -p1 -s -d $(ECO_B_SRC) < eco/eco_b.patch
	python3 scripts/eco_design.py --design $(DESIGN_JSON) --copy $(ECO_B_SRC) --out $@

eco-b-bench: $(ECO_B_DESIGN)
	DESIGN_JSON=$(ECO_B_DESIGN) BENCH_DIR=$(ECO_B_DIR)/bench tests/run_bench.sh

test-eco-b-bench: $(ECO_B_DESIGN) $(ECO_A_DESIGN)
	DESIGN_JSON=$(DESIGN_JSON) tests/check_eco_b_bench.sh $(ECO_B_SRC) $(ECO_A_SRC) $(ECO_B_DIR)/tests

eco-b-synth: $(ECO_B_DESIGN)
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_B_DESIGN) SYNTH_DIR=$(ECO_B_DIR)/synth

$(ECO_B_DIR)/final.odb: PNR_THREADS = 4
$(ECO_B_DIR)/final.odb: $(ECO_A_DIR)/final.odb flow/eco_b.tcl flow/eco_snoop.tcl flow/eco_common.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO_B_DIR)/logs
	FLOW_DIR=$(ECO_A_DIR) ECO_DIR=$(ECO_B_DIR) FUNC_SDC=$(FUNC_SDC) THREADS=$(PNR_THREADS) PNR_SETUP=$(PNR_SETUP) \
	$(PNR_RUN) -log $(ECO_B_DIR)/logs/eco_b.log flow/eco_b.tcl > /dev/null || { tail -n 20 $(ECO_B_DIR)/logs/eco_b.log; exit 1; }
	@cat $(ECO_B_DIR)/reports/eco_summary.rpt

$(ECO_B_DIR)/final.def $(ECO_B_DIR)/final.v $(ECO_B_DIR)/final.spef: $(ECO_B_DIR)/final.odb ;

$(ECO_B_DIR)/final.gds: $(ECO_B_DIR)/final.odb flow/stream.py flow/settings.py
	python3 flow/stream.py --def $(ECO_B_DIR)/final.def --settings $(FLOW_CONFIG) --out $@ \
	    > $(ECO_B_DIR)/logs/stream.log 2>&1 || { tail -n 20 $(ECO_B_DIR)/logs/stream.log; exit 1; }

eco-b: $(ECO_B_DIR)/final.gds

eco-b-checks: eco-b-def eco-b-xor eco-b-timing eco-b-equivalence

# the change alone against ECO A, then both changes against the base, which may use the spares of both
eco-b-def: $(ECO_B_DIR)/final.odb
	python3 scripts/check_eco_def.py --base $(ECO_A_DIR)/final.def --eco $(ECO_B_DIR)/final.def \
	    --max-spares $(ECO_SPARE_LIMIT) --report $(ECO_B_DIR)/reports/eco_def.rpt
	python3 scripts/check_eco_def.py --base $(FLOW_DIR)/final.def --eco $(ECO_B_DIR)/final.def \
	    --max-spares $$(( 2 * $(ECO_SPARE_LIMIT) )) --report $(ECO_B_DIR)/reports/eco_def_base.rpt

eco-b-xor: $(ECO_B_DIR)/final.gds $(FLOW_DIR)/final.gds
	$(ECO_PYTHON) scripts/check_eco_xor.py --base $(FLOW_DIR)/final.gds --eco $(ECO_B_DIR)/final.gds \
	    --settings $(FLOW_CONFIG) --report $(ECO_B_DIR)/reports/eco_xor.rpt

eco-b-timing: $(ECO_B_DIR)/final.odb
	python3 scripts/check_eco_timing.py --base $(FLOW_DIR)/reports/final_summary.rpt \
	    --eco $(ECO_B_DIR)/reports/final_summary.rpt --report $(ECO_B_DIR)/reports/eco_timing.rpt

eco-b-equivalence: EQ_LIBRARY_LIST = $(ECO_B_DIR)/eq_libraries.txt
eco-b-equivalence: EQ_DESIGN = $(ECO_B_DESIGN)
eco-b-equivalence: $(ECO_B_DIR)/final.odb eco-b-synth
	{ grep -v fakeram $(ECO_B_DIR)/synth/libraries.txt; grep -v fakeram $(ECO_B_DIR)/synth/libraries.txt | \
	  sed -n 's/_LVT_/_SLVT_/p'; grep fakeram $(ECO_B_DIR)/synth/libraries.txt; } > $(EQ_LIBRARY_LIST)
	$(EQ_RUN) $(ECO_B_DIR)/final.v $(ECO_B_DIR)/synth/stages $(ECO_B_DIR)/equivalence

test-eco-b-checks: $(ECO_B_DIR)/final.gds $(FLOW_DIR)/final.gds
	tests/check_eco_def.sh $(ECO_A_DIR) $(ECO_B_DIR) $(ECO_B_DIR)/tests
	ECO_PYTHON=$(ECO_PYTHON) tests/check_eco_xor.sh $(FLOW_DIR) $(ECO_B_DIR) $(ECO_B_DIR)/tests
	tests/check_eco_timing.sh $(FLOW_DIR) $(ECO_B_DIR) $(ECO_B_DIR)/tests

signoff-eco-b: $(ECO_B_DIR)/final.gds eco-b-synth
	$(call timed,$(ECO_DIR)/signoff_b.time,$(SIGNOFF) run $(SIGNOFF_CONFIG) -D rev=eco_b -D design=$(ECO_B_DESIGN) \
	    -D synth=$(ECO_B_DIR)/synth -D flow=$(ECO_B_DIR) -D base=$(FLOW_DIR) -j $(ECO_B_SIGNOFF_JOBS) \
	    $(SIGNOFF_RECORD) --out $(ECO_DIR)/signoff_b)

# setup margins of the snoop decode and the credit compare on the base, with each change made and its spares moved,
# on estimated wires
.PHONY: eco-margins
eco-margins: $(ECO_DIR)/margins/reports/margins.rpt

$(ECO_DIR)/margins/reports/margins.rpt: PNR_THREADS = 4
$(ECO_DIR)/margins/reports/margins.rpt: $(FLOW_DIR)/final.odb flow/eco_margins.tcl flow/eco_snoop.tcl flow/eco_common.tcl \
    flow/eco_credit.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO_DIR)/margins/logs
	FLOW_DIR=$(FLOW_DIR) ECO_DIR=$(ECO_DIR)/margins FUNC_SDC=$(FUNC_SDC) THREADS=$(PNR_THREADS) PNR_SETUP=$(PNR_SETUP) \
	$(PNR_RUN) -log $(ECO_DIR)/margins/logs/margins.log flow/eco_margins.tcl > /dev/null || \
	    { tail -n 20 $(ECO_DIR)/margins/logs/margins.log; exit 1; }
	@cat $@
