# ACE block: build, test and sign-off entry points. Flow stages live in flow.mk.

SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON ?= python3
SIGNOFF ?= signoff
CORES ?= 6
# The number of cores in a taskset range such as 0-6.
cpu_count = $(shell $(PYTHON) -c 'import sys; print(sum(int(r.split("-")[-1]) - int(r.split("-")[0]) + 1 \
  for r in sys.argv[1].split(",")))' $(1))

-include flow.mk
-include flow_back.mk
-include flow_eco.mk
include eco.mk

.PHONY: cases cases-check eco-cases-check bench function xcheck xcheck-synth scan-check scan-check-bad eco-readiness eco-readiness-bad ci \
  power-sources-check signoff release units proof power-up label-release lone-latency stretch-rows equiv equiv-bad \
  divider-check divider-check-bad

# TEST CASES
cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
bench:
	$(SIGNOFF) run signoff/ace.toml --only lock,design,bench -j $(CORES) --out build/signoff/bench

function:
	$(SIGNOFF) run signoff/ace.toml --only lock,design,bench,mutants -j $(CORES) --out build/signoff/function

# The committed cases must be what the model writes.
cases-check:
	$(PYTHON) model/check_model.py
	rm -rf build/cases-check && mkdir -p build/cases-check
	cp -r tests/cases build/cases-check/committed
	$(PYTHON) model/gen_cases.py
	diff -r build/cases-check/committed tests/cases

# The cases in an ECO's copy must be what the copy's own model writes. The model runs on a scratch copy of its
# folder, so the ECO's copy is left as its patches made it.
ECO_CASES_DIR = build/eco/$(ECO)/cases-check

eco-cases-check: eco-src
	test -n "$(ECO)" || { echo "eco-cases-check: ECO must name the ECO, for example ECO=eco1"; exit 1; }
	rm -rf $(ECO_CASES_DIR) && mkdir -p $(ECO_CASES_DIR)/tests
	cp -r build/eco/$(ECO)/src/model $(ECO_CASES_DIR)/model
	cp -r build/eco/$(ECO)/src/tests/cases $(ECO_CASES_DIR)/tests/cases
	$(PYTHON) $(ECO_CASES_DIR)/model/check_model.py
	$(PYTHON) $(ECO_CASES_DIR)/model/gen_cases.py > $(ECO_CASES_DIR)/gen_cases.log
	diff -r build/eco/$(ECO)/src/tests/cases $(ECO_CASES_DIR)/tests/cases

# FOUR-STATE CHECK
# No control output may be unknown after each reset, on the RTL and on the synthesized netlist.
xcheck:
	tests/xcheck/run.sh

xcheck-synth: flow-synth
	tests/xcheck/run.sh build/flow/synth/ace.v

# POWER-UP STATE AND PROOF
# The testbench from a random power-up state at seeds 1 to 3, each case first in its run, so that a register that the
# initial reset leaves at its power-up value shows in the results.
POWER_UP_CPUS ?= 0-2

power-up:
	taskset -c $(POWER_UP_CPUS) tests/power_up/run.sh

# LABEL RELEASE
# The testbench on the cases in which closed blobs must hand back their labels faster with res_ready high, each case
# as a test of its own. They run thousands of rows' cycles, so no bench run takes them; make ci and make signoff run
# them here.
LABEL_RELEASE_CPUS ?= 0-2

label-release:
	taskset -c $(LABEL_RELEASE_CPUS) tests/label_release/run.sh

# LONE RESULTS BEHIND JOINS
# The testbench on the lone closes behind a row end's work (tests/lone_latency/run.sh names the cases). A failure is
# reported as open and the target passes only while signoff/pending lists it (lone_latency), and a pass with that row
# still listed fails, since the row must then go.
LONE_LATENCY_CPUS ?= 0-2

lone-latency:
	mkdir -p build/lone_latency
	if taskset -c $(LONE_LATENCY_CPUS) tests/lone_latency/run.sh; then \
	  ! grep -q '^lone_latency ' signoff/pending || { echo "lone-latency: passes, so its row must leave signoff/pending"; exit 1; }; \
	else \
	  grep -q '^lone_latency ' signoff/pending || exit 1; echo "lone-latency: OPEN, a listed miss in signoff/pending"; \
	fi

# ROWS BEHIND A DENSE STRETCH
# The testbench on the rows lit over a dense stretch of openings and partly lit two groups in a row behind it, at the
# core's rate (tests/stretch_rows/run.sh names the cases). A failure is reported as open and the target passes only
# while signoff/pending lists it (stretch_rows), and a pass with that row still listed fails.
STRETCH_ROWS_CPUS ?= 0-2

stretch-rows:
	mkdir -p build/stretch_rows
	if taskset -c $(STRETCH_ROWS_CPUS) tests/stretch_rows/run.sh; then \
	  ! grep -q '^stretch_rows ' signoff/pending || { echo "stretch-rows: passes, so its row must leave signoff/pending"; exit 1; }; \
	else \
	  grep -q '^stretch_rows ' signoff/pending || exit 1; echo "stretch-rows: OPEN, a listed miss in signoff/pending"; \
	fi

# The k-induction proofs that an entry of run_label's previous-row buffer is never loaded while resolved, and that
# group_fifo keeps its groups in order, counted through run words, with the groups held equal to writes less reads.
proof:
	taskset -c 0 tests/formal/run.sh

# CYCLE EQUIVALENCE
# group_fifo, run_cut, span_fill and the divider's centroid forms against the same files at an earlier revision (EQUIV_REF), for
# a timing change that must keep every output in every cycle. The failing case proves HEAD's group_fifo against a
# copy whose pixel compare is strict, which must leave unproven cells at every setting. Its ports stay HEAD's, so the
# proof reaches equiv_status however the ports change. The target stops if the compare's line is gone.
EQUIV_REF ?=
EQUIV_BAD = build/equiv/bad

equiv:
	test -n "$(EQUIV_REF)" || { echo "equiv: EQUIV_REF must name a revision, for example EQUIV_REF=f6d1fae"; exit 1; }
	taskset -c 0 tests/equiv/run.sh $(EQUIV_REF)

equiv-bad:
	rm -rf $(EQUIV_BAD)
	mkdir -p $(EQUIV_BAD)
	git show HEAD:rtl/group_fifo.sv > $(EQUIV_BAD)/group_fifo.head.sv
	test "$$(grep -c '>= word_threshold);' $(EQUIV_BAD)/group_fifo.head.sv)" = 1 || \
	  { echo "equiv-bad: group_fifo has no single compare with word_threshold to make strict"; exit 1; }
	sed 's/>= word_threshold);/> word_threshold);/' $(EQUIV_BAD)/group_fifo.head.sv > $(EQUIV_BAD)/group_fifo.sv
	test "$$(grep -c ' > word_threshold);' $(EQUIV_BAD)/group_fifo.sv)" = 1
	! taskset -c 0 tests/equiv/run.sh --gate $(EQUIV_BAD)/group_fifo.sv HEAD > $(EQUIV_BAD)/run.log 2>&1
	grep -q 'EQUIV FAIL group_fifo-default: Of those cells [0-9]* are proven and [1-9][0-9]* are unproven' \
	  $(EQUIV_BAD)/run.log
	! grep -v -e 'EQUIV FAIL group_fifo-[^ ]*: Of those cells [0-9]* are proven and [1-9][0-9]* are unproven' \
	  -e '^EQUIV FAIL$$' $(EQUIV_BAD)/run.log
	cat $(EQUIV_BAD)/run.log

# DIVIDER
# The divider against integer division (tests/divider/run.sh). A copy whose compares lose their carry in must fail
# the sweep at reduced widths.
DIVIDER_CPUS ?= 0-2

divider-check:
	taskset -c $(DIVIDER_CPUS) tests/divider/run.sh

divider-check-bad:
	mkdir -p build/divider-bad
	sed -e "s/{a, 2'b10}/{a, 2'b00}/" rtl/div_radix16.sv > build/divider-bad/div_radix16.sv
	! cmp -s rtl/div_radix16.sv build/divider-bad/div_radix16.sv
	! taskset -c $(DIVIDER_CPUS) tests/divider/run.sh build/divider-bad/div_radix16.sv build/divider-bad \
	  > build/divider-bad/run.log 2>&1
	grep -q 'DIVIDER FAIL sweep-8-6: ERROR' build/divider-bad/run.log

# SCAN SHIFT CHECK
# Every chain of a database shifts a pattern through, and a chain cut from its input must fail.
SCAN_ODB ?= build/flow/detail/ace.odb

scan-check:
	tests/scan/run.sh $(SCAN_ODB)

scan-check-bad:
	mkdir -p build/scan_bad
	FLOW_IN=$(SCAN_ODB) FLOW_OUT=build/scan_bad/ace.odb timeout 600 openroad -no_init -no_splash -exit \
	  tests/cases/scan_broken_chain.tcl > build/scan_bad/cut.log 2>&1
	! tests/scan/run.sh build/scan_bad/ace.odb > build/scan_bad/check.log 2>&1
	grep -q 'SCAN FAIL chain 5' build/scan_bad/check.log

# ECO READINESS
# The sorter's compare slack and density and the utilization with both ECOs, on a routed database. With
# READINESS_SPEF_DIR empty the script extracts its own parasitics.
READINESS_ODB ?= $(BACK_DIR)/final/ace.odb
READINESS_SPEF_DIR ?= $(wildcard $(BACK_DIR)/signoff/parasitics)
READINESS_DIR ?= build/eco_readiness
READINESS_RUN = $(BACK_ENV) ECO_ODB=$(READINESS_ODB) ECO_SPEF_DIR=$(READINESS_SPEF_DIR) timeout 3600 \
  $(BACK_PIN) $(BACK_OPENROAD) scripts/eco_readiness.tcl

eco-readiness:
	mkdir -p $(READINESS_DIR)
	set -o pipefail; ECO_DIR=$(READINESS_DIR) $(READINESS_RUN) 2>&1 | tee $(READINESS_DIR)/eco_readiness.log
	grep -q 'ECO READINESS PASSED' $(READINESS_DIR)/eco_readiness.log

# A sorter density limit of 5% must fail. The other limits are opened, so that this one alone decides.
READINESS_BAD_LIMITS := min_compare_slack -1.0 max_utilization 1.0 max_sorter_density 0.05

eco-readiness-bad:
	mkdir -p $(READINESS_DIR)/bad
	! ECO_DIR=$(READINESS_DIR)/bad ECO_LIMITS="$(READINESS_BAD_LIMITS)" $(READINESS_RUN) \
	  > $(READINESS_DIR)/bad/eco_readiness.log 2>&1
	grep -q 'FAIL sorter density' $(READINESS_DIR)/bad/eco_readiness.log
	grep -q 'ECO READINESS FAILED: 1$$' $(READINESS_DIR)/bad/eco_readiness.log

# CONTINUOUS INTEGRATION
# The function checks, then the bench on both ECO copies and the label release cases, run on cores 0-6 while the flow
# takes cores 7-14.
ci:
	$(MAKE) cases-check xcheck
	set -o pipefail; ( taskset -c 0-6 $(SIGNOFF) run signoff/ace.toml --only lock,design,bench,coverage,mutants -j 7 \
	  --out build/signoff/ci-function 2>&1 | tee build/ci-function.log; base=$$?; \
	  $(MAKE) --no-print-directory ci-eco 2>&1 | tee build/ci-eco.log; eco=$$?; \
	  $(MAKE) --no-print-directory label-release LABEL_RELEASE_CPUS=0-6 2>&1 | tee build/ci-label-release.log; \
	  labels=$$?; \
	  $(MAKE) --no-print-directory lone-latency LONE_LATENCY_CPUS=0-6 2>&1 | tee build/ci-lone-latency.log; \
	  lone=$$?; \
	  $(MAKE) --no-print-directory stretch-rows STRETCH_ROWS_CPUS=0-6 2>&1 | tee build/ci-stretch-rows.log; \
	  stretch=$$?; echo "function exit $$base, ECO bench exit $$eco, label release exit $$labels, lone latency exit \
	  $$lone, stretch rows exit $$stretch"; \
	  test $$base -eq 0 -a $$eco -eq 0 -a $$labels -eq 0 -a $$lone -eq 0 -a $$stretch -eq 0 ) & function=$$!; \
	$(MAKE) ci-flow 2>&1 | tee build/ci-flow.log; flow=$$?; \
	wait $$function; status=$$?; \
	echo "function exit $$status, flow exit $$flow"; test $$status -eq 0 -a $$flow -eq 0
	@echo "ci: 8 passed, 0 failed"

# IR FEED POINTS
# signoff/ace.sources.toml must hold the crossings of the final database's TopMetal1 straps.
power-sources-check:
	mkdir -p build/power_sources
	ODB=build/flow_back/final/ace.odb OUT=build/power_sources/sources.toml timeout 600 openroad -no_init -no_splash \
	  -exit scripts/power_sources.tcl > build/power_sources/sources.log 2>&1
	diff signoff/ace.sources.toml build/power_sources/sources.toml

# SIGN-OFF
# Every stage to GDS and the whole sign-off run of the base, the project's own checks on its final database, both
# ECOs to GDS with their own sign-off runs, and the hand-off views of all three databases. Each step runs even when
# one before it fails (make -k), and the run fails if any step did. It takes hours.
# Three steps run at a time, and one sign-off run at a time holds memory: two side by side, each near 22 GB in its
# layout checks, took area-06's make signoff to 44.1 GB of 47. The base's final database is written first, once, with
# the proof, the power-up check and the label release cases beside it on cores 0-2. The base's sign-off run then starts
# on cores 11-14 beside both ECO rounds (ECO 1 on cores 0-3, ECO 2 on 4-10), whose repair stages hold a few GB each.
# ECO 2's sign-off run starts once its round and the base's run have ended, on cores 8-14, and ECO 1's once ECO 2's has
# ended, on cores 7-14. The base's own checks start once the base's run and ECO 1's round have ended, on cores 0-6,
# beside ECO 2's run. ECO 2's round has seven threads because its round and its sign-off run set the start of ECO 1's
# run. The base's and ECO 1's runs and both ECO rounds record their exit status instead of failing, so that the runs
# after them still start; the last lines of make signoff then fail on any of them. Each run records its figures in
# runs/signoff.csv (SIGNOFF_FLAGS).
SIGNOFF_FLAGS ?= --record
SIGNOFF_STEPS := signoff-base signoff-views signoff-sources signoff-scan signoff-xcheck signoff-floorplan \
  signoff-readiness signoff-eco1 signoff-eco2 signoff-views-eco1 signoff-views-eco2 signoff-proof signoff-power-up \
  signoff-label-release signoff-lone-latency signoff-stretch-rows
.PHONY: signoff signoff-steps signoff-final signoff-eco1-round signoff-eco2-round $(SIGNOFF_STEPS)

SIGNOFF_STATUS := base eco1 eco2 eco1-round eco2-round
signoff:
	rm -f $(SIGNOFF_STATUS:%=build/signoff-%.status)
	$(MAKE) -k -j 3 signoff-steps
	for s in $(SIGNOFF_STATUS); do echo "signoff-$$s: exit $$(cat build/signoff-$$s.status)"; done
	for s in $(SIGNOFF_STATUS); do test "$$(cat build/signoff-$$s.status)" = 0 || exit 1; done

signoff-steps: $(SIGNOFF_STEPS)

signoff-final:
	$(MAKE) flow-final

# The ECO runs wait for the base's sign-off run but not for its verdict, so this step records its exit status for
# the last line of make signoff and does not fail itself.
signoff-base: signoff-final
	$(MAKE) flow-signoff SIGNOFF_CPUS=11-14; echo $$? > build/signoff-base.status

# The base's own checks wait for ECO 1's round and take its cores and three more, beside ECO 2's run on cores 8 to 14.
POST_BASE := BACK_CPUS=0-6 BACK_THREADS=7 FLOW_CPUS=0-6

signoff-views: signoff-base signoff-eco1-round
	$(MAKE) views views-check-bad $(POST_BASE)

signoff-sources: signoff-base signoff-eco1-round
	$(MAKE) power-sources-check $(POST_BASE)

signoff-scan: signoff-base signoff-eco1-round
	$(MAKE) scan-check scan-check-bad SCAN_ODB=build/flow_back/final/ace.odb $(POST_BASE)

signoff-xcheck: signoff-base signoff-eco1-round
	$(MAKE) xcheck xcheck-synth $(POST_BASE)

signoff-floorplan: signoff-base signoff-eco1-round
	$(MAKE) flow-check $(POST_BASE)

# None of these needs a database, so they run beside the base's stages.
signoff-proof:
	$(MAKE) proof

signoff-power-up:
	$(MAKE) power-up

signoff-label-release:
	$(MAKE) label-release

signoff-lone-latency: signoff-label-release
	$(MAKE) lone-latency

signoff-stretch-rows: signoff-lone-latency
	$(MAKE) stretch-rows

signoff-readiness: signoff-base signoff-eco1-round
	$(MAKE) eco-readiness eco-readiness-bad READINESS_ODB=build/flow_back/final/ace.odb $(POST_BASE)

# The rounds record their exit status too, so that ECO 1's sign-off run and the base's own checks after it start
# even when a round fails.
signoff-eco1-round: signoff-final
	$(MAKE) eco ECO=eco1; echo $$? > build/signoff-eco1-round.status

signoff-eco2-round: signoff-final
	$(MAKE) eco ECO=eco2; echo $$? > build/signoff-eco2-round.status

# ECO 2's run records its exit status too, so that ECO 1's run after it still starts.
signoff-eco1: signoff-eco1-round signoff-eco2
	$(MAKE) eco-signoff ECO=eco1 ECO_SIGNOFF_CPUS=7-14; echo $$? > build/signoff-eco1.status

signoff-eco2: signoff-eco2-round signoff-base
	$(MAKE) eco-signoff ECO=eco2 ECO_SIGNOFF_CPUS=8-14; echo $$? > build/signoff-eco2.status

signoff-views-eco1: signoff-eco1
	$(MAKE) views VIEWS_SRC=eco1

signoff-views-eco2: signoff-eco2
	$(MAKE) views VIEWS_SRC=eco2 $(POST_BASE)

# RELEASE
# signoff's release bars on the three databases that make signoff built, compared with the figures that its runs
# recorded (a release run cannot record). One run at a time on every core: two release runs side by side were
# ended by the out-of-memory killer (12 GB resident each, with the layout checks beside them).
RELEASE_DIR ?= build/release
.PHONY: release release-base release-eco1 release-eco2
release:
	$(MAKE) -k release-base release-eco1 release-eco2

release-base:
	timeout 14400 taskset -c 0-14 $(SIGNOFF) run signoff/ace.toml -j 14 --release --out $(RELEASE_DIR)/ace

release-eco1:
	timeout 14400 taskset -c 0-14 $(SIGNOFF) run signoff/ace_eco1.toml -j 14 --release --out $(RELEASE_DIR)/ace_eco1

release-eco2:
	timeout 14400 taskset -c 0-14 $(SIGNOFF) run signoff/ace_eco2.toml -j 14 --release --out $(RELEASE_DIR)/ace_eco2

# CELLS BY UNIT
# The macro table, the standard cells by unit and a picture of them, from a placed or routed database. UNITS_RUN
# names the run, for example: make units UNITS_ODB=... UNITS_RUN=route-06 UNITS_PNG=runs/route-06-units.png
UNITS_ODB ?= build/flow_back/final/ace.odb
UNITS_DIR ?= build/units
UNITS_PNG ?= $(UNITS_DIR)/units.png
UNITS_CPUS ?= 14

units:
	test -n "$(UNITS_RUN)" || { echo "units: UNITS_RUN must name the run of $(UNITS_ODB)"; exit 1; }
	mkdir -p $(UNITS_DIR)
	UNITS_ODB=$(UNITS_ODB) UNITS_DUMP=$(UNITS_DIR)/dump.txt timeout 900 taskset -c $(UNITS_CPUS) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/units.tcl > $(UNITS_DIR)/units.log 2>&1
	$(PYTHON) scripts/units.py $(UNITS_DIR)/dump.txt --run $(UNITS_RUN) --cells $(UNITS_DIR)/cells.txt \
	  --report $(UNITS_DIR)/report.rst >> $(UNITS_DIR)/units.log
	timeout 900 taskset -c $(UNITS_CPUS) klayout -zz -r scripts/units_picture.py \
	  -rd cells_file=$(UNITS_DIR)/cells.txt -rd png_file=$(UNITS_PNG) >> $(UNITS_DIR)/units.log 2>&1
	cat $(UNITS_DIR)/report.rst
	ls -l $(UNITS_PNG)

# AREA BY CLASS
# The standard-cell area by class, the clock trees and the signal buffer trees of one database, for run records.
# AREA_RUN names the run, for example: make area AREA_ODB=build/flow_back/fix/ace.odb AREA_RUN=route-12-fix
# A routed database is extracted here unless AREA_SPEF_DIR holds an extraction of it.
AREA_ODB ?= $(BACK_DIR)/final/ace.odb
AREA_SPEF_DIR ?=
AREA_CPUS ?= 0-5
AREA_DIR = build/area/$(AREA_RUN)
AREA_BAD_DIR = build/area/bad
AREA_COMMAND = FLOW_THREADS=1 FLOW_ROOT=$(FLOW_ROOT) AREA_SPEF_DIR=$(AREA_SPEF_DIR) timeout 3600 \
  taskset -c $(AREA_CPUS) openroad -no_init -no_splash -exit -threads 1 scripts/area_classes.tcl
.PHONY: area area-bad

area:
	test -n "$(AREA_RUN)" || { echo "area: AREA_RUN must name the run of $(AREA_ODB)"; exit 1; }
	mkdir -p $(AREA_DIR)
	AREA_ODB=$(AREA_ODB) AREA_RUN=$(AREA_RUN) AREA_DIR=$(AREA_DIR) $(AREA_COMMAND) > $(AREA_DIR)/area.log 2>&1 || \
	  { grep '^FAIL\|^Error\|FAILED' $(AREA_DIR)/area.log; exit 1; }
	grep -q '^AREA CLASSES PASSED' $(AREA_DIR)/area.log
	cat $(AREA_DIR)/report.txt

# A cell of a master with no Liberty model, and a missing database, must each fail.
area-bad:
	mkdir -p $(AREA_BAD_DIR)
	FLOW_IN=$(AREA_ODB) FLOW_OUT=$(AREA_BAD_DIR)/ace.odb timeout 600 taskset -c $(AREA_CPUS) \
	  openroad -no_init -no_splash -exit -threads 1 tests/area/unknown_master.tcl > $(AREA_BAD_DIR)/write.log 2>&1
	! AREA_ODB=$(AREA_BAD_DIR)/ace.odb AREA_RUN=bad AREA_DIR=$(AREA_BAD_DIR)/unknown $(AREA_COMMAND) \
	  > $(AREA_BAD_DIR)/unknown.log 2>&1
	grep -q '^FAIL cannot class master area_unknown_1 (type CORE, no Liberty model): 1 cells$$' $(AREA_BAD_DIR)/unknown.log
	grep -q '^AREA CLASSES FAILED: 1$$' $(AREA_BAD_DIR)/unknown.log
	! AREA_ODB=$(AREA_BAD_DIR)/missing.odb AREA_RUN=bad AREA_DIR=$(AREA_BAD_DIR)/missing $(AREA_COMMAND) \
	  > $(AREA_BAD_DIR)/missing.log 2>&1
	grep -q '^FAIL no database at $(AREA_BAD_DIR)/missing.odb$$' $(AREA_BAD_DIR)/missing.log
	@echo "area-bad: both bad inputs failed as they must"
