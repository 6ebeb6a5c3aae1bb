# Metal-only ECO route: the changed nets of a patched final DEF, every other wire held

export ECO_DIR ?= build/metal/$(REV)
export ECO_NETS ?= $(ECO_DIR)/eco_nets.txt
export ECO_BASE_ODB ?= $(OUT_DIR)/6_final.odb
ECO_BASE_DEF ?= $(basename $(ECO_BASE_ODB)).def
ECO_LOG_DIR = $(ECO_DIR)/logs
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# The router leaves corner spacing to special wiring unchecked, so where its
# checker finds a rerouted net too close to a held one, the next round routes
# again with a blockage there. Where a blockage then stops a net from reaching
# its pin, the round after gives the blockage back and reroutes the held net
# instead. Rerouting every such held net from the start left the router with 5
# violations that it could not clear. At most this many rounds:
METAL_ROUNDS ?= 12
# METAL_RESUME=1 goes on from the round and lists where a run stopped; the
# rounds repeat exactly, so it gives what an uninterrupted run gives
METAL_RESUME ?= 0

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
	if [ "$(METAL_RESUME)" != 1 ] || [ ! -f $(ECO_DIR)/reroute_round.txt ]; then \
	  cp $(ECO_NETS) $(ECO_DIR)/reroute_nets.txt; \
	  echo "# Routing blockages of the metal route's rounds, from the router's checker" > $(ECO_DIR)/reroute_blockages.txt; \
	  echo "# Held nets rerouted by the metal route's rounds, with their reasons" > $(ECO_DIR)/reroute_reasons.txt; \
	  echo 1 > $(ECO_DIR)/reroute_round.txt; \
	fi
	set -e; round=$$(cat $(ECO_DIR)/reroute_round.txt); while :; do \
	  echo $$round > $(ECO_DIR)/reroute_round.txt; \
	  echo "metal: round $$round"; \
	  python3 scripts/def_splice.py hold $(ECO_DIR)/6_patched.def $(ECO_DIR)/reroute_nets.txt --lef $(TECH_LEF) \
	    --blockages $(ECO_DIR)/reroute_blockages.txt -o $(ECO_DIR)/6_held.def; \
	  status=0; $(ROUTE_RUN) METAL_STEP=route $(OPENROAD_RUN) flow/metal_route.tcl > $(ECO_LOG_DIR)/6_metal_route_$$round.log 2>&1 \
	    || status=$$?; \
	  grep -E '^metal:|DRT-0267' $(ECO_LOG_DIR)/6_metal_route_$$round.log | tail -3; \
	  if [ $$status -eq 4 ] && [ $$round -lt $(METAL_ROUNDS) ]; then \
	    cp $(ECO_DIR)/6_metal_drc.rpt $(ECO_DIR)/6_metal_drc_$$round.rpt; \
	    given=0; python3 scripts/def_splice.py unblock $(ECO_DIR)/6_metal_drc.rpt $(ECO_DIR)/reroute_nets.txt \
	      --blockages $(ECO_DIR)/reroute_blockages.txt --reasons $(ECO_DIR)/reroute_reasons.txt || given=$$?; \
	    if [ $$given -ne 3 ]; then echo "metal: router violations after round $$round ($(ECO_DIR)/6_metal_drc.rpt)"; exit 1; fi; \
	    round=$$((round + 1)); continue; \
	  fi; \
	  if [ $$status -ne 0 ]; then tail -20 $(ECO_LOG_DIR)/6_metal_route_$$round.log; exit 1; fi; \
	  python3 scripts/def_splice.py splice $(ECO_DIR)/6_patched.def $(ECO_DIR)/6_routed.def $(ECO_DIR)/reroute_nets.txt \
	    -o $(ECO_DIR)/6_final.def; \
	  python3 scripts/def_splice.py boxes $(ECO_DIR)/6_final.def $(ECO_DIR)/reroute_nets.txt -o $(ECO_DIR)/6_metal_boxes.txt; \
	  METAL_STEP=check $(OPENROAD_RUN) flow/metal_route.tcl > $(ECO_LOG_DIR)/6_metal_check_$$round.log 2>&1 \
	    || { tail -20 $(ECO_LOG_DIR)/6_metal_check_$$round.log; exit 1; }; \
	  cp $(ECO_DIR)/6_metal_check.rpt $(ECO_DIR)/6_metal_check_$$round.rpt; \
	  status=0; python3 scripts/def_splice.py widen $(ECO_DIR)/6_metal_check.rpt $(ECO_DIR)/reroute_nets.txt \
	    --blockages $(ECO_DIR)/reroute_blockages.txt || status=$$?; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$round -ge $(METAL_ROUNDS) ]; then \
	    echo "metal: checker markers remain after round $$round ($(ECO_DIR)/6_metal_check.rpt)"; exit 1; \
	  fi; \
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
