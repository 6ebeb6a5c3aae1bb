# Flow settings by stage

# Synthesis
export CLOCK_PERIOD_PS ?= 938
# The platform's list, and DFFHQx4 because it has no scan twin
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
export UTILIZATION ?= 0.48
export UTILIZATION_BAND ?= 0.02
# Floorplan check: the drop fixed the outline at 48%, and the base, with the
# same outline and fewer cells, lands two to four points lower (46.0% with
# register arrays mapped word by word in synthesis, 44.0% before)
export UTILIZATION_TARGET ?= $(if $(filter drop,$(REV)),0.48,0.45)
export CORE_MARGIN ?= 1.08
# Share of the core taken by taps and end caps
export TAP_SHARE ?= 0.007
export SRAM_HALO_X ?= 0.54
export SRAM_HALO_Y ?= 0.54
# Frozen outline: the side of the box, from the drop's scan netlist at 48%
# utilization (runs/outline.rst). Empty sizes the die from the netlist.
export DIE_SIZE ?= 210.60

# Placement
export PLACE_DENSITY ?= 0.62
# Spare groups: a square grid of this pitch, and more groups until every
# row point lies within the reach of one (flow/spares.tcl)
export SPARE_PITCH ?= 28
export SPARE_REACH ?= 20
export SDC_FILE ?= constraints/func.sdc

# Clock tree
export CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_L
export CTS_BUFFERS ?= BUFx12_ASAP7_75t_L
# Leaf clusters of at most 16 sinks within 25 um. At 20 sinks and 50 um, a
# leaf buffer of the drop sat 20 to 40 um from its sinks, and their clock
# arrived 165 ps after its parent's output (launch 548 ps against a capture
# of 345 ps on the worst path), and 23 pins of the base's send registers had
# 85 ps of clock slew at TT.
export CTS_CLUSTER_SIZE ?= 16
export CTS_CLUSTER_DIAMETER ?= 25
export CTS_EXTRA_ARGS ?=
# Latency balance after the tree (flow/clock_balance.tcl): a subtree whose
# latest register is this many ps or more ahead of the latest register of
# clk gets pad buffers at its input, one for each step
export CLOCK_PAD_BUFFER ?= BUFx2_ASAP7_75t_L
export CLOCK_PAD_FLOOR ?= 15
# Clock tuning on a first global route (flow/route.tcl), the same way, down
# to this register skew at SS. 0 turns it off.
export GRT_CLOCK_TUNE_SKEW ?= 40
# Clock tuning on the routed tree (flow/clock_tune.tcl, in the ECO stage):
# leaf buffers take threshold twins until the register skew at SS is this
# many ps or less, 10 ps inside the design target of 60 ps. 0 turns it off.
export CLOCK_TUNE_SKEW ?= 50
# and stops after this many seconds
export CLOCK_TUNE_SECONDS ?= 900

# Electrical repair margins, in percent of the Liberty limits (320 ps of
# slew). The detailed router's wires run longer than the global routes: in
# base-5 a BUFx2 net that global route passed reached 514 ps after routing.
export SLEW_MARGIN ?= 20
export CAP_MARGIN ?= 20

# Timing repair after the tree, in ps
export SETUP_MARGIN ?= 10
export HOLD_MARGIN ?= 10

# Timing repair at global route, in ps. From global route to the extracted
# routed database, setup fell by up to 24.3 ps in the runs since closure-3,
# so the setup target is that loss plus the ECO's 3 ps. Hold fell by 6 to
# 22 ps, with the routed clock tree's skew, and the ECO makes that up by
# clock tuning, threshold swaps and a few buffers. The hold target is
# therefore twice the ECO's margin and not the loss: at 20 ps, global route
# added 3,600 hold buffers to the base, and at 10 ps 185 (run recover-1).
export GRT_SETUP_MARGIN ?= 25
export GRT_HOLD_MARGIN ?= 10

# ECO on the routed database: the flow's view must read at least these
# margins before the database goes on. Sign-off read setup up to 1.0 ps and
# hold up to 3.1 ps below the flow's view.
export ECO_SETUP_MARGIN ?= 3
export ECO_HOLD_MARGIN ?= 5

# Routing
# Detailed route starts only when setup at global route is above this, in ps
export ROUTE_SETUP_LIMIT ?= -5

# Finishing
export FILL_CELLS ?= $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
