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

# The resizer does not take its parasitics from the SPEF (EST-0027): on the
# base it saw one of 19 slew violations and inserted no hold buffer
# (RSZ-0064). Slew is therefore repaired on placement parasitics, with a
# margin for the difference. Global-route parasitics of the routed database
# stopped on a net whose global route reached one of its two pins (RSZ-0074).
# Setup is left as routed.
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin 20

# Hold from the extracted parasitics again: a buffer in front of each
# endpoint that misses, in up to three rounds. New nets have no extracted
# parasitics and count as pin loads only.
foreach corner $corners {
  read_spef -corner $corner $out/5_3_eco_input.spef
}
set hold_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set hold_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set ends {}
  foreach end [find_timing_paths -path_delay min -slack_max 2.0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [get_full_name [[$end vertex] pin]]
  }
  if {[llength $ends] == 0} {
    break
  }
  foreach name $ends {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [$pin is_top_level_port]} {
      puts "eco: hold endpoint $name left alone (a port)"
      continue
    }
    # A buffer costs about 20 ps at SS: endpoints without that much setup
    # slack are left for the report
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < 40.0} {
      puts [format "eco: hold endpoint %s left alone (setup slack %.1f ps)" $name $setup]
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr hold_buffers
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
  }
  puts [format "eco: hold round %d, %d endpoints buffered, hold WNS %.1f ps" $round [llength $ends] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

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

# Every signal wire is removed and the design is routed again from its
# global routes, which global_route -end_incremental brings up to date for
# the nets that changed. Removing only the wires of changed nets and of nets
# on cells within 2 um of them left the router stopping with DRT-1231 (a pin
# without access point) on the scan-enable pin of an untouched flop, on the
# base of two make signoff runs.
set after [net_pins $block]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr changed
  }
}
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
}
global_route -end_incremental -congestion_report_file $out/5_3_eco_congestion.rpt
puts "eco: $changed nets changed, wires of $removed nets removed"
eco_report "repaired, before routing"

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $out/5_3_eco_drc.rpt -verbose 1
check_antennas -report_file $out/5_3_eco_antenna.rpt
global_connect
write_db $out/5_3_eco.odb
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $out/5_3_eco_hold.rpt
