# Last repairs on the routed database: slew, setup and hold from extracted
# parasitics, new and resized cells legalized around locked ones, and only
# the nets that they touch rerouted.
#
# ECO_STEP=extract writes the extracted parasitics and nothing else. The
# extractor drops the router's patches from the database of its session,
# and a detailed route in that session then found 1,809 nets broken and
# crashed (DRT checkConnectivity), so the repair runs in a session of its
# own (ECO_STEP=repair) that reads the parasitics from the file.

set corners {slow fast}
source flow/setup.tcl
set out $::env(OUT_DIR)
read_db $out/5_2_route.odb
set clock_tree_built 1
load_timing

if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/5_3_eco_input.spef
  exit
}

foreach corner $corners {
  read_spef -corner $corner $out/5_3_eco_input.spef
}
set block [ord::get_db_block]

proc eco_report {label} {
  puts [format "eco: %s: setup WNS %.1f ps, hold WNS %.1f ps, slew violations %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count]]
}
eco_report "routed"

# Each net's pins, by instance, pin and cell, before the edits
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before [net_pins $block]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 0
repair_timing -hold -hold_margin 2 -max_buffer_percent 5

# Legalization moves only new and resized cells: the others are locked for it
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: $added cells added, $resized resized"

# Wires of every net whose pins, cells or places changed are removed, so
# that the router builds them again from the new global routes
set after [net_pins $block]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $out/5_3_eco_congestion.rpt
puts "eco: $rerouted nets to reroute"
eco_report "repaired, before routing"

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $out/5_3_eco_drc.rpt -verbose 1
check_antennas -report_file $out/5_3_eco_antenna.rpt
global_connect
write_db $out/5_3_eco.odb
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $out/5_3_eco_hold.rpt
