# Table-ID drop: the base sources, patched in a copy under build/drop

SHELL := /bin/bash

DROP_DIR := build/drop
DROP_SOURCE := $(DROP_DIR)/src
DROP_COPY := rtl tb tests/cases model doc signoff designs design.json
DROP_PATCHES := $(sort $(wildcard eco/*.patch))
THREADS ?= 4

.PHONY: drop-design drop-source drop-bench bench-drop-lanes

drop-design:
	python3 eco/drop_design.py

# Copy and patch
# The copy is redone only when the hash of the patches and the copied files changes, since
# a checkout or a copy resets file dates without changing anything.
drop-source:
	python3 eco/drop_design.py --check
	@set -e; \
	files=$$(find $(DROP_COPY) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort); \
	hash=$$(sha256sum $$files $(DROP_PATCHES) | sha256sum | cut -c1-64); \
	if [ "$$(cat $(DROP_SOURCE)/.source_hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "drop source: up to date, $$hash"; exit 0; \
	fi; \
	rm -rf $(DROP_SOURCE); \
	mkdir -p $(DROP_SOURCE); \
	tar -c $$files | tar -x -C $(DROP_SOURCE); \
	for patch in $(DROP_PATCHES); do \
	  echo "drop source: $$patch"; \
	  patch -d $(DROP_SOURCE) -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- < $$patch; \
	done; \
	echo "$$hash" > $(DROP_SOURCE)/.source_hash; \
	echo "drop source: patched, $$hash"

# Bench on the patched RTL
# The bench takes the revision from CAPABILITY, so we also require the workload run to have
# seen the drop. Otherwise a patch that no longer sets REVISION would pass on the base vectors.
# The goals need a layout of the drop (die area), so the drop's goals are judged by make signoff.
drop-bench: drop-source
	signoff run signoff/jamesonite_drop.toml --only design,bench -j $(THREADS) --out $(DROP_DIR)/so_bench
	@grep -h '^FIGURE' $(DROP_DIR)/so_bench/bench/*workload*.log
	python3 scripts/capability_field.py $(DROP_DIR)/so_bench/bench/*workload*.log 0 --revision 1

# The drop bench at every accepted lane count, each in its own copy
bench-drop-lanes: drop-source
	for lanes in 3 4 5; do \
	  copy=$(DROP_DIR)/lanes$$lanes; \
	  rm -rf $$copy && mkdir -p $$copy/designs && \
	  cp -r $(DROP_SOURCE)/. $$copy/ && \
	  tar -c flow/config.mk constraints | tar -x -C $$copy && \
	  sed 's#$(DROP_SOURCE)/##' designs/jamesonite_drop.json > $$copy/designs/jamesonite_drop.json && \
	  sed -i "s/parameter int MUL_LANES = [0-9]*;/parameter int MUL_LANES = $$lanes;/" $$copy/rtl/jamesonite_pkg.sv && \
	  (cd $$copy && signoff run signoff/jamesonite_drop.toml --only design,bench -j $(THREADS) --out so) && \
	  grep -h '^FIGURE' $$copy/so/bench/*workload*.log && \
	  grep -q "$$lanes lanes, drop revision" $$copy/so/bench/*workload*.log || exit 1; \
	done
