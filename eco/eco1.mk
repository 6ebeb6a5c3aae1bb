# ECO 1: STATUS.dropped and metal revision 1, patched into copies of both revisions

ECO1_DIR := build/eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-design eco1-source eco1-bench eco1-coverage

eco1-design:
	python3 eco/eco1/design.py

# Copy and patch, as for the drop: the copy is redone only when the hash of the copied files
# and the patches changes. $(1) is the copy, $(2) its patches in order.
define eco1_copy
	@set -e; \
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
