# ECO SETTINGS
# One round per ECO (eco1, eco2), each on a copy of the base's final database. ECO_SRC is the patched copy of the
# project that eco-src writes.
ECO ?= eco1
ECO_DIR = build/eco/$(ECO)
ECO_SRC ?= $(ECO_DIR)/src
ECO_SRC_RULE = $(if $(filter $(ECO_DIR)/src,$(ECO_SRC)),eco-src)
ECO_BASE ?= $(BACK_DIR)/final/ace.odb

ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell $(FLOW_PYTHON) -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json 2>/dev/null))

# CORES
# Each ECO has cores of its own, so that both rounds can run side by side: ECO 1 four and ECO 2 seven, because in
# make signoff ECO 2's round and sign-off run come first and ECO 1's sign-off run waits for them. Both lie inside the
# base's back end (BACK_CPUS), so the ECOs run once the base's final database is written.
ECO_THREADS ?= $(if $(filter eco2,$(ECO)),7,4)
ECO_CPUS ?= $(if $(filter eco2,$(ECO)),4-10,0-3)
ECO_ENV = FLOW_THREADS=$(ECO_THREADS) FLOW_ROOT=$(FLOW_ROOT)
ECO_PIN = taskset -c $(ECO_CPUS)
# The sign-off run takes the ECO's cores unless it is given others (make signoff gives it seven, once the base's
# run has ended).
ECO_SIGNOFF_CPUS ?= $(ECO_CPUS)

# SYNTHESIS
# The patched RTL through the base's own synthesis script and settings. Only the source files change.
ECO_ORFS_DIRS = RESULTS_DIR=$(FLOW_ROOT)/$(ECO_DIR)/synth LOG_DIR=$(FLOW_ROOT)/$(ECO_DIR)/synth/logs \
  REPORTS_DIR=$(FLOW_ROOT)/$(ECO_DIR)/synth/reports OBJECTS_DIR=$(FLOW_ROOT)/$(ECO_DIR)/synth/objects

.PHONY: eco-synth
eco-synth: $(ECO_SRC_RULE)
	$(ECO_PIN) $(FLOW_STAGE) eco_synth --dir $(ECO_DIR)/synth --clean --timeout 3600 \
	  --inputs $(ECO_SRC)/design.json $(ECO_RTL) flow/config.mk flow/synth.tcl $(FLOW_SDC) \
	  --vars FLOW_TOP FLOW_THREADS --outputs $(ECO_DIR)/synth/1_2_yosys.v -- \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	  WORK_HOME=$(FLOW_ROOT)/$(ECO_DIR)/synth $(ECO_ORFS_DIRS) VERILOG_FILES="$(abspath $(ECO_RTL))" synth
	ln -sf 1_2_yosys.v $(ECO_DIR)/synth/ace.v
	grep 'Chip area' $(ECO_DIR)/synth/reports/synth_stat.txt | tail -1

# BASE NETLIST
# The routed base as the patch script reads it: instances, pins, nets and ports, with each instance's place.
ECO_MACROS = $(shell $(FLOW_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' \
  $(FLOW_DESIGN))
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MACRO_LIBERTY = $(foreach m,$(ECO_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

.PHONY: eco-dump
eco-dump:
	$(ECO_ENV) FLOW_IN=$(ECO_BASE) ECO_DUMP=$(ECO_DIR)/dump/base.txt ECO_DEF=$(ECO_DIR)/dump/base.def \
	$(ECO_PIN) $(FLOW_STAGE) eco_dump --dir $(ECO_DIR)/dump --timeout 1800 $(FLOW_FAIL) \
	  --inputs $(ECO_BASE) flow/eco_dump.tcl flow/load.tcl flow/settings.tcl \
	  --outputs $(ECO_DIR)/dump/base.txt $(ECO_DIR)/dump/base.def -- $(BACK_OPENROAD) flow/eco_dump.tcl

# NETLIST DIFFERENCE
# The patched netlist against the routed base: the gates to add, the pins to reconnect and the gates to sweep, as
# commands for the route stage. Scan ports are compared in neither netlist, since scan rewires them after synthesis.
.PHONY: eco-patch
eco-patch: eco-synth eco-dump
	$(ECO_PIN) $(FLOW_STAGE) eco_patch --dir $(ECO_DIR)/patch --timeout 3600 \
	  --inputs $(ECO_DIR)/dump/base.txt $(ECO_DIR)/synth/ace.v scripts/eco_patch.py $(FLOW_DESIGN) $(ECO_LIBERTY) \
	  $(ECO_MACRO_LIBERTY) --outputs $(ECO_DIR)/patch/patch.tcl -- \
	  $(FLOW_PYTHON) scripts/eco_patch.py --base $(ECO_DIR)/dump/base.txt --patched $(ECO_DIR)/synth/ace.v \
	  $(ECO_PATCH_ARGS) --out $(ECO_DIR)/patch
	tail -n 2 $(ECO_DIR)/patch/eco_patch.log

# A patched netlist whose first comparator reads a net that nothing drives must fail to map.
ECO_PATCH_ARGS = --liberty $(ECO_LIBERTY) --macro-liberty $(ECO_MACRO_LIBERTY) --design $(FLOW_DESIGN) \
  --prefix $(ECO) --inserted 'scan_out*'

.PHONY: eco-patch-bad
eco-patch-bad: eco-synth eco-dump
	mkdir -p $(ECO_DIR)/patch_bad
	sed 's/\.cin(\\u_xsort\.tie_ahead0\[0\] )/.cin(eco_floating)/' $(ECO_DIR)/synth/ace.v > $(ECO_DIR)/patch_bad/ace.v
	grep -q 'cin(eco_floating)' $(ECO_DIR)/patch_bad/ace.v
	! $(ECO_PIN) $(FLOW_PYTHON) scripts/eco_patch.py --base $(ECO_DIR)/dump/base.txt \
	  --patched $(ECO_DIR)/patch_bad/ace.v $(ECO_PATCH_ARGS) --out $(ECO_DIR)/patch_bad \
	  > $(ECO_DIR)/patch_bad/patch.log 2>&1
	grep 'ECO PATCH FAILED: cannot map eco_floating' $(ECO_DIR)/patch_bad/patch.log

# ROUTE
# The base's final database with fill taken out, the patch applied and placed, and only the nets whose pins changed
# or moved routed again.
.PHONY: eco-route
eco-route: eco-patch
	$(ECO_ENV) FLOW_IN=$(ECO_BASE) FLOW_OUT=$(ECO_DIR)/route/ace.odb ECO_PATCH=$(ECO_DIR)/patch/patch.tcl \
	$(ECO_PIN) $(FLOW_STAGE) eco_route --dir $(ECO_DIR)/route --timeout 14400 $(FLOW_FAIL) \
	  --inputs $(ECO_BASE) $(ECO_DIR)/patch/patch.tcl flow/eco.tcl flow/eco_common.tcl flow/back.tcl \
	  scripts/clock_report.tcl $(FLOW_COMMON) --vars FLOW_THREADS \
	  --outputs $(ECO_DIR)/route/ace.odb -- $(BACK_OPENROAD) flow/eco.tcl

# TIMING AND REPAIR
# Sign-off's extraction on the base, with the slack of the paths through the nets that the change touched, then on
# the routed ECO, with repair of what the change broke on those nets only.
.PHONY: eco-base-timing
eco-base-timing: eco-route
	$(ECO_ENV) FLOW_IN=$(ECO_BASE) FLOW_OUT=$(ECO_DIR)/base_timing/timing.txt \
	ECO_TOUCHED=$(ECO_DIR)/route/touched_nets.txt \
	$(ECO_PIN) $(FLOW_STAGE) eco_timing --dir $(ECO_DIR)/base_timing --timeout 7200 $(FLOW_FAIL) \
	  --inputs $(ECO_BASE) $(ECO_DIR)/route/touched_nets.txt flow/eco_timing.tcl flow/eco_slack.tcl \
	  flow/eco_common.tcl flow/extract.tcl flow/back.tcl scripts/clock_report.tcl $(FLOW_COMMON) --vars FLOW_THREADS \
	  --outputs $(ECO_DIR)/base_timing/timing.txt -- $(BACK_OPENROAD) flow/eco_timing.tcl
	cat $(ECO_DIR)/base_timing/timing.txt

.PHONY: eco-repair
eco-repair: eco-route eco-base-timing
	$(ECO_ENV) FLOW_IN=$(ECO_DIR)/route/ace.odb FLOW_OUT=$(ECO_DIR)/repair/ace.odb \
	ECO_TOUCHED=$(ECO_DIR)/route/touched_nets.txt ECO_BASE_TIMING=$(ECO_DIR)/base_timing/timing.txt \
	$(ECO_PIN) $(FLOW_STAGE) eco_repair --dir $(ECO_DIR)/repair --timeout 14400 $(FLOW_FAIL) \
	  --inputs $(ECO_DIR)/route/ace.odb $(ECO_DIR)/route/touched_nets.txt $(ECO_DIR)/base_timing/timing.txt \
	  flow/eco_repair.tcl flow/eco_slack.tcl flow/eco_common.tcl flow/extract.tcl flow/back.tcl \
	  scripts/clock_report.tcl $(FLOW_COMMON) --vars FLOW_THREADS --outputs $(ECO_DIR)/repair/ace.odb -- \
	  $(BACK_OPENROAD) flow/eco_repair.tcl
	sed -n '/^ECO TIMING/,$$p' $(ECO_DIR)/repair/eco_repair.log | sed -n '2,7p'

# FIX
# The base's own fix stage (flow/fix.tcl) on the repaired ECO database: on each path within 0.05 ns of failing at
# slow, slow nets' buf_1 and buf_2 drivers become buf_4 and other weak drivers of long slow wires get a buf_4 beside
# them, with no repair, only the new and resized cells legalized and only their nets routed again, and a round kept
# only where the extracted slack is better. Route-12's ECO 2 repair ended at -0.004 ns on a touched path
# (held_rec[118], behind p2_valid's buffer tree with a buf_2 at 161 fF), which its repair rounds no longer changed.
# The stage's summary names its input the trim database, as in the base.
.PHONY: eco-fix
eco-fix: eco-repair
	$(ECO_ENV) FLOW_IN=$(ECO_DIR)/repair/ace.odb FLOW_OUT=$(ECO_DIR)/fix/ace.odb \
	$(ECO_PIN) $(FLOW_STAGE) eco_fix --dir $(ECO_DIR)/fix --timeout 7200 $(FLOW_FAIL) \
	  --inputs $(ECO_DIR)/repair/ace.odb flow/fix.tcl flow/eco_slack.tcl flow/eco_common.tcl flow/extract.tcl \
	  flow/back.tcl scripts/clock_report.tcl $(FLOW_COMMON) --vars FLOW_THREADS --outputs $(ECO_DIR)/fix/ace.odb -- \
	  $(BACK_OPENROAD) flow/fix.tcl
	sed -n '/^FIX ROUNDS/,$$p' $(ECO_DIR)/fix/eco_fix.log

# FINAL
# Fill, supply connections, netlists and GDS by the base's own final stage.
.PHONY: eco-final
eco-final: eco-fix
	$(ECO_ENV) FLOW_IN=$(ECO_DIR)/fix/ace.odb FLOW_OUT=$(ECO_DIR)/final/ace.odb \
	$(ECO_PIN) $(FLOW_STAGE) eco_final --dir $(ECO_DIR)/final --timeout 3600 $(FLOW_FAIL) \
	  --inputs $(ECO_DIR)/fix/ace.odb flow/finish.tcl flow/stream.py flow/back.tcl scripts/clock_report.tcl \
	  $(FLOW_COMMON) --vars FLOW_THREADS --outputs $(ECO_DIR)/final/ace.odb $(ECO_DIR)/final/ace.gds -- \
	  $(BACK_OPENROAD) flow/finish.tcl

# COUNT
# Instances added, removed, resized and moved and nets rerouted against the base, held to the specification's ECO
# limits.
.PHONY: eco-count
eco-count: eco-final eco-dump
	$(FLOW_PYTHON) scripts/eco_count.py $(ECO_DIR)/dump/base.def $(ECO_DIR)/final/ace.def --name $(ECO) \
	  > $(ECO_DIR)/final/count.txt; status=$$?; grep -v '^[a-z]' $(ECO_DIR)/final/count.txt; exit $$status

# One ECO round from the patched source to GDS, with the project's scan shift check on the result and the count
# last.
.PHONY: eco
eco: eco-final
	$(ECO_PIN) $(MAKE) --no-print-directory scan-check SCAN_ODB=$(ECO_DIR)/final/ace.odb SCAN_OUT=$(ECO_DIR)/scan
	$(MAKE) --no-print-directory eco-count

# SIGN-OFF
# The whole run of the ECO's own configuration, on the ECO's final database and GDS, on the ECO's cores. It records
# its figures in runs/signoff.csv under the ECO's name, as the base's run does under its own, since the record
# check of every later run compares against them. The scan check and the count belong to the round (make eco), so
# make signoff runs them once.
.PHONY: eco-signoff
eco-signoff: eco-final
	timeout 28800 taskset -c $(ECO_SIGNOFF_CPUS) $(SIGNOFF) run signoff/ace_$(ECO).toml \
	  -j $(call cpu_count,$(ECO_SIGNOFF_CPUS)) $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff
