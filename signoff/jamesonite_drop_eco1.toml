# Table-ID drop after ECO 1, a metal-only change of the released drop.
include = ["signoff/jamesonite.limits.toml", "signoff/jamesonite.common.toml", "signoff/jamesonite.modes.toml", "signoff/jamesonite.bumps.toml", "$layout_goals"]
design = "designs/jamesonite_drop_eco1.json"
patience = 4

[vars]
flow = "build/flow"
stage = "6_final"
layout_goals = "signoff/jamesonite_drop.goals.toml"

[files]
synth = "$flow/drop_eco1/1_synth.v"
odb = "$flow/drop_eco1/$stage.odb"
gds = "$flow/drop_eco1/6_final.gds"

# Frozen against the released drop

[frozen]
start = "build/flow/drop/6_final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "ECO 1 is made in metal and vias only, from spare cells already placed in the base layers, so that wafers held before metal take it"
