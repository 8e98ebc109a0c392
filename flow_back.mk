# BACK END SETTINGS
BACK_DIR ?= build/flow_back
# Twelve threads on cores 3 to 14 while the base runs alone; make signoff keeps cores 0 to 2 for the proof and the
# power-up runs. Detailed routing gives the same result only at the same thread count, so it is fixed here.
BACK_THREADS = 12
BACK_CPUS ?= 3-14
BACK_START ?= $(FLOW_DIR)/detail/ace.odb
BACK_START_RULE := $(if $(filter $(FLOW_DIR)/detail/ace.odb,$(BACK_START)),flow-detail)

BACK_OPENROAD := openroad -no_init -no_splash -exit
BACK_ENV := FLOW_THREADS=$(BACK_THREADS) FLOW_ROOT=$(FLOW_ROOT)
BACK_PIN := taskset -c $(BACK_CPUS)

# CLOCK TREE AND ROUTING
# Same stage rule as the placement stages, on the back end's own folders and cores. The thread count and the cores
# stay out of the stage's hash, since they don't change the result.
define back_stage
.PHONY: flow-$(1)
flow-$(1): $(2)
	$(BACK_ENV) FLOW_IN=$(3) FLOW_OUT=$(BACK_DIR)/$(1)/ace.odb \
	$(BACK_PIN) $(FLOW_STAGE) $(1) --dir $(BACK_DIR)/$(1) --timeout $(5) $(FLOW_FAIL) \
	  --inputs $(3) flow/$(4).tcl flow/back.tcl scripts/clock_report.tcl $(FLOW_COMMON) $(6) --vars FLOW_THREADS \
	  --outputs $(BACK_DIR)/$(1)/ace.odb -- $(BACK_OPENROAD) flow/$(4).tcl
endef

$(eval $(call back_stage,cts,$(BACK_START_RULE),$(BACK_START),cts,5400,))
$(eval $(call back_stage,groute,flow-cts,$(BACK_DIR)/cts/ace.odb,groute,3600,))
$(eval $(call back_stage,droute,flow-groute,$(BACK_DIR)/groute/ace.odb,droute,14400,))
$(eval $(call back_stage,repair,flow-droute,$(BACK_DIR)/droute/ace.odb,repair,7200,flow/extract.tcl))

$(eval $(call back_stage,close,flow-repair,$(BACK_DIR)/repair/ace.odb,close,14400,flow/extract.tcl \
  flow/eco_slack.tcl flow/eco_common.tcl))
$(eval $(call back_stage,trim,flow-close,$(BACK_DIR)/close/ace.odb,trim,7200,flow/extract.tcl \
  flow/eco_slack.tcl flow/eco_common.tcl))

# The fix stage buffers the weak drivers of long wires on the last failing paths, with no repair, and routes only
# their nets again (flow/fix.tcl).
$(eval $(call back_stage,fix,flow-trim,$(BACK_DIR)/trim/ace.odb,fix,7200,flow/extract.tcl \
  flow/eco_slack.tcl flow/eco_common.tcl))

# The final stage takes the last round on the routed database, or with FINAL_FROM=trim, close, repair or droute an
# earlier one as it stands.
FINAL_FROM ?= fix
$(eval $(call back_stage,final,flow-$(FINAL_FROM),$(BACK_DIR)/$(FINAL_FROM)/ace.odb,finish,3600,flow/stream.py))

# PICTURE
# Routing layers of the final GDS, for the run records.
.PHONY: flow-final-picture
flow-final-picture: flow-final
	timeout 900 $(BACK_PIN) klayout -zz -r flow/layout_picture.py -rd gds_file=$(BACK_DIR)/final/ace.gds \
	  -rd png_file=$(BACK_DIR)/final/ace.png

# SIGN-OFF
# The whole run, on the final database and GDS that signoff/ace.toml names. make signoff runs it on cores 8-14
# beside both ECO rounds; alone it takes every core.
SIGNOFF_CPUS ?= 0-14
SIGNOFF_FLAGS ?= --record
.PHONY: flow-signoff
flow-signoff: flow-final
	timeout 14400 taskset -c $(SIGNOFF_CPUS) $(SIGNOFF) run signoff/ace.toml -j $(call cpu_count,$(SIGNOFF_CPUS)) \
	  $(SIGNOFF_FLAGS) --out $(BACK_DIR)/signoff

# HAND-OFF VIEWS
# The views take a final database as it stands and never start the back end or an ECO, so that they can be written
# from a database kept elsewhere. VIEWS_SRC names the database: base (BACK_DIR/final), eco1 or eco2
# (VIEWS_ECO_DIR/ecoN/final). `make flow-final views` builds the base and its views.
VIEWS_SRC ?= base
VIEWS_ECO_DIR ?= build/eco
VIEWS_FROM := $(if $(filter base,$(VIEWS_SRC)),$(BACK_DIR),$(if $(filter eco1 eco2,$(VIEWS_SRC)),$(VIEWS_ECO_DIR)/$(VIEWS_SRC)))
$(if $(VIEWS_FROM),,$(error VIEWS_SRC must be base, eco1 or eco2, not '$(VIEWS_SRC)'))
VIEWS_DIR ?= $(VIEWS_FROM)/views
VIEWS_ODB := $(VIEWS_FROM)/final/ace.odb
VIEWS_GDS := $(VIEWS_FROM)/final/ace.gds
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_FILES := ace.gds ace.lef ace.v ace_pg.v ace_func.sdc ace_shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),ace_$(corner).lib ace_$(corner).spef)
VIEWS_CHECK = $(PYTHON) scripts/check_views.py $(1) --files $(VIEWS_FILES) --corners $(VIEWS_CORNERS)

# One session per corner, each rerun only when the content of its inputs changes. The typical session also writes
# the abstract and the netlists.
define view_corner
.PHONY: views-$(1)
views-$(1):
	$(BACK_ENV) FLOW_IN=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_DIR)/$(1) VIEWS_CORNER=$(2) \
	$(BACK_PIN) $(FLOW_STAGE) views_$(1) --dir $(VIEWS_DIR)/$(1) --timeout 3600 $(FLOW_FAIL) \
	  --inputs $(VIEWS_ODB) flow/views.tcl flow/model_repair.tcl flow/back.tcl scripts/clock_report.tcl $(FLOW_COMMON) \
	  --vars VIEWS_CORNER --outputs $(VIEWS_DIR)/ace_$(2).lib $(VIEWS_DIR)/ace_$(2).spef $(3) \
	  -- $(BACK_OPENROAD) flow/views.tcl
endef

$(eval $(call view_corner,slow,slow_1p08V_125C,))
$(eval $(call view_corner,typ,typ_1p20V_25C,$(VIEWS_DIR)/ace.lef $(VIEWS_DIR)/ace.v $(VIEWS_DIR)/ace_pg.v))
$(eval $(call view_corner,fast,fast_1p32V_m40C,))

# Each mode's SDC as read on this database's tree, with the slow and fast parasitics of the corner sessions.
define view_mode
.PHONY: views-$(1)
views-$(1): views-slow views-fast
	$(BACK_ENV) FLOW_IN=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$(1) \
	$(BACK_PIN) $(FLOW_STAGE) views_$(1) --dir $(VIEWS_DIR)/$(1) --timeout 3600 $(FLOW_FAIL) \
	  --inputs $(VIEWS_ODB) $(VIEWS_DIR)/ace_slow_1p08V_125C.spef $(VIEWS_DIR)/ace_fast_1p32V_m40C.spef \
	    flow/views_sdc.tcl constraints/$(1).sdc $(FLOW_COMMON) \
	  --vars VIEWS_MODE --outputs $(VIEWS_DIR)/ace_$(1).sdc -- $(BACK_OPENROAD) flow/views_sdc.tcl
endef

$(eval $(call view_mode,func))
$(eval $(call view_mode,shift))

.PHONY: views-gds
views-gds:
	test -s $(VIEWS_GDS) || { echo "views: no GDS at $(VIEWS_GDS)"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/ace.gds

.PHONY: views
views: views-slow views-typ views-fast views-func views-shift views-gds
	$(call VIEWS_CHECK,$(VIEWS_DIR))

# VIEWS CHECK
# Every view present and non-empty, and the Liberty models in corner order.
.PHONY: views-check views-check-bad handoff
views-check:
	$(call VIEWS_CHECK,$(VIEWS_DIR))

# A fast model written with the slow corner loaded as well must fail the check. The other views are links to the
# good ones, so the good views are written and checked first (make signoff starts both under -j).
VIEWS_BAD_DIR ?= build/views_bad

views-check-bad: views
	rm -rf $(VIEWS_BAD_DIR) && mkdir -p $(VIEWS_BAD_DIR)
	for file in $(VIEWS_FILES); do ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_BAD_DIR)/$$file; done
	rm $(VIEWS_BAD_DIR)/ace_fast_1p32V_m40C.lib
	$(BACK_ENV) FLOW_IN=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_BAD_LIB=$(VIEWS_BAD_DIR)/ace_fast_1p32V_m40C.lib \
	  timeout 3600 $(BACK_PIN) $(BACK_OPENROAD) tests/cases/views_fast_with_slow.tcl > $(VIEWS_BAD_DIR)/write.log 2>&1
	! $(call VIEWS_CHECK,$(VIEWS_BAD_DIR)) > $(VIEWS_BAD_DIR)/check.log 2>&1
	cat $(VIEWS_BAD_DIR)/check.log
	grep -q 'FAIL clock-to-output .*fast_1p32V_m40C.* not below typ_1p20V_25C' $(VIEWS_BAD_DIR)/check.log

# The views of all three databases.
handoff:
	$(MAKE) views VIEWS_SRC=base
	$(MAKE) views VIEWS_SRC=eco1
	$(MAKE) views VIEWS_SRC=eco2
