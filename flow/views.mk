# hand-off views of a routed database folder, one folder of views for each

VIEW_CORNERS = slow fast
VIEW_MODES = func shift
VIEW_FILES = wbh.gds wbh.lef wbh.v $(foreach corner,$(VIEW_CORNERS),wbh_$(corner).lib wbh_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),wbh_$(mode).sdc) wbh_spares.csv
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

VIEWS_DB_DIR ?= $(FLOW_DIR)
VIEWS_DIR ?= $(VIEWS_DB_DIR)/views
ECO_A_VIEWS_DB_DIR ?= $(ECO_A_DIR)
ECO_A_VIEWS_DIR ?= $(ECO_A_VIEWS_DB_DIR)/views
ECO_B_VIEWS_DB_DIR ?= $(ECO_B_DIR)
ECO_B_VIEWS_DIR ?= $(ECO_B_VIEWS_DB_DIR)/views

# $(call views,TARGET,DATABASE_DIR,VIEWS_DIR)
# Liberty and SPEF come from one session a corner, then each mode's SDC from a session with both corners.
define views
$(3)/wbh_%.lib $(3)/wbh_%.spef: $(2)/final.odb flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(3)/logs
	FLOW_DIR=$(2) VIEWS_DIR=$(3) FUNC_SDC=$(FUNC_SDC) THREADS=$(PNR_THREADS) VIEW_CORNER=$$* \
	$(PNR_RUN) -log $(3)/logs/corner_$$*.log flow/views.tcl > /dev/null || { tail -n 20 $(3)/logs/corner_$$*.log; exit 1; }

$(3)/wbh_%.sdc: $(FUNC_SDC) $(SHIFT_SDC) $(foreach corner,$(VIEW_CORNERS),$(3)/wbh_$(corner).spef) flow/views_mode.tcl \
    $(FLOW_COMMON)
	@mkdir -p $(3)/logs
	FLOW_DIR=$(2) VIEWS_DIR=$(3) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(PNR_THREADS) VIEW_MODE=$$* \
	$(PNR_RUN) -log $(3)/logs/mode_$$*.log flow/views_mode.tcl > /dev/null || { tail -n 20 $(3)/logs/mode_$$*.log; exit 1; }

$(3)/wbh.lef $(3)/wbh.v: $(3)/wbh_func.sdc ;

$(3)/wbh.gds: $(2)/final.gds
	@mkdir -p $(3)
	cp $$< $$@

$(3)/wbh_spares.csv: $(2)/final.def scripts/spare_map.py
	@mkdir -p $(3)
	python3 scripts/spare_map.py --def $(2)/final.def --settings $(FLOW_CONFIG) --out $$@

.PHONY: $(1)
$(1): $(addprefix $(3)/,$(VIEW_FILES))
	$(VIEWS_PYTHON) scripts/check_views.py --views $(3) --def $(2)/final.def --limits $(LIMITS_TOML) \
	    --report $(3)/check_views.rpt
endef

$(eval $(call views,views,$(VIEWS_DB_DIR),$(VIEWS_DIR)))
$(eval $(call views,eco-a-views,$(ECO_A_VIEWS_DB_DIR),$(ECO_A_VIEWS_DIR)))
$(eval $(call views,eco-b-views,$(ECO_B_VIEWS_DB_DIR),$(ECO_B_VIEWS_DIR)))

# the views check must fail on views that claim what they are not
.PHONY: test-check-views
test-check-views: views
	VIEWS_PYTHON=$(VIEWS_PYTHON) VIEWS_LIMITS=$(LIMITS_TOML) VIEWS_SETTINGS=$(FLOW_CONFIG) \
	    tests/check_views.sh $(VIEWS_DB_DIR) $(VIEWS_DIR) $(VIEWS_DIR)/tests

# the base's spare map for the integration notes (generated, committed with scripts/spare_map.py)
.PHONY: spare-map
spare-map: $(VIEWS_DB_DIR)/final.def
	python3 scripts/spare_map.py --def $(VIEWS_DB_DIR)/final.def --out doc/wbh_spares.csv
