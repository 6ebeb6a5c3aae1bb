# Last hold repairs on the routed database, by threshold swaps that keep every pin and wire

set corners {slow fast}
source flow/setup.tcl
read_db $::env(OUT_DIR)/5_2_route.odb
set clock_tree_built 1
load_timing
set out $::env(OUT_DIR)

# Extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_3_eco_input.spef
foreach corner $corners {
  read_spef -corner $corner $out/5_3_eco_input.spef
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: routed setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]

# Each cell on a failing hold path may take its next slower threshold (SLVT
# to LVT, LVT to RVT). The twin has the same footprint and pins, so no wire
# moves. A swap stays only if setup keeps its slack and the endpoint gains.
# Inserting buffers needs a reroute, which did not close on this design
# (runs/base-5.rst): the incremental detailed route stopped with DRT-1231 on
# pins beside new buffers, and a reroute of every net from the global routes
# stalled at 598 violations.
set slower {SL L L R}
set setup_floor [expr {min(0.0, $setup_before)}]
set swaps 0
set swapped {}
for {set pass 1} {$pass <= 6} {incr pass} {
  # Path ends go stale once a cell is replaced, so their pins are read first
  set work {}
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend work [list [[$end vertex] pin] [[$end path] pins]]
  }
  if {[llength $work] == 0} {
    break
  }
  set tried {}
  foreach item $work {
    lassign $item endpoint pins
    foreach pin $pins {
      if {[get_property $endpoint slack_min] >= 0} {
        break
      }
      if {[sta::is_clock $pin] || [$pin is_top_level_port] || ![$pin is_driver]} {
        continue
      }
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set master [[$inst cell] name]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} {
        continue
      }
      set twin $stem[dict get $slower $vt]
      if {[llength [get_lib_cells */$twin]] == 0} {
        continue
      }
      set hold [get_property $endpoint slack_min]
      replace_cell $inst [lindex [get_lib_cells */$twin] 0]
      set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
      if {$setup < $setup_floor || [get_property $endpoint slack_min] <= $hold} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
      } else {
        incr swaps
        dict set swapped [[sta::sta_to_db_inst $inst] getName] $twin
      }
    }
  }
  puts [format "eco: pass %d, %d swaps so far, hold WNS %.1f ps, setup WNS %.1f ps" $pass $swaps \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

puts [format "eco: %d threshold swaps, setup WNS %.1f ps, hold WNS %.1f ps" $swaps \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $out/5_3_eco_hold.rpt

# Swaps onto a fresh copy of the routed database
# Extraction drops the router's patches from this session's database, and
# without them the GDS loses short M2 pieces, so this one is not written.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(OUT_DIR)/5_2_route.odb
set routed_block [[$routed getChip] getBlock]
dict for {name master} $swapped {
  [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
odb::write_db $routed $out/5_3_eco.odb
