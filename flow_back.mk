# BACK END SETTINGS
BACK_DIR ?= build/flow_back
BACK_THREADS = 8
BACK_CPUS ?= 7-14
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

$(eval $(call back_stage,cts,$(BACK_START_RULE),$(BACK_START),cts,3600,))
$(eval $(call back_stage,groute,flow-cts,$(BACK_DIR)/cts/ace.odb,groute,3600,))
$(eval $(call back_stage,droute,flow-groute,$(BACK_DIR)/groute/ace.odb,droute,14400,))
$(eval $(call back_stage,repair,flow-droute,$(BACK_DIR)/droute/ace.odb,repair,7200,flow/extract.tcl))

# The final stage takes the repair on the extracted layout, or with FINAL_FROM=droute the detailed route as it
# stands.
FINAL_FROM ?= repair
$(eval $(call back_stage,final,flow-$(FINAL_FROM),$(BACK_DIR)/$(FINAL_FROM)/ace.odb,finish,3600,flow/stream.py))

# PICTURE
# Routing layers of the final GDS, for the run records.
.PHONY: flow-final-picture
flow-final-picture: flow-final
	timeout 900 $(BACK_PIN) klayout -zz -r flow/layout_picture.py -rd gds_file=$(BACK_DIR)/final/ace.gds \
	  -rd png_file=$(BACK_DIR)/final/ace.png

# SIGN-OFF
# The whole run, on the final database and GDS that signoff/ace.toml names.
.PHONY: flow-signoff
flow-signoff: flow-final
	timeout 14400 taskset -c 0-14 $(SIGNOFF) run signoff/ace.toml -j 14 --record --out $(BACK_DIR)/signoff

# HAND-OFF VIEWS
# The views take the final database as it stands and never start the back end, so that they can be written from a
# database kept elsewhere (BACK_DIR). `make flow-final views` builds both.
VIEWS_DIR ?= $(BACK_DIR)/views
VIEWS_ODB := $(BACK_DIR)/final/ace.odb

# One session per corner, each rerun only when the content of its inputs changes. The typical session also writes
# the abstract and the netlists.
define view_corner
.PHONY: views-$(1)
views-$(1): $(VIEWS_ODB)
	$(BACK_ENV) FLOW_IN=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$(2) \
	$(BACK_PIN) $(FLOW_STAGE) views_$(1) --dir $(VIEWS_DIR)/$(1) --timeout 3600 $(FLOW_FAIL) \
	  --inputs $(VIEWS_ODB) flow/views.tcl flow/back.tcl scripts/clock_report.tcl $(FLOW_COMMON) \
	  --vars VIEWS_CORNER --outputs $(VIEWS_DIR)/ace_$(2).lib $(VIEWS_DIR)/ace_$(2).spef $(3) \
	  -- $(BACK_OPENROAD) flow/views.tcl
endef

$(eval $(call view_corner,slow,slow_1p08V_125C,))
$(eval $(call view_corner,typ,typ_1p20V_25C,$(VIEWS_DIR)/ace.lef $(VIEWS_DIR)/ace.v $(VIEWS_DIR)/ace_pg.v))
$(eval $(call view_corner,fast,fast_1p32V_m40C,))

$(VIEWS_DIR)/ace.gds: $(BACK_DIR)/final/ace.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/ace_%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

.PHONY: views
views: views-slow views-typ views-fast $(VIEWS_DIR)/ace.gds $(VIEWS_DIR)/ace_func.sdc $(VIEWS_DIR)/ace_shift.sdc
	ls -l $(VIEWS_DIR)
