# Metal-only ECO route: the changed nets of a patched final DEF, every other wire held

export ECO_DIR ?= build/metal/$(REV)
export ECO_NETS ?= $(ECO_DIR)/eco_nets.txt
export ECO_BASE_ODB ?= $(OUT_DIR)/6_final.odb
ECO_BASE_DEF ?= $(basename $(ECO_BASE_ODB)).def
ECO_LOG_DIR = $(ECO_DIR)/logs
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# The router leaves corner spacing to special wiring unchecked, so the held
# nets that its checker finds against a rerouted net are rerouted too, in up
# to this many rounds
METAL_ROUNDS ?= 4

.PHONY: metal-route metal-gds

metal-route: $(ECO_DIR)/6_final.odb
metal-gds: $(ECO_DIR)/6_final.gds

# The patch may change the connections of listed nets only. The routed DEF
# must read back to itself, and only listed nets may differ from the base.
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_patched.def $(ECO_NETS) $(ECO_BASE_ODB) flow/metal_route.tcl scripts/def_splice.py flow/setup.tcl
	mkdir -p $(ECO_LOG_DIR)
	rm -f $@
	python3 scripts/def_splice.py compare $(ECO_BASE_DEF) $(ECO_DIR)/6_patched.def --allow $(ECO_NETS) \
	  > $(ECO_DIR)/6_patched_compare.rpt || (tail -20 $(ECO_DIR)/6_patched_compare.rpt; exit 1)
	tail -2 $(ECO_DIR)/6_patched_compare.rpt
	cp $(ECO_NETS) $(ECO_DIR)/reroute_nets.txt
	: > $(ECO_DIR)/reroute_reasons.txt
	set -e; round=1; while :; do \
	  echo "metal: round $$round, $$(wc -l < $(ECO_DIR)/reroute_nets.txt) nets to route"; \
	  python3 scripts/def_splice.py hold $(ECO_DIR)/6_patched.def $(ECO_DIR)/reroute_nets.txt --lef $(TECH_LEF) \
	    -o $(ECO_DIR)/6_held.def; \
	  $(ROUTE_RUN) METAL_STEP=route $(OPENROAD_RUN) flow/metal_route.tcl > $(ECO_LOG_DIR)/6_metal_route_$$round.log 2>&1 \
	    || { tail -20 $(ECO_LOG_DIR)/6_metal_route_$$round.log; exit 1; }; \
	  grep -E '^metal:|DRT-0267' $(ECO_LOG_DIR)/6_metal_route_$$round.log | tail -4; \
	  python3 scripts/def_splice.py splice $(ECO_DIR)/6_patched.def $(ECO_DIR)/6_routed.def $(ECO_DIR)/reroute_nets.txt \
	    -o $(ECO_DIR)/6_final.def; \
	  python3 scripts/def_splice.py boxes $(ECO_DIR)/6_final.def $(ECO_DIR)/reroute_nets.txt -o $(ECO_DIR)/6_metal_boxes.txt; \
	  METAL_STEP=check $(OPENROAD_RUN) flow/metal_route.tcl > $(ECO_LOG_DIR)/6_metal_check_$$round.log 2>&1 \
	    || { tail -20 $(ECO_LOG_DIR)/6_metal_check_$$round.log; exit 1; }; \
	  cp $(ECO_DIR)/6_metal_check.rpt $(ECO_DIR)/6_metal_check_$$round.rpt; \
	  status=0; python3 scripts/def_splice.py widen $(ECO_DIR)/6_metal_check.rpt $(ECO_DIR)/reroute_nets.txt \
	    -o $(ECO_DIR)/reroute_next.txt --reasons $(ECO_DIR)/reroute_reasons.txt || status=$$?; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$round -ge $(METAL_ROUNDS) ]; then \
	    echo "metal: checker markers remain after round $$round ($(ECO_DIR)/6_metal_check.rpt)"; exit 1; \
	  fi; \
	  mv $(ECO_DIR)/reroute_next.txt $(ECO_DIR)/reroute_nets.txt; \
	  round=$$((round + 1)); \
	done
	METAL_STEP=readback $(OPENROAD_RUN) flow/metal_route.tcl > $(ECO_LOG_DIR)/6_metal_readback.log 2>&1 \
	  || (tail -20 $(ECO_LOG_DIR)/6_metal_readback.log; rm -f $@; exit 1)
	grep '^metal:' $(ECO_LOG_DIR)/6_metal_readback.log
	cmp $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final_readback.def || (rm -f $@; exit 1)
	python3 scripts/def_splice.py compare $(ECO_BASE_DEF) $(ECO_DIR)/6_final.def --allow $(ECO_DIR)/reroute_nets.txt \
	  > $(ECO_DIR)/6_final_compare.rpt || (tail -20 $(ECO_DIR)/6_final_compare.rpt; rm -f $@; exit 1)
	tail -2 $(ECO_DIR)/6_final_compare.rpt

# The flow's own GDS rule, run in the ECO's folder so that the layer file
# finds its LEFs from there
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb
	rm -f $@
	$(MAKE) -f flow/flow.mk $@ OUT_DIR=$(ECO_DIR) -o $<
