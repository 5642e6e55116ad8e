include tools/tools.mk
include flow/config.mk

.PHONY: all FORCE
all: synth place picture check-floorplan

# layout stages
# A stage runs again only when the content of its script, the settings or its inputs changes.
define stage
$(FLOW_DIR)/stamps/$(1).sha256: FORCE | $(3)
	@mkdir -p $$(@D)
	@sha256sum flow/$(1).tcl $(FLOW_COMMON) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/$(2).odb: $(FLOW_DIR)/stamps/$(1).sha256
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@start=$$$$(date +%s); \
	FLOW_DIR=$(FLOW_DIR) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) THREADS=$(PNR_THREADS) \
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

# early global route of the placed design, for congestion only
$(eval $(call stage,congestion,8_congestion,$(FLOW_DIR)/7_place.odb))

# picture of the placed layout (generated, committed with flow/picture.tcl)
$(FLOW_DIR)/stamps/picture.sha256: FORCE | $(FLOW_DIR)/7_place.odb
	@mkdir -p $(@D)
	@sha256sum flow/picture.tcl $(FLOW_DIR)/7_place.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PICTURE): $(FLOW_DIR)/stamps/picture.sha256
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/7_place.def PICTURE_PNG=$@ \
	openroad -exit -no_init -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

.PHONY: picture
picture: $(PICTURE)

# floorplan and scan targets on the placed design
.PHONY: check-floorplan
check-floorplan: $(FLOW_DIR)/7_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/7_place.def --chains $(FLOW_DIR)/scan_chains.txt \
	    --settings flow/config.tcl

.PHONY: test-check-floorplan
test-check-floorplan: $(FLOW_DIR)/7_place.odb
	tests/check_floorplan.sh $(FLOW_DIR)

# checks on every landing
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/wbh.toml

.PHONY: ci bench function early model
ci: function place early check-floorplan test-check-floorplan equivalence

bench:
	tests/run_bench.sh

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench --out build/signoff/function

early: $(FLOW_DIR)/7_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/7_place.def --out build/signoff/early

# protocol models, outside continuous integration
model:
	model/murphi/run.sh
