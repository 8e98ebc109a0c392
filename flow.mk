# FLOW SETTINGS
FLOW_DIR ?= build/flow
# Placement and repair give the same result only at the same thread count, so it is fixed here and kept in each
# stage's hash.
FLOW_THREADS = 8
FLOW_CPUS ?= 7-14
FLOW_DESIGN ?= $(if $(wildcard design.json),design.json,$(FLOW_DIR)/stub/design.json)
FLOW_PYTHON ?= python3
FLOW_ROOT := $(abspath .)

FLOW_TOP := $(shell $(FLOW_PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(FLOW_DESIGN))
FLOW_RTL := $(shell $(FLOW_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN))
export FLOW_TOP FLOW_RTL FLOW_ROOT FLOW_THREADS

# The cores stay out of a stage's hash, so taskset goes ahead of the stage script. In make signoff the base's own
# checks, on other cores, ran synthesis and placement again (area-05), two of them at once in one folder.
FLOW_PIN := taskset -c $(FLOW_CPUS)
FLOW_STAGE := $(FLOW_PYTHON) scripts/flow/stage.py
FLOW_TOOL := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
FLOW_OPENROAD := $(FLOW_PIN) $(FLOW_TOOL)
FLOW_SDC := constraints/flow.sdc constraints/func.sdc
FLOW_COMMON := flow/load.tcl flow/settings.tcl $(FLOW_SDC)
FLOW_FAIL := --fail-on '^\[ERROR' --fail-on 'STA-[0-9]+\].*not found'

# SYNTHESIS
# ORFS's own make decides by dates, so a changed input clears the stage folder first.
FLOW_ORFS_DIRS = RESULTS_DIR=$(FLOW_ROOT)/$(FLOW_DIR)/synth LOG_DIR=$(FLOW_ROOT)/$(FLOW_DIR)/synth/logs \
  REPORTS_DIR=$(FLOW_ROOT)/$(FLOW_DIR)/synth/reports OBJECTS_DIR=$(FLOW_ROOT)/$(FLOW_DIR)/synth/objects

.PHONY: flow-synth
flow-synth:
	$(FLOW_PIN) $(FLOW_STAGE) synth --dir $(FLOW_DIR)/synth --clean --timeout 3600 \
	  --inputs $(FLOW_DESIGN) $(FLOW_RTL) flow/config.mk flow/synth.tcl $(FLOW_SDC) \
	  --vars FLOW_TOP FLOW_THREADS --outputs $(FLOW_DIR)/synth/1_synth.odb -- \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	  WORK_HOME=$(FLOW_ROOT)/$(FLOW_DIR)/synth $(FLOW_ORFS_DIRS) synth
	ln -sf 1_synth.odb $(FLOW_DIR)/synth/ace.odb
	ln -sf 1_2_yosys.v $(FLOW_DIR)/synth/ace.v
	grep 'Chip area' $(FLOW_DIR)/synth/reports/synth_stat.txt | tail -1

# PHYSICAL STAGES
# Each stage reads the .odb of the one before it and writes its own, and reruns only when the content of its
# inputs changes.
define flow_stage
.PHONY: flow-$(1)
flow-$(1): flow-$(2)
	FLOW_IN=$(FLOW_DIR)/$(2)/ace.odb FLOW_OUT=$(FLOW_DIR)/$(1)/ace.odb \
	$(FLOW_PIN) $(FLOW_STAGE) $(1) --dir $(FLOW_DIR)/$(1) --timeout $(3) $(FLOW_FAIL) \
	  --inputs $(FLOW_DIR)/$(2)/ace.odb flow/$(1).tcl $(FLOW_COMMON) --vars FLOW_THREADS \
	  --outputs $(FLOW_DIR)/$(1)/ace.odb -- $(FLOW_TOOL) flow/$(1).tcl
endef

$(eval $(call flow_stage,floorplan,synth,900))
$(eval $(call flow_stage,scan_swap,floorplan,900))
$(eval $(call flow_stage,macros,scan_swap,900))
$(eval $(call flow_stage,pins,macros,900))
$(eval $(call flow_stage,grid,pins,900))
$(eval $(call flow_stage,place,grid,2400))
$(eval $(call flow_stage,chains,place,1800))
$(eval $(call flow_stage,resize,chains,1800))
$(eval $(call flow_stage,detail,resize,1800))

.PHONY: flow-placed
flow-placed: flow-detail

# PICTURE
# Registers coloured by unit, other cells grey, macros and pins.
.PHONY: flow-picture
flow-picture: flow-detail
	FLOW_IN=$(FLOW_DIR)/detail/ace.odb FLOW_BOXES=$(FLOW_DIR)/detail/boxes.txt \
	  timeout 600 $(FLOW_OPENROAD) flow/picture.tcl > $(FLOW_DIR)/detail/picture.log 2>&1
	timeout 600 klayout -zz -r flow/picture.py -rd boxes_file=$(FLOW_DIR)/detail/boxes.txt \
	  -rd png_file=$(FLOW_DIR)/detail/ace.png >> $(FLOW_DIR)/detail/picture.log 2>&1
	ls -l $(FLOW_DIR)/detail/ace.png

# CHECKS
# The placed design against the floorplan and scan targets, then signoff's early checks on it.
.PHONY: flow-check flow-check-bad flow-early ci-flow
flow-check: flow-detail
	FLOW_IN=$(FLOW_DIR)/detail/ace.odb timeout 900 $(FLOW_OPENROAD) scripts/check_floorplan.tcl \
	  2>&1 | tee $(FLOW_DIR)/detail/check_floorplan.log
	grep -q 'FLOORPLAN CHECK PASSED' $(FLOW_DIR)/detail/check_floorplan.log

# The check must reject a database with a turned macro, and one filled over 48%.
flow-check-bad: flow-detail
	mkdir -p $(FLOW_DIR)/check_bad
	FLOW_IN=$(FLOW_DIR)/detail/ace.odb FLOW_OUT=$(FLOW_DIR)/check_bad/ace.odb \
	  timeout 600 $(FLOW_OPENROAD) tests/cases/floorplan_turned_macro.tcl > $(FLOW_DIR)/check_bad/turn.log 2>&1
	! FLOW_IN=$(FLOW_DIR)/check_bad/ace.odb timeout 900 $(FLOW_OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/check_bad/check_floorplan.log 2>&1
	grep 'FAIL .*u_mem_aperture.* is placed R90' $(FLOW_DIR)/check_bad/check_floorplan.log
	FLOW_IN=$(FLOW_DIR)/detail/ace.odb FLOW_OUT=$(FLOW_DIR)/check_bad/over.odb \
	  timeout 600 $(FLOW_OPENROAD) tests/cases/floorplan_over_utilization.tcl > $(FLOW_DIR)/check_bad/over.log 2>&1
	! FLOW_IN=$(FLOW_DIR)/check_bad/over.odb timeout 900 $(FLOW_OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/check_bad/check_over.log 2>&1
	grep 'FAIL utilization .*allowed 42% to 48%' $(FLOW_DIR)/check_bad/check_over.log

flow-early: flow-detail
	timeout 1800 signoff run signoff/ace.toml --early $(FLOW_DIR)/detail/ace.odb --out $(FLOW_DIR)/early

ci-flow: flow-check flow-check-bad flow-early
