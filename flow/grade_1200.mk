# 1.2 GHz speed grade of the table-ID drop revision: the grade's flow
# settings, then the shared flow. The shared defaults (flow/config.mk, read
# with ?=) are not edited: this file sets the grade's values first.
#
#   make -f flow/grade_1200.mk gds       the grade, from the drop's patched RTL to GDS
#
# The grade is the drop's RTL in the drop's floorplan, pins and spares, at a
# core clock of 833 ps.

# Period of the core clock (synthesis), and the grade's constraints, made by
# scripts/grade_sdc.py from the 1.066 GHz grade's
export CLOCK_PERIOD_PS = 833
export SDC_FILE = constraints/func_1200.sdc
export SHIFT_SDC_FILE = constraints/shift_1200.sdc
GRADE_SDC_FILES = $(SDC_FILE) $(SHIFT_SDC_FILE)

# The drop's sources and floorplan figures, with the grade's define
# (designs/jamesonite_drop_1200.json)
export REV = drop
DESIGN_JSON = designs/jamesonite_drop_1200.json
export SYNTH_DEFINES = JAMESONITE_GRADE_1200
export OUT_DIR ?= build/flow/drop_1200

include flow/flow.mk

# Every stage is redone when the grade's settings or constraints change
$(OUT_DIR)/1_synth.v $(OUT_DIR)/2_1_floorplan.odb $(OUT_DIR)/2_2_macros.odb $(OUT_DIR)/2_3_pins.odb \
$(OUT_DIR)/2_4_pdn.odb $(OUT_DIR)/3_1_global.odb $(OUT_DIR)/3_2_scan.odb $(OUT_DIR)/3_3_place.odb \
$(OUT_DIR)/4_1_cts.odb $(OUT_DIR)/5_1_tune.odb $(OUT_DIR)/5_1_grt.odb $(OUT_DIR)/5_3_eco.odb \
$(OUT_DIR)/6_final.odb: flow/grade_1200.mk $(GRADE_SDC_FILES)
