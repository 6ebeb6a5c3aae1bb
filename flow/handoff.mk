# Hand-off views of both revisions from their final databases, and their checks

include flow/config.mk

export TOP ?= jamesonite
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
# Constraints of the two modes (a speed grade names its own)
SHIFT_SDC_FILE ?= constraints/shift.sdc

HANDOFF_FROM ?= build/flow
HANDOFF_DIR ?= build/handoff
HANDOFF_REVISIONS ?= base drop
# Three OpenROAD sessions of 2 threads at a time, each up to 1.7 GB
HANDOFF_JOBS ?= 3
HANDOFF_THREADS ?= 2
# What the manifest names as the run. A parent make passes its own target.
HANDOFF_TARGET ?= handoff

HANDOFF_MAKE = $(MAKE) -f flow/handoff.mk HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_TARGET="$(HANDOFF_TARGET)"
VIEW_RUN = THREADS=$(HANDOFF_THREADS) setarch -R openroad -no_init -no_splash -exit flow/views.tcl
VIEW_INPUTS = $(HANDOFF_FROM)/%/6_final.odb $(HANDOFF_FROM)/%/6_final.spef $(HANDOFF_DIR)/%/jamesonite_func_model.sdc \
  flow/views.tcl flow/setup.tcl

.PHONY: handoff handoff-check handoff-check-steps pin-table

handoff:
	$(HANDOFF_MAKE) -j$(HANDOFF_JOBS) $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/manifest.rst)
	ls -l $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision))

# Copies of the final layout
$(HANDOFF_DIR)/%/jamesonite.gds: $(HANDOFF_FROM)/%/6_final.gds
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/%/jamesonite.odb: $(HANDOFF_FROM)/%/6_final.odb
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/%/jamesonite.def: $(HANDOFF_FROM)/%/6_final.def
	mkdir -p $(@D) && cp $< $@

# The kit has one RC model, so every corner gets the same extraction
$(HANDOFF_DIR)/%/jamesonite_ss.spef $(HANDOFF_DIR)/%/jamesonite_tt.spef $(HANDOFF_DIR)/%/jamesonite_ff.spef: $(HANDOFF_FROM)/%/6_final.spef
	mkdir -p $(@D)
	for tag in ss tt ff; do cp $< $(@D)/jamesonite_$$tag.spef; done

# Constraints of the timing models
# write_timing_model would count the clock port's driving cell into every arc
# and add the output loads to the loads of each output table, so both are left
# out. The chip's own drivers and loads take their place.
$(HANDOFF_DIR)/%/jamesonite_func_model.sdc: $(SDC_FILE)
	mkdir -p $(@D)/logs
	grep -v -E '^set_(driving_cell|load) ' $< > $@

# One OpenROAD session per corner
$(HANDOFF_DIR)/%/jamesonite_ss.lib $(HANDOFF_DIR)/%/jamesonite_func_setup_ss.rpt $(HANDOFF_DIR)/%/jamesonite_shift_setup_ss.rpt \
$(HANDOFF_DIR)/%/jamesonite_func.sdc $(HANDOFF_DIR)/%/jamesonite_shift.sdc $(HANDOFF_DIR)/%/jamesonite.lef \
$(HANDOFF_DIR)/%/jamesonite.v $(HANDOFF_DIR)/%/jamesonite_physical.v: $(VIEW_INPUTS) $(SHIFT_SDC_FILE)
	VIEW_CORNER=slow VIEW_SOURCE=$(HANDOFF_FROM)/$* VIEW_DIR=$(@D) $(VIEW_RUN) > $(@D)/logs/views_ss.log 2>&1 \
	  || (tail -20 $(@D)/logs/views_ss.log; exit 1)
	grep '^views:' $(@D)/logs/views_ss.log

$(HANDOFF_DIR)/%/jamesonite_tt.lib: $(VIEW_INPUTS)
	VIEW_CORNER=typical VIEW_SOURCE=$(HANDOFF_FROM)/$* VIEW_DIR=$(@D) $(VIEW_RUN) > $(@D)/logs/views_tt.log 2>&1 \
	  || (tail -20 $(@D)/logs/views_tt.log; exit 1)

$(HANDOFF_DIR)/%/jamesonite_ff.lib $(HANDOFF_DIR)/%/jamesonite_func_hold_ff.rpt $(HANDOFF_DIR)/%/jamesonite_shift_hold_ff.rpt: \
  $(VIEW_INPUTS) $(SHIFT_SDC_FILE)
	VIEW_CORNER=fast VIEW_SOURCE=$(HANDOFF_FROM)/$* VIEW_DIR=$(@D) $(VIEW_RUN) > $(@D)/logs/views_ff.log 2>&1 \
	  || (tail -20 $(@D)/logs/views_ff.log; exit 1)

# Manifest of every file, last
HANDOFF_FILES = jamesonite.gds jamesonite.lef jamesonite.odb jamesonite.def jamesonite.v jamesonite_physical.v \
  jamesonite_ss.lib jamesonite_tt.lib jamesonite_ff.lib jamesonite_ss.spef jamesonite_tt.spef jamesonite_ff.spef \
  jamesonite_func.sdc jamesonite_shift.sdc jamesonite_func_model.sdc \
  jamesonite_func_setup_ss.rpt jamesonite_shift_setup_ss.rpt jamesonite_func_hold_ff.rpt jamesonite_shift_hold_ff.rpt

# Every view is a prerequisite of the manifest only, and must stay
.NOTINTERMEDIATE: $(addprefix $(HANDOFF_DIR)/%/,$(HANDOFF_FILES))

$(HANDOFF_DIR)/%/manifest.rst: $(addprefix $(HANDOFF_DIR)/%/,$(HANDOFF_FILES)) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py $(@D) --revision $* --source $(HANDOFF_FROM)/$* --target "$(HANDOFF_TARGET)"

# Pin list of the documents, from the hand-off DEF of the base, with the
# pins of the drop and of both ECO 1 layouts required to be identical.
# PIN_RUN names the run of the views.
PIN_RUN ?= release-1.3

pin-table:
	$(PYTHON) scripts/pin_table.py $(HANDOFF_DIR)/base/jamesonite.def \
	  $(foreach layout,drop base_eco1 drop_eco1,--same $(HANDOFF_DIR)/$(layout)/jamesonite.def) \
	  --run $(PIN_RUN) --out doc/pins.rst

# Checks of the views. Each step writes its name and exit code to
# HANDOFF_RESULTS, so that one failure does not hide the rest.
HANDOFF_CHECK_OUT ?= $(HANDOFF_DIR)/checks
HANDOFF_RESULTS ?= $(HANDOFF_CHECK_OUT)/results.txt
CORNER_TAGS = slow:ss typical:tt fast:ff
# Each layout's LEF and floorplan against the one whose base layers it shares
# or whose floorplan it was built in
HANDOFF_PAIRS = $(filter $(foreach revision,$(HANDOFF_REVISIONS),%:$(revision)),base:drop base:base_eco1 drop:drop_eco1)

HANDOFF_RESULT_COUNT = $(words $(HANDOFF_REVISIONS) $(HANDOFF_REVISIONS) $(HANDOFF_REVISIONS) $(HANDOFF_REVISIONS) $(HANDOFF_REVISIONS) $(HANDOFF_PAIRS))

handoff-check:
	rm -rf $(HANDOFF_CHECK_OUT)
	$(MAKE) -f flow/handoff.mk handoff-check-steps HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_REVISIONS="$(HANDOFF_REVISIONS)" \
	  HANDOFF_CHECK_OUT=$(HANDOFF_CHECK_OUT) HANDOFF_RESULTS=$(HANDOFF_RESULTS)
	@echo "step exit"
	@awk '{ print } $$2 != 0 { bad = 1 } END { if (NR != $(HANDOFF_RESULT_COUNT)) { print "handoff: expected $(HANDOFF_RESULT_COUNT) results, found " NR; bad = 1 } exit bad }' \
	  $(HANDOFF_RESULTS)

handoff-check-steps:
	mkdir -p $(HANDOFF_CHECK_OUT)
	for revision in $(HANDOFF_REVISIONS); do \
	  views=$(HANDOFF_DIR)/$$revision; \
	  $(PYTHON) scripts/check_lef.py $$views/jamesonite.lef $$views/jamesonite.def \
	    > $(HANDOFF_CHECK_OUT)/check_lef_$$revision.log 2>&1; \
	  echo "check_lef_$$revision $$?" >> $(HANDOFF_RESULTS); \
	  $(PYTHON) scripts/check_liberty_ports.py $$views/jamesonite.v $$views/jamesonite_ss.lib $$views/jamesonite_tt.lib \
	    $$views/jamesonite_ff.lib --physical $$views/jamesonite_physical.v > $(HANDOFF_CHECK_OUT)/check_liberty_ports_$$revision.log 2>&1; \
	  echo "check_liberty_ports_$$revision $$?" >> $(HANDOFF_RESULTS); \
	done
	for revision in $(HANDOFF_REVISIONS); do \
	  views=$(HANDOFF_DIR)/$$revision; \
	  for corner in $(CORNER_TAGS); do \
	    tag=$${corner#*:}; \
	    $(PYTHON) scripts/check_liberty_timing.py --corner $${corner%:*} --liberty $$views/jamesonite_$$tag.lib \
	      --netlist $$views/jamesonite.v --database $$views/jamesonite.odb --spef $$views/jamesonite_$$tag.spef --sdc $(SDC_FILE) \
	      --out $(HANDOFF_CHECK_OUT)/liberty_timing_$${revision}_$$tag > $(HANDOFF_CHECK_OUT)/check_liberty_timing_$${revision}_$$tag.log 2>&1 \
	      && echo "check_liberty_timing_$${revision}_$$tag 0" >> $(HANDOFF_RESULTS) \
	      || echo "check_liberty_timing_$${revision}_$$tag 1" >> $(HANDOFF_RESULTS) & \
	  done; \
	  wait; \
	done
	for pair in $(HANDOFF_PAIRS); do \
	  first=$${pair%:*}; second=$${pair#*:}; \
	  openroad -no_init -no_splash -exit -python scripts/compare_revisions.py $(HANDOFF_DIR)/$$first/jamesonite.odb \
	    $(HANDOFF_DIR)/$$second/jamesonite.odb --lef $(HANDOFF_DIR)/$$first/jamesonite.lef $(HANDOFF_DIR)/$$second/jamesonite.lef \
	    > $(HANDOFF_CHECK_OUT)/compare_revisions_lef_$$second.log 2>&1; echo "compare_revisions_lef_$$second $$?" >> $(HANDOFF_RESULTS); \
	done
	-grep -h -E '^(check_lef|check_liberty_ports|check_liberty_timing|compare_revisions):' $(HANDOFF_CHECK_OUT)/*.log
