# Full sign-off of both revisions and their metal ECO, rebuilt from the checkout
# (hours, outside CI)

SIGNOFF_OUT ?= build/signoff
OWN_OUT = $(SIGNOFF_OUT)/own
OWN_RESULTS = $(OWN_OUT)/results.txt
BASE_FINAL = build/flow/base/6_final
DROP_FINAL = build/flow/drop/6_final
OPENROAD_PYTHON = openroad -no_init -no_splash -exit -python

# The parent make exports the base's OUT_DIR and RTL_FILES, which would send the
# drop's flow into the base's folder, so each flow make starts without them.
FLOW_MAKE = env -u OUT_DIR -u RTL_FILES $(MAKE) -f flow/flow.mk THREADS=$(THREADS)

.PHONY: signoff signoff-build signoff-build-base signoff-build-drop signoff-check signoff-own signoff-own-steps signoff-verdict

# The manifests name the make command, RELEASE=1 included
signoff:
	$(MAKE) signoff-build
	-$(MAKE) handoff HANDOFF_REVISIONS="$(LAYOUTS)" HANDOFF_TARGET="signoff$(if $(filter 1,$(RELEASE)), RELEASE=1)"
	$(MAKE) signoff-check

# Both revisions to GDS, side by side. Their detailed routes take turns
# (ROUTE_LOCK in flow/flow.mk) with ROUTE_THREADS each.
SIGNOFF_THREADS ?= 7
# Two sign-off runs side by side, of 7 threads each
SIGNOFF_CHECK_THREADS ?= 7
SIGNOFF_ROUTE_THREADS ?= 12
# The flow's gate ahead of detailed routing (ROUTE_SETUP_LIMIT) guards
# development runs. Here both revisions go on to GDS whatever their slack,
# so that sign-off reports every miss.
SIGNOFF_ROUTE_SETUP_LIMIT ?= -1000

LAYOUTS = base drop base_eco1 drop_eco1

# The ECO RTL's netlists are made beside the two flows, and each ECO starts
# as soon as its revision's final database is there
signoff-build:
	rm -rf build/flow/base build/flow/drop build/flow/base_eco1 build/flow/drop_eco1 $(DROP_SOURCE) $(ECO1_DIR)
	mkdir -p build/flow
	$(MAKE) drop-source
	$(MAKE) eco1-source
	$(MAKE) -j6 signoff-build-base-eco1 signoff-build-drop-eco1

signoff-build-base:
	$(FLOW_MAKE) gds REV=base OUT_DIR=build/flow/base THREADS=$(SIGNOFF_THREADS) ROUTE_THREADS=$(SIGNOFF_ROUTE_THREADS) ROUTE_SETUP_LIMIT=$(SIGNOFF_ROUTE_SETUP_LIMIT) \
	  > build/flow/base.log 2>&1 || (tail -30 build/flow/base.log; exit 1)
	tail -20 build/flow/base.log

signoff-build-drop:
	$(FLOW_MAKE) gds REV=drop OUT_DIR=build/flow/drop THREADS=$(SIGNOFF_THREADS) ROUTE_THREADS=$(SIGNOFF_ROUTE_THREADS) ROUTE_SETUP_LIMIT=$(SIGNOFF_ROUTE_SETUP_LIMIT) \
	  > build/flow/drop.log 2>&1 || (tail -30 build/flow/drop.log; exit 1)
	tail -20 build/flow/drop.log

# Pattern rules, so not phony: each runs whenever it is asked for, since no
# file of its name is made
signoff-synth-%-eco1:
	$(MAKE) eco1-synth REV=$* > build/flow/$*_eco1_synth.log 2>&1 || (tail -30 build/flow/$*_eco1_synth.log; exit 1)

# The two metal routes each take a lock of their own, so that their rounds run
# side by side rather than in turns, with the 4 threads of the development runs
signoff-build-%-eco1: signoff-build-% signoff-synth-%-eco1
	$(MAKE) eco1-layout REV=$* THREADS=4 ROUTE_LOCK=build/flow/.route_$*_eco1.lock > build/flow/$*_eco1.log 2>&1 \
	  || (tail -30 build/flow/$*_eco1.log; exit 1)
	tail -20 build/flow/$*_eco1.log

# RELEASE=1 runs sign-off with the release bars (signoff run --release), under
# which an open item fails and the figures are compared with runs/signoff.csv
# rather than written to it (signoff refuses --record with --release).
SIGNOFF_RELEASE = $(if $(filter 1,$(RELEASE)),--release,--record)

# Each step writes its name and exit code, so one failure does not hide the rest.
# SIGNOFF OPEN exits 0 and passes here. SIGNOFF FAIL or ERROR does not.
BASE_ECO1_FINAL = build/flow/base_eco1/6_final
# Masks that a metal ECO leaves as the base layers have them: every layer up
# to the first cut, and the frozen power grid's M8, M9 and their vias
FROZEN_MASKS = well fin Gate GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT BOUNDARY M8 M9 V7 V8
DROP_ECO1_FINAL = build/flow/drop_eco1/6_final

signoff-check:
	rm -rf $(SIGNOFF_OUT)/jamesonite $(SIGNOFF_OUT)/jamesonite_drop $(SIGNOFF_OUT)/jamesonite_eco1 \
	  $(SIGNOFF_OUT)/jamesonite_drop_eco1 $(OWN_OUT)
	mkdir -p $(OWN_OUT)

# Sign-off tool
# The layouts two at a time, the base layers first (each run and its result
# line in one group, so that the two groups run in the background together).
# Four runs side by side need more than the machine's 47 GB: each run's own
# process holds about 7 GB beside its simulators and OpenROAD sessions, and in
# the first release 1.3 run of make signoff the kernel killed one of the four.
	for pair in "jamesonite jamesonite_drop" "jamesonite_eco1 jamesonite_drop_eco1"; do \
	  for name in $$pair; do \
	    { signoff run signoff/$$name.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_CHECK_THREADS) --out $(SIGNOFF_OUT)/$$name \
	      > $(OWN_OUT)/signoff_$$name.log 2>&1; echo "signoff_$$name $$? $$(tail -1 $(OWN_OUT)/signoff_$$name.log)" >> $(OWN_RESULTS); } & \
	  done; \
	  wait; \
	done
	$(MAKE) signoff-own-steps
	@$(MAKE) --no-print-directory signoff-verdict SIGNOFF_RESULT_COUNT=52

# The project's own checks alone, on the sign-off runs already in SIGNOFF_OUT
# (a development aid: make signoff runs them within signoff-check)
signoff-own:
	rm -rf $(OWN_OUT)
	mkdir -p $(OWN_OUT)
	$(MAKE) signoff-own-steps
	@$(MAKE) --no-print-directory signoff-verdict SIGNOFF_RESULT_COUNT=48

signoff-own-steps:
# Worst setup and hold paths of the functional mode, for the run record
	$(PYTHON) scripts/worst_paths.py $(SIGNOFF_OUT)/jamesonite $(SIGNOFF_OUT)/jamesonite_drop \
	  $(SIGNOFF_OUT)/jamesonite_eco1 $(SIGNOFF_OUT)/jamesonite_drop_eco1 \
	  > $(OWN_OUT)/worst_paths.log 2>&1; echo "worst_paths $$?" >> $(OWN_RESULTS)

# Four-state reset check
	BUILD_DIR=$(abspath $(OWN_OUT)/xcheck) scripts/reset_xcheck.sh \
	  > $(OWN_OUT)/reset_xcheck.log 2>&1; echo "reset_xcheck $$?" >> $(OWN_RESULTS)

# Scan shift through every chain
	$(PYTHON) scripts/scan_shift.py $(BASE_FINAL).odb --out $(OWN_OUT)/scan_base \
	  > $(OWN_OUT)/scan_shift_base.log 2>&1; echo "scan_shift_base $$?" >> $(OWN_RESULTS)
	$(PYTHON) scripts/scan_shift.py $(DROP_FINAL).odb --out $(OWN_OUT)/scan_drop \
	  > $(OWN_OUT)/scan_shift_drop.log 2>&1; echo "scan_shift_drop $$?" >> $(OWN_RESULTS)
	$(PYTHON) scripts/scan_shift.py $(BASE_ECO1_FINAL).odb --report build/flow/base/4_1_scan_chains.rpt \
	  --out $(OWN_OUT)/scan_base_eco1 > $(OWN_OUT)/scan_shift_base_eco1.log 2>&1; echo "scan_shift_base_eco1 $$?" >> $(OWN_RESULTS)
	$(PYTHON) scripts/scan_shift.py $(DROP_ECO1_FINAL).odb --report build/flow/drop/4_1_scan_chains.rpt \
	  --out $(OWN_OUT)/scan_drop_eco1 > $(OWN_OUT)/scan_shift_drop_eco1.log 2>&1; echo "scan_shift_drop_eco1 $$?" >> $(OWN_RESULTS)

# Metal revision field from a tie cell a bit, in each final netlist
	for layout in base:0 drop:0 base_eco1:1 drop_eco1:1; do \
	  name=$${layout%:*}; \
	  $(PYTHON) scripts/metal_revision.py build/flow/$$name/6_final.v --expect $${layout#*:} \
	    > $(OWN_OUT)/metal_revision_$$name.log 2>&1; echo "metal_revision_$$name $$?" >> $(OWN_RESULTS); \
	done

# Spares as their own kind: count, area, and none swapped or resized
	for name in $(LAYOUTS); do \
	  $(OPENROAD_PYTHON) scripts/cell_kinds.py --expect-spares build/flow/$$name/6_final.odb \
	    > $(OWN_OUT)/cell_kinds_$$name.log 2>&1; echo "cell_kinds_$$name $$?" >> $(OWN_RESULTS); \
	done

# Metal ECO: changed masks, rerouted nets and new paths against the base layers
	for revision in base drop; do \
	  $(PYTHON_EXE) scripts/gds_compare.py build/flow/$$revision/6_final.gds build/flow/$${revision}_eco1/6_final.gds \
	    --same $(FROZEN_MASKS) > $(OWN_OUT)/gds_compare_$$revision.log 2>&1; echo "gds_compare_$$revision $$?" >> $(OWN_RESULTS); \
	  $(PYTHON) scripts/eco_report.py build/flow/$${revision}_eco1 --masks $(OWN_OUT)/gds_compare_$$revision.log \
	    > $(OWN_OUT)/eco_report_$$revision.log 2>&1; echo "eco_report_$$revision $$?" >> $(OWN_RESULTS); \
	done

# SLVT share
	$(PYTHON) scripts/vt_share.py $(BASE_FINAL).odb > $(OWN_OUT)/vt_share_base.log 2>&1; echo "vt_share_base $$?" >> $(OWN_RESULTS)
	$(PYTHON) scripts/vt_share.py $(DROP_FINAL).odb > $(OWN_OUT)/vt_share_drop.log 2>&1; echo "vt_share_drop $$?" >> $(OWN_RESULTS)

# Clock skew and insertion delay at SS, functional mode
	$(PYTHON) scripts/clock_tree.py $(BASE_FINAL).odb --spef $(BASE_FINAL).spef --out $(OWN_OUT)/clock_base \
	  > $(OWN_OUT)/clock_tree_base.log 2>&1; echo "clock_tree_base $$?" >> $(OWN_RESULTS)
	$(PYTHON) scripts/clock_tree.py $(DROP_FINAL).odb --spef $(DROP_FINAL).spef --out $(OWN_OUT)/clock_drop \
	  > $(OWN_OUT)/clock_tree_drop.log 2>&1; echo "clock_tree_drop $$?" >> $(OWN_RESULTS)

# Utilization of the L
	$(OPENROAD_PYTHON) scripts/utilization.py $(BASE_FINAL).odb > $(OWN_OUT)/utilization_base.log 2>&1; echo "utilization_base $$?" >> $(OWN_RESULTS)
	$(OPENROAD_PYTHON) scripts/utilization.py $(DROP_FINAL).odb > $(OWN_OUT)/utilization_drop.log 2>&1; echo "utilization_drop $$?" >> $(OWN_RESULTS)

# Frozen floorplan between the revisions
	$(OPENROAD_PYTHON) scripts/compare_revisions.py $(BASE_FINAL).odb $(DROP_FINAL).odb \
	  > $(OWN_OUT)/compare_revisions.log 2>&1; echo "compare_revisions $$?" >> $(OWN_RESULTS)

# Hand-off views against the final layout, and the two revisions' abstracts
	$(MAKE) handoff-check-steps HANDOFF_REVISIONS="$(LAYOUTS)" HANDOFF_CHECK_OUT=$(OWN_OUT)/handoff HANDOFF_RESULTS=$(OWN_RESULTS)

signoff-verdict:
	-grep -h -E '^(utilization|clock_tree|vt_share|compare_revisions|scan_shift|reset_xcheck|metal_revision|gds_compare|eco_report):' $(OWN_OUT)/*.log
	@echo "step exit verdict"
	@awk '{ print } $$2 != 0 { bad = 1 } /^signoff_/ && $$4 != "PASS" && $$4 != "OPEN" { bad = 1 } \
	  END { if (NR != $(SIGNOFF_RESULT_COUNT)) { print "signoff: expected $(SIGNOFF_RESULT_COUNT) results, found " NR; bad = 1 } exit bad }' $(OWN_RESULTS)
