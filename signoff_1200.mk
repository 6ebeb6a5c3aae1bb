# 1.2 GHz speed grade of the table-ID drop: its sources, benches, build from
# RTL to GDS, hand-off views, sign-off and own checks.
#
#   make grade-bench                 the grade's bench and fold latency monitors (minutes, in CI)
#   make signoff-1200                the grade from RTL to sign-off, record renewed (hours)
#   make signoff-1200 RELEASE=1      the same under the release bars
#
# The grade's flow settings are flow/grade_1200.mk, its constraints
# constraints/func_1200.sdc and constraints/shift_1200.sdc (made by
# scripts/grade_sdc.py), its design file designs/jamesonite_drop_1200.json
# (made by scripts/grade_design.py) and its sign-off configuration
# signoff/jamesonite_drop_1200.toml.

GRADE = drop_1200
GRADE_NAME = jamesonite_drop_1200
GRADE_PERIOD_PS = 833
GRADE_FLOW = build/flow/$(GRADE)
GRADE_FINAL = $(GRADE_FLOW)/6_final
GRADE_OWN = $(SIGNOFF_OUT)/own_1200
GRADE_RESULTS = $(GRADE_OWN)/results.txt
# The flow at 8 threads with 12 for detailed routing; sign-off at 14
GRADE_THREADS ?= 8
GRADE_ROUTE_THREADS ?= 12
GRADE_CHECK_THREADS ?= 14
GRADE_SDC = SDC_FILE=constraints/func_1200.sdc SHIFT_SDC_FILE=constraints/shift_1200.sdc
GRADE_MAKE = env -u OUT_DIR -u RTL_FILES $(MAKE) -f flow/grade_1200.mk

.PHONY: grade-sources grade-bench grade-bench-base grade-synth grade-early signoff-1200 signoff-1200-build signoff-1200-check \
  signoff-1200-own-steps signoff-1200-verdict

# The drop's patched sources, and the grade's generated files as committed
grade-sources: drop-source
	$(PYTHON) scripts/grade_sdc.py --mode func --period $(GRADE_PERIOD_PS) --out constraints/func_1200.sdc --check
	$(PYTHON) scripts/grade_sdc.py --mode shift --period $(GRADE_PERIOD_PS) --out constraints/shift_1200.sdc --check
	$(PYTHON) scripts/grade_design.py --check

# The bench of the drop at the grade's period, with the workload run required
# to see the drop revision and the metal revision field at 0, then the fold
# latency and clock gate monitors of tb/fold_latency.sh on the grade's RTL
grade-bench: grade-sources grade-bench-base
	signoff run signoff/$(GRADE_NAME).toml --only lock,design,bench -j $(THREADS) --out build/grade/so_bench
	@grep -h '^FIGURE' build/grade/so_bench/bench/*workload*.log
	$(PYTHON) scripts/capability_field.py build/grade/so_bench/bench/*workload*.log 0 --revision 1
	BUILD_DIR=$(abspath build/grade/fold_latency) THREADS=$(THREADS) scripts/grade_fold_latency.sh designs/$(GRADE_NAME).json

# The bench in tb/ on the base RTL with the grade's define, in a copy whose
# design file adds it, as make bench-lanes does for the lane counts
grade-bench-base:
	rm -rf build/grade/base && mkdir -p build/grade/base
	cp -r rtl tb tests design.json signoff doc model flow constraints build/grade/base/
	$(PYTHON) -c 'import json; d = json.load(open("design.json")); d["defines"] = ["JAMESONITE_GRADE_1200"]; \
	  json.dump(d, open("build/grade/base/design.json", "w"), indent=2)'
	cd build/grade/base && signoff run signoff/jamesonite.toml --only design,bench -j $(THREADS) --out so
	$(PYTHON) scripts/capability_field.py build/grade/base/so/bench/*workload*.log 0 --revision 0

# Synthesis and the placed scan database, and sign-off's early checks on it
grade-synth: grade-sources
	$(GRADE_MAKE) $(GRADE_FLOW)/1_synth.v THREADS=$(THREADS)

grade-early: grade-sources
	$(GRADE_MAKE) $(GRADE_FLOW)/3_2_scan.odb THREADS=$(THREADS)
	signoff run signoff/$(GRADE_NAME).toml --early $(GRADE_FLOW)/3_2_scan.odb -j $(THREADS) --out $(SIGNOFF_OUT)/early_1200

signoff-1200:
	$(MAKE) signoff-1200-build
	-$(MAKE) handoff HANDOFF_REVISIONS=$(GRADE) HANDOFF_TARGET="signoff-1200$(if $(filter 1,$(RELEASE)), RELEASE=1)" $(GRADE_SDC)
	$(MAKE) signoff-1200-check

signoff-1200-build:
	rm -rf $(GRADE_FLOW) build/handoff/$(GRADE) $(DROP_SOURCE)
	mkdir -p build/flow
	$(MAKE) grade-sources
	$(GRADE_MAKE) gds THREADS=$(GRADE_THREADS) ROUTE_THREADS=$(GRADE_ROUTE_THREADS) ROUTE_SETUP_LIMIT=$(SIGNOFF_ROUTE_SETUP_LIMIT) \
	  ROUTE_LOCK=build/flow/.route_$(GRADE).lock > build/flow/$(GRADE).log 2>&1 || (tail -30 build/flow/$(GRADE).log; exit 1)
	tail -20 build/flow/$(GRADE).log

signoff-1200-check:
	rm -rf $(SIGNOFF_OUT)/$(GRADE_NAME) $(GRADE_OWN)
	mkdir -p $(GRADE_OWN)
	signoff run signoff/$(GRADE_NAME).toml $(SIGNOFF_RELEASE) -j $(GRADE_CHECK_THREADS) --out $(SIGNOFF_OUT)/$(GRADE_NAME) \
	  > $(GRADE_OWN)/signoff_$(GRADE_NAME).log 2>&1; \
	  echo "signoff_$(GRADE_NAME) $$? $$(tail -1 $(GRADE_OWN)/signoff_$(GRADE_NAME).log)" >> $(GRADE_RESULTS)
	$(MAKE) signoff-1200-own-steps
	@$(MAKE) --no-print-directory signoff-1200-verdict

# The grade's own checks, each writing its name and exit code
signoff-1200-own-steps:
	$(PYTHON) scripts/worst_paths.py $(SIGNOFF_OUT)/$(GRADE_NAME) --modes func shift > $(GRADE_OWN)/worst_paths.log 2>&1; \
	  echo "worst_paths $$?" >> $(GRADE_RESULTS)
	$(PYTHON) scripts/scan_shift.py $(GRADE_FINAL).odb --out $(GRADE_OWN)/scan \
	  > $(GRADE_OWN)/scan_shift.log 2>&1; echo "scan_shift $$?" >> $(GRADE_RESULTS)
	$(PYTHON) scripts/metal_revision.py $(GRADE_FINAL).v --expect 0 > $(GRADE_OWN)/metal_revision.log 2>&1; \
	  echo "metal_revision $$?" >> $(GRADE_RESULTS)
	$(OPENROAD_PYTHON) scripts/cell_kinds.py --expect-spares --max-hold 4000 --max-placed 63400 $(GRADE_FINAL).odb \
	  > $(GRADE_OWN)/cell_kinds.log 2>&1; \
	  echo "cell_kinds $$?" >> $(GRADE_RESULTS)
	$(PYTHON) scripts/vt_share.py $(GRADE_FINAL).odb > $(GRADE_OWN)/vt_share.log 2>&1; echo "vt_share $$?" >> $(GRADE_RESULTS)
	$(GRADE_SDC) $(PYTHON) scripts/clock_tree.py $(GRADE_FINAL).odb --spef $(GRADE_FINAL).spef \
	  --sdc-pattern constraints/{mode}_1200.sdc --out $(GRADE_OWN)/clock > $(GRADE_OWN)/clock_tree.log 2>&1; \
	  echo "clock_tree $$?" >> $(GRADE_RESULTS)
	$(OPENROAD_PYTHON) scripts/utilization.py $(GRADE_FINAL).odb > $(GRADE_OWN)/utilization.log 2>&1; \
	  echo "utilization $$?" >> $(GRADE_RESULTS)
	$(PYTHON) scripts/pin_table.py $(GRADE_FINAL).def --run $(GRADE) --expect doc/pins.rst --out $(GRADE_OWN)/pins.rst \
	  > $(GRADE_OWN)/pin_table.log 2>&1; echo "pin_table $$?" >> $(GRADE_RESULTS)
	BUILD_DIR=$(abspath $(GRADE_OWN)/fold_latency) scripts/grade_fold_latency.sh designs/$(GRADE_NAME).json \
	  > $(GRADE_OWN)/fold_latency.log 2>&1; echo "fold_latency $$?" >> $(GRADE_RESULTS)
	$(MAKE) handoff-check-steps HANDOFF_REVISIONS=$(GRADE) HANDOFF_CHECK_OUT=$(GRADE_OWN)/handoff \
	  HANDOFF_RESULTS=$(abspath $(GRADE_RESULTS)) $(GRADE_SDC)

GRADE_RESULT_COUNT = 15

signoff-1200-verdict:
	-grep -h -E '^(utilization|clock_tree|vt_share|scan_shift|metal_revision|pin_table|grade_fold_latency|cell_kinds):' $(GRADE_OWN)/*.log
	@echo "step exit verdict"
	@awk '{ print } $$2 != 0 { bad = 1 } /^signoff_/ && $$4 != "PASS" && $$4 != "OPEN" { bad = 1 } \
	  END { if (NR != $(GRADE_RESULT_COUNT)) { print "signoff-1200: expected $(GRADE_RESULT_COUNT) results, found " NR; bad = 1 } exit bad }' $(GRADE_RESULTS)

# The 1.066 GHz grade's four netlists (base, drop and their ECO 1), synthesized
# from this checkout without the grade's define, against a release 1.3 build:
# make synth-1066-check SYNTH_REFERENCE=<that build's build/flow>
SYNTH_REFERENCE ?=
SYNTH_CHECK = build/synthcheck
SYNTH_CHECK_FLOW = env -u OUT_DIR -u RTL_FILES -u SYNTH_DEFINES $(MAKE) -f flow/flow.mk synth

.PHONY: synth-1066-check
synth-1066-check:
	@test -n "$(SYNTH_REFERENCE)" || { echo "synth-1066-check: FAIL: give SYNTH_REFERENCE, the build/flow folder of a release 1.3 build"; exit 1; }
	rm -rf $(SYNTH_CHECK) && mkdir -p $(SYNTH_CHECK)
	$(MAKE) drop-source eco1-source
	for layout in base:base:design.json drop:drop:designs/jamesonite_drop.json \
	  base_eco1:base:designs/jamesonite_eco1.json drop_eco1:drop:designs/jamesonite_drop_eco1.json; do \
	  name=$${layout%%:*}; rest=$${layout#*:}; \
	  ( $(SYNTH_CHECK_FLOW) REV=$${rest%%:*} DESIGN_JSON=$${rest#*:} OUT_DIR=$(SYNTH_CHECK)/$$name \
	    > $(SYNTH_CHECK)/$$name.log 2>&1; echo "$$name $$?" >> $(SYNTH_CHECK)/exit.txt ) & \
	done; wait
	@status=0; for name in base drop base_eco1 drop_eco1; do \
	  if ! grep -q "^$$name 0$$" $(SYNTH_CHECK)/exit.txt; then echo "$$name: synthesis failed, see $(SYNTH_CHECK)/$$name.log"; status=1; \
	  elif cmp -s $(SYNTH_CHECK)/$$name/1_synth.v $(SYNTH_REFERENCE)/$$name/1_synth.v; then \
	    echo "$$name: 1_synth.v byte-equal to $(SYNTH_REFERENCE)/$$name/1_synth.v ($$(sha256sum < $(SYNTH_CHECK)/$$name/1_synth.v | cut -c1-16))"; \
	  else echo "$$name: 1_synth.v differs from $(SYNTH_REFERENCE)/$$name/1_synth.v"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "synth-1066-check: PASS"; else echo "synth-1066-check: FAIL"; fi; exit $$status
