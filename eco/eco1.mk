# ECO 1: STATUS.dropped and metal revision 1, patched into copies of both revisions

ECO1_DIR := build/eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-design eco1-source eco1-bench eco1-coverage

eco1-design:
	python3 eco/eco1/design.py

# Copy and patch, as for the drop: the copy is redone only when the hash of the copied files
# and the patches changes. $(1) is the copy, $(2) its patches in order. A lock keeps two
# makes that run side by side (both ECO layouts) from copying at once.
define eco1_copy
	@set -e; mkdir -p $(ECO1_DIR); exec 9> $(ECO1_DIR)/.source.lock; flock 9; \
	files=$$(find $(DROP_COPY) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort); \
	hash=$$(sha256sum $$files $(2) | sha256sum | cut -c1-64); \
	if [ "$$(cat $(1)/.source_hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco1 source: $(1) up to date, $$hash"; exit 0; \
	fi; \
	rm -rf $(1); \
	mkdir -p $(1); \
	tar -c $$files | tar -x -C $(1); \
	for patch in $(2); do \
	  echo "eco1 source: $(1): $$patch"; \
	  patch -d $(1) -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- < $$patch; \
	done; \
	echo "$$hash" > $(1)/.source_hash; \
	echo "eco1 source: $(1) patched, $$hash"
endef

# The drop's copy is built on its own, from the base files with the drop's patches first
eco1-source:
	python3 eco/eco1/design.py --check
	$(call eco1_copy,$(ECO1_DIR)/base/src,$(ECO1_PATCHES))
	$(call eco1_copy,$(ECO1_DIR)/drop/src,$(DROP_PATCHES) $(ECO1_PATCHES))

# Patched benches on both copies
# The bench takes its vectors from the revision field, so the metal and revision fields of
# CAPABILITY are read back from each workload run.
eco1-bench: eco1-source
	signoff run signoff/jamesonite_eco1.toml --only design,bench -j $(THREADS) --out $(ECO1_DIR)/base/so_bench
	python3 scripts/capability_field.py $(ECO1_DIR)/base/so_bench/bench/*workload*.log 1 --revision 0
	signoff run signoff/jamesonite_drop_eco1.toml --only design,bench -j $(THREADS) --out $(ECO1_DIR)/drop/so_bench
	python3 scripts/capability_field.py $(ECO1_DIR)/drop/so_bench/bench/*workload*.log 1 --revision 1
	@grep -h '^FIGURE' $(ECO1_DIR)/base/so_bench/bench/*workload*.log $(ECO1_DIR)/drop/so_bench/bench/*workload*.log

# Line and branch coverage of the patched RTL
eco1-coverage: eco1-source
	signoff run signoff/jamesonite_eco1.toml --only design,bench,coverage -j $(THREADS) --out $(ECO1_DIR)/base/so_coverage
	signoff run signoff/jamesonite_drop_eco1.toml --only design,bench,coverage -j $(THREADS) --out $(ECO1_DIR)/drop/so_coverage

# Metal-only ECO 1 on a revision's final database (REV=base or drop), in
# build/flow/REV_eco1: the ECO RTL's netlist, the nets that the map taps,
# the spare connections, the route of the changed nets, the final reports
# and the GDS. make eco1-layout REV=base
ECO1_LAYOUT = build/flow/$(REV)_eco1
ECO1_RELEASED = build/flow/$(REV)
ECO1_DESIGN = $(if $(filter drop,$(REV)),designs/jamesonite_drop_eco1.json,designs/jamesonite_eco1.json)
ECO1_MAP = eco/eco1/$(REV).map
ECO1_FLOW = env -u OUT_DIR -u RTL_FILES $(MAKE) -f flow/flow.mk REV=$(REV) OUT_DIR=$(ECO1_LAYOUT)
ECO1_METAL = env -u OUT_DIR -u RTL_FILES $(MAKE) -f flow/flow.mk -f eco/metal.mk REV=$(REV) OUT_DIR=$(ECO1_RELEASED) \
  ECO_DIR=$(ECO1_LAYOUT) ECO_BASE_ODB=$(ECO1_RELEASED)/6_final.odb -o $(ECO1_RELEASED)/6_final.odb

.PHONY: eco1-synth eco1-layout

eco1-synth: eco1-source
	$(ECO1_FLOW) synth DESIGN_JSON=$(ECO1_DESIGN)

eco1-layout: eco1-synth
	@date +%s > $(ECO1_LAYOUT)/eco_started
	mkdir -p $(ECO1_LAYOUT)/logs

# Generic netlist of the ECO RTL, whose wire names the map uses: those it taps are kept
	python3 scripts/eco_anchors.py $(ECO1_MAP) --names > $(ECO1_LAYOUT)/anchor_names.txt
	TOP=jamesonite GENERIC_NETLIST=$(ECO1_LAYOUT)/generic.v GENERIC_KEEP=$(ECO1_LAYOUT)/anchor_names.txt \
	  RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')" \
	  yosys -q -l $(ECO1_LAYOUT)/logs/generic.log -c scripts/generic_netlist.tcl > /dev/null

# Nets of the released layout with the functions that the map taps
	python3 scripts/netlist_compare.py find $(ECO1_RELEASED)/6_final.v --target $(ECO1_LAYOUT)/generic.v \
	  --nets-file $(ECO1_LAYOUT)/anchor_names.txt --json $(ECO1_LAYOUT)/anchors.json > $(ECO1_LAYOUT)/anchors_find.rpt
	python3 scripts/eco_anchors.py $(ECO1_MAP) $(ECO1_LAYOUT)/anchors.json -o $(ECO1_LAYOUT)/anchors.txt

# Spare connections on the released database
	ECO_BASE_ODB=$(ECO1_RELEASED)/6_final.odb ECO_DIR=$(ECO1_LAYOUT) ECO_NAME=eco1 ECO_MAP=$(ECO1_MAP) \
	  ECO_ANCHORS=$(ECO1_LAYOUT)/anchors.txt $(OPENROAD_RUN) flow/metal_edit.tcl > $(ECO1_LAYOUT)/logs/metal_edit.log 2>&1 \
	  || (tail -20 $(ECO1_LAYOUT)/logs/metal_edit.log; exit 1)
	grep '^metal:' $(ECO1_LAYOUT)/logs/metal_edit.log

# Every register's next state in the patched netlist against the ECO RTL's
# netlist, each spare flop paired with the register that the map names
# (eco_flops.txt). Unused spare flops are the only registers of one side.
	pairs=$$(awk 'NF == 2 { printf " --pair %s=%s", $$1, $$2 }' $(ECO1_LAYOUT)/eco_flops.txt); \
	  test -n "$$pairs" || { echo "eco1: no spare flop in $(ECO1_LAYOUT)/eco_flops.txt"; exit 1; }; \
	  python3 scripts/netlist_compare.py registers $(ECO1_LAYOUT)/6_patched.v $(ECO1_LAYOUT)/1_synth.v \
	    $$pairs --fail-on-difference > $(ECO1_LAYOUT)/eco_registers.rpt \
	  || (grep -E '^(differs|only|summary)' $(ECO1_LAYOUT)/eco_registers.rpt | head -20; exit 1)
	grep '^summary' $(ECO1_LAYOUT)/eco_registers.rpt
	@if grep '^unused' $(ECO1_LAYOUT)/eco_registers.rpt | grep -v -E '^unused +A only spare_g[0-9]+_flop '; then \
	  echo "eco1: registers other than spare flops are unused"; exit 1; fi

# Route of the changed nets, final reports and GDS
	$(ECO1_METAL) $(ECO1_LAYOUT)/6_final.odb
	FINISH_METAL=1 ECO_NAME=eco1 OUT_DIR=$(ECO1_LAYOUT) $(OPENROAD_RUN) flow/finish.tcl > $(ECO1_LAYOUT)/logs/6_final.log 2>&1 \
	  || (tail -20 $(ECO1_LAYOUT)/logs/6_final.log; exit 1)
	cat $(ECO1_LAYOUT)/6_final_timing.rpt
	$(ECO1_METAL) $(ECO1_LAYOUT)/6_final.gds
	@echo "eco1: $(REV) in $$(( $$(date +%s) - $$(cat $(ECO1_LAYOUT)/eco_started) )) s"
