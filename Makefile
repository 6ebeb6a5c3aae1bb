# Jamesonite-GKR: model, bench, flow and sign-off.

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
SIGNOFF_OUT ?= build/signoff

export TMPDIR := /tmp

# A stage is redone when its inputs' content changes, not their date
RESTORED_MTIMES := $(shell $(PYTHON) scripts/restore_mtimes.py)

include flow/flow.mk
include eco/drop.mk
include eco/eco1.mk
include signoff.mk
include signoff_1200.mk
include flow/handoff.mk

.PHONY: all vectors model-test bench bench-lanes mutants reset-xcheck fold-latency early ci-function bumps scan-shift scan-shift-faults vt-share ci ci-serial

all: bench

# Reference model
vectors:
	$(PYTHON) -m model.vectors tests/cases

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Bench on the RTL
bench:
	signoff run signoff/jamesonite.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function
	$(PYTHON) scripts/capability_field.py $(SIGNOFF_OUT)/function/bench/*workload*.log 0 --revision 0

# The bench again at every accepted lane count, on copies of the RTL
bench-lanes:
	for lanes in 3 4 5; do \
	  rm -rf build/lanes$$lanes && mkdir -p build/lanes$$lanes && \
	  cp -r rtl tb tests design.json signoff doc model flow constraints build/lanes$$lanes/ && \
	  sed -i "s/parameter int MUL_LANES = [0-9]*;/parameter int MUL_LANES = $$lanes;/" build/lanes$$lanes/rtl/jamesonite_pkg.sv && \
	  (cd build/lanes$$lanes && signoff run signoff/jamesonite.toml --only design,bench --out so) || exit 1; \
	done

mutants:
	signoff run signoff/jamesonite.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# The bench, coverage and mutants again with the placed database of CI's flow,
# so that both goals of the limits are judged: segment cycles from the bench,
# the die area from the layout (the placement check measures it). Cell area
# and power are goals of the routed layout, judged by make signoff.
ci-function:
	signoff run signoff/jamesonite.toml --only lock,design,bench,coverage,mutants,placement,goals \
	  -D flow=build/ci -D stage=3_3_place -D layout_goals=signoff/placed.goals.toml --out $(SIGNOFF_OUT)/function
	$(PYTHON) scripts/capability_field.py $(SIGNOFF_OUT)/function/bench/*workload*.log 0 --revision 0

# Four-state reset check (Icarus)
reset-xcheck:
	scripts/reset_xcheck.sh

# Fold latency and clock gate activity, with monitors bound into the RTL (Verilator)
fold-latency:
	tb/fold_latency.sh

# Early sign-off on the database placed by the CI flow
early:
	signoff run signoff/jamesonite.toml --early $(OUT_DIR)/3_2_scan.odb --out $(SIGNOFF_OUT)/early

# Landing checks. The 1.2 GHz grade's synthesis, placed scan database and
# early sign-off run beside the rest, after its sources are made.
ci:
	mkdir -p build/ci
	$(MAKE) grade-sources
	$(MAKE) grade-early THREADS=4 > build/ci/grade_early.log 2>&1 & grade=$$!; \
	$(MAKE) ci-serial; serial=$$?; \
	wait $$grade; early=$$?; \
	grep -E '^(PASS|FAIL|N/A|SIGNOFF)' build/ci/grade_early.log; \
	echo "ci: checks exit $$serial, the grade's synthesis and early sign-off exit $$early"; \
	test $$serial -eq 0 -a $$early -eq 0 || { tail -30 build/ci/grade_early.log; exit 1; }

ci-serial:
	$(MAKE) model-test
	$(MAKE) drop-bench
	$(MAKE) eco1-bench
	$(MAKE) reset-xcheck
	$(MAKE) fold-latency
	$(MAKE) ci-flow OUT_DIR=build/ci/base
	$(MAKE) early OUT_DIR=build/ci/base
	$(MAKE) build/ci/base/3_3_place.odb OUT_DIR=build/ci/base
	$(MAKE) ci-function
	$(MAKE) grade-bench

# Bump feed points for static IR, from the floorplan's power grid
bumps: $(OUT_DIR)/2_4_pdn.odb
	openroad -no_init -no_splash -exit -python scripts/bump_sources.py $(OUT_DIR)/2_4_pdn.odb signoff/jamesonite.bumps.toml

# Scan shift through every chain (about 2 minutes)
SCAN_DB ?= $(OUT_DIR)/4_1_cts.odb

scan-shift: $(SCAN_DB)
	scripts/scan_shift.py $(SCAN_DB) --out build/scan/$(REV)

# Doctored netlist copies, each of which must fail on mismatches
scan-shift-faults: $(SCAN_DB)
	for fault in broken reordered short; do \
	  scripts/scan_shift.py $(SCAN_DB) --fault $$fault \
	    --out build/scan/$(REV)_$$fault | tee build/scan/$(REV)_$$fault.log | tail -1; \
	  grep -q '^scan_shift: FAIL: [0-9]* mismatches' build/scan/$(REV)_$$fault.log || exit 1; \
	done

# SLVT share of the synthesized netlist and the latest database
vt-share: $(OUT_DIR)/1_synth.v $(SCAN_DB)
	scripts/vt_share.py $(OUT_DIR)/1_synth.v
	scripts/vt_share.py $(SCAN_DB)

# Known risks of the specification, from both final databases: setup slack
# behind the shared adder, and routed metal density around the inner corner
.PHONY: risks
risks:
	mkdir -p build/risks
	for rev in base drop; do \
	  REVISION=$$rev FINAL=build/flow/$$rev/6_final OUT=build/risks \
	    openroad -no_init -no_splash -exit scripts/accumulators.tcl > build/risks/accumulators_$$rev.log 2>&1 \
	    || { tail -5 build/risks/accumulators_$$rev.log; exit 1; }; \
	  grep '^accumulators:' build/risks/accumulators_$$rev.log; \
	  $(PYTHON_EXE) scripts/corner_density.py build/flow/$$rev/6_final.gds > build/risks/corner_density_$$rev.log \
	    || { cat build/risks/corner_density_$$rev.log; exit 1; }; \
	  grep 'mean of the' build/risks/corner_density_$$rev.log; \
	done
