# Physical flow from RTL to the placed database, run from the repository root

include flow/config.mk

export TOP ?= jamesonite
export REV ?= base
export THREADS ?= 4
# Detailed routing takes about 22 GB, so two revisions built side by side
# route one at a time under this lock, each with more threads
ROUTE_THREADS ?= $(THREADS)
ROUTE_LOCK ?= build/flow/.route.lock
ROUTE_RUN = mkdir -p $(dir $(ROUTE_LOCK)) && flock $(ROUTE_LOCK) env THREADS=$(ROUTE_THREADS)
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export OUT_DIR ?= build/flow/$(REV)

# Sources as listed in the revision's design file, else every file in rtl/ with the package first
DESIGN_JSON ?= $(if $(filter drop,$(REV)),designs/jamesonite_drop.json,design.json)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/jamesonite_pkg.sv $(filter-out rtl/jamesonite_pkg.sv,$(wildcard rtl/*.sv))
endif
export RTL_FILES
# The design file's defines, for synthesis
SYNTH_DEFINES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))' 2>/dev/null)
export SYNTH_DEFINES

# Address randomization off: some OpenROAD passes (the mirroring after the
# tree's repair, since removed, among them) break ties in the order of object
# addresses, and the same database gave another layout from run to run and
# folder to folder
OPENROAD_RUN = setarch -R openroad -no_init -no_splash -exit
LOG_DIR = $(OUT_DIR)/logs
# Constraints of the two modes (a speed grade names its own)
SHIFT_SDC_FILE ?= constraints/shift.sdc
TCL_COMMON = flow/setup.tcl $(SDC_FILE)

.PHONY: synth floorplan place cts route eco finish gds ci-flow signoff-early check-floorplan clean-flow

synth: $(OUT_DIR)/1_synth.v
floorplan: $(OUT_DIR)/2_4_pdn.odb
place: $(OUT_DIR)/3_3_place.odb
cts: $(OUT_DIR)/4_1_cts.odb
route: $(OUT_DIR)/5_2_route.odb
eco: $(OUT_DIR)/5_3_eco.odb
finish: $(OUT_DIR)/6_final.odb
gds: $(OUT_DIR)/6_final.gds

# Synthesis repeats from run to run: the parser runs on one thread and ABC
# under a frozen clock (flow/abc_frozen.sh, which needs faketime)
$(OUT_DIR)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/abc_frozen.sh flow/config.mk
	mkdir -p $(LOG_DIR)
	command -v faketime > /dev/null || (echo "synth: faketime is missing (apt package faketime)"; exit 1)
	TMPDIR=/tmp yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl > /dev/null
	cat $(OUT_DIR)/synth_vt.rpt

$(OUT_DIR)/2_1_floorplan.odb: $(OUT_DIR)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl $(TCL_COMMON)
	$(OPENROAD_RUN) flow/floorplan.tcl > $(LOG_DIR)/2_1_floorplan.log 2>&1 || (tail -20 $(LOG_DIR)/2_1_floorplan.log; exit 1)
	grep -E '^(floorplan|scan):' $(LOG_DIR)/2_1_floorplan.log

$(OUT_DIR)/2_2_macros.odb: $(OUT_DIR)/2_1_floorplan.odb flow/macros.tcl $(TCL_COMMON)
	$(OPENROAD_RUN) flow/macros.tcl > $(LOG_DIR)/2_2_macros.log 2>&1 || (tail -20 $(LOG_DIR)/2_2_macros.log; exit 1)

$(OUT_DIR)/2_3_pins.odb: $(OUT_DIR)/2_2_macros.odb flow/pins.tcl $(TCL_COMMON)
	$(OPENROAD_RUN) flow/pins.tcl > $(LOG_DIR)/2_3_pins.log 2>&1 || (tail -20 $(LOG_DIR)/2_3_pins.log; exit 1)
	grep '^pins:' $(LOG_DIR)/2_3_pins.log

$(OUT_DIR)/2_4_pdn.odb: $(OUT_DIR)/2_3_pins.odb flow/pdn.tcl $(TCL_COMMON)
	$(OPENROAD_RUN) flow/pdn.tcl > $(LOG_DIR)/2_4_pdn.log 2>&1 || (tail -20 $(LOG_DIR)/2_4_pdn.log; exit 1)

$(OUT_DIR)/3_1_global.odb: $(OUT_DIR)/2_4_pdn.odb flow/global_place.tcl $(TCL_COMMON)
	$(OPENROAD_RUN) flow/global_place.tcl > $(LOG_DIR)/3_1_global.log 2>&1 || (tail -20 $(LOG_DIR)/3_1_global.log; exit 1)

$(OUT_DIR)/3_2_scan.odb: $(OUT_DIR)/3_1_global.odb flow/scan.tcl flow/spares.tcl flow/scan_enable.tcl flow/config.mk $(TCL_COMMON)
	$(OPENROAD_RUN) flow/scan.tcl > $(LOG_DIR)/3_2_scan.log 2>&1 || (tail -20 $(LOG_DIR)/3_2_scan.log; exit 1)
	grep -E "^(scan|spares):" $(LOG_DIR)/3_2_scan.log

$(OUT_DIR)/3_3_place.odb: $(OUT_DIR)/3_2_scan.odb flow/place.tcl flow/report_cells.tcl $(TCL_COMMON)
	$(OPENROAD_RUN) flow/place.tcl > $(LOG_DIR)/3_3_place.log 2>&1 || (tail -20 $(LOG_DIR)/3_3_place.log; exit 1)
	klayout -zz -r flow/picture.py -rd def_file=$(OUT_DIR)/3_3_place.def -rd png_file=$(OUT_DIR)/3_3_place.png -rd size=900
	cat $(OUT_DIR)/3_3_place_cells.rpt $(OUT_DIR)/3_3_place_timing.rpt

$(OUT_DIR)/4_1_cts.odb: $(OUT_DIR)/3_3_place.odb flow/cts.tcl flow/clock_balance.tcl flow/scan_order.tcl flow/report_cells.tcl $(TCL_COMMON)
	$(OPENROAD_RUN) flow/cts.tcl > $(LOG_DIR)/4_1_cts.log 2>&1 || (tail -20 $(LOG_DIR)/4_1_cts.log; exit 1)
	grep -E '^(cts|scan_order):' $(LOG_DIR)/4_1_cts.log
	cat $(OUT_DIR)/4_1_cts_timing.rpt $(OUT_DIR)/4_1_cts_cells.rpt
	scripts/clock_tree.py $@ --out $(OUT_DIR)/clock_cts --report-only > $(LOG_DIR)/4_1_clock_tree.log 2>&1 \
	  || (tail -5 $(LOG_DIR)/4_1_clock_tree.log; rm -f $@; exit 1)
	sed -n '/^clk design target/,/^$$/p' $(LOG_DIR)/4_1_clock_tree.log

$(OUT_DIR)/5_1_tune.odb: $(OUT_DIR)/4_1_cts.odb flow/route.tcl flow/clock_tune.tcl flow/config.mk $(TCL_COMMON)
	ROUTE_STEP=tune $(OPENROAD_RUN) flow/route.tcl > $(LOG_DIR)/5_1_tune.log 2>&1 || (tail -20 $(LOG_DIR)/5_1_tune.log; exit 1)
	grep '^route: clock tuning' $(LOG_DIR)/5_1_tune.log || true

$(OUT_DIR)/5_1_grt.odb: $(OUT_DIR)/5_1_tune.odb flow/route.tcl flow/config.mk $(TCL_COMMON)
	ROUTE_STEP=global $(OPENROAD_RUN) flow/route.tcl > $(LOG_DIR)/5_1_grt.log 2>&1 || (tail -20 $(LOG_DIR)/5_1_grt.log; exit 1)
	grep -E -A3 '^route:|GRT-0096' $(LOG_DIR)/5_1_grt.log | grep -vE 'Layer|^-' | tail -20

# Detailed route starts only when global route met ROUTE_SETUP_LIMIT
$(OUT_DIR)/5_2_route.odb: $(OUT_DIR)/5_1_grt.odb
	$(ROUTE_RUN) ROUTE_STEP=detailed $(OPENROAD_RUN) flow/route.tcl > $(LOG_DIR)/5_2_route.log 2>&1 || (tail -20 $(LOG_DIR)/5_2_route.log; exit 1)
	grep -E 'DRT-0267|Number of violations|ANT-000' $(LOG_DIR)/5_2_route.log | tail -6

# The ECO reroutes what it changed, so it takes the routing lock as well
$(OUT_DIR)/5_3_eco.odb: $(OUT_DIR)/5_2_route.odb flow/eco.tcl flow/clock_tune.tcl flow/config.mk $(SHIFT_SDC_FILE) $(TCL_COMMON)
	mkdir -p $(LOG_DIR)
	ECO_STEP=extract $(OPENROAD_RUN) flow/eco.tcl > $(LOG_DIR)/5_3_eco_extract.log 2>&1 || (tail -20 $(LOG_DIR)/5_3_eco_extract.log; exit 1)
	$(ROUTE_RUN) ECO_STEP=repair $(OPENROAD_RUN) flow/eco.tcl > $(LOG_DIR)/5_3_eco.log 2>&1 || (tail -20 $(LOG_DIR)/5_3_eco.log; exit 1)
	cat $(OUT_DIR)/5_3_eco.rpt
	if [ -f $(OUT_DIR)/5_3_eco.short ]; then \
	  echo "eco: under the margins after the first round, second round"; \
	  mv $(OUT_DIR)/5_3_eco.odb $(OUT_DIR)/5_3_eco_round1.odb; \
	  mv $(OUT_DIR)/5_3_eco.rpt $(OUT_DIR)/5_3_eco_round1.rpt; \
	  if [ -f $(OUT_DIR)/5_3_eco_drc.rpt ]; then cp $(OUT_DIR)/5_3_eco_drc.rpt $(OUT_DIR)/5_3_eco_round1.drc.rpt; \
	  else cp $(OUT_DIR)/5_2_route_drc.rpt $(OUT_DIR)/5_3_eco_round1.drc.rpt; fi; \
	  ECO_INPUT=5_3_eco_round1 ECO_STEP=extract $(OPENROAD_RUN) flow/eco.tcl > $(LOG_DIR)/5_3_eco_extract_round2.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/5_3_eco_extract_round2.log; exit 1; }; \
	  $(ROUTE_RUN) ECO_INPUT=5_3_eco_round1 ECO_STEP=repair $(OPENROAD_RUN) flow/eco.tcl > $(LOG_DIR)/5_3_eco_round2.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/5_3_eco_round2.log; exit 1; }; \
	  cat $(OUT_DIR)/5_3_eco.rpt; \
	fi

$(OUT_DIR)/6_final.odb: $(OUT_DIR)/5_3_eco.odb flow/finish.tcl $(SHIFT_SDC_FILE) $(TCL_COMMON)
	$(OPENROAD_RUN) flow/finish.tcl > $(LOG_DIR)/6_final.log 2>&1 || (tail -20 $(LOG_DIR)/6_final.log; exit 1)
	cat $(OUT_DIR)/6_final_timing.rpt

# GDS from the final DEF. The technology file is a run-time copy whose LEF
# paths count from the DEF's folder; the SRAM has no layout in the kit and
# stays an empty cell.
LEF_DIR = $(PLATFORM_DIR)/lef
STREAM_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(LEF_DIR)/fakeram_256x128.lef
STREAM_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(OUT_DIR)/6_final.gds: $(OUT_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(OUT_DIR)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(OUT_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(OUT_DIR)/6_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(OUT_DIR)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/6_gds.log 2>&1 || (tail -20 $(LOG_DIR)/6_gds.log; exit 1)
	klayout -zz -r flow/picture.py -rd def_file=$(OUT_DIR)/6_final.def -rd png_file=$(OUT_DIR)/6_final.png -rd size=900 -rd routes=1

# Hand-off views: flow/handoff.mk

# CI: the flow through global placement and scan, then its checks
ci-flow: $(OUT_DIR)/3_2_scan.odb
	$(OPENROAD_RUN) flow/check_layout.tcl > $(LOG_DIR)/check_layout.log 2>&1; status=$$?; \
	  grep '^check:' $(LOG_DIR)/check_layout.log; test $$status -eq 0
	for mode in func shift; do \
	  CHECK_SDC=constraints/$$mode.sdc $(OPENROAD_RUN) flow/check_timing.tcl > $(LOG_DIR)/check_$$mode.log 2>&1; status=$$?; \
	  grep '^check:' $(LOG_DIR)/check_$$mode.log; test $$status -eq 0 || exit 1; \
	done
	$(MAKE) -f flow/flow.mk check-floorplan CHECK_DB=$(OUT_DIR)/3_2_scan.odb

# Sign-off's own early checks: constraints, exceptions and taps
signoff-early: $(OUT_DIR)/3_2_scan.odb
	signoff run signoff/jamesonite.toml --early $(OUT_DIR)/3_2_scan.odb --out build/flow/early

CHECK_DB ?= $(OUT_DIR)/3_3_place.odb
check-floorplan:
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(OUT_DIR)/2_4_pdn.odb $(CHECK_DB)

clean-flow:
	rm -rf $(OUT_DIR)
