# Last timing and electrical repairs on the routed database, in two sessions:
# ECO_STEP=extract writes the parasitics, ECO_STEP=repair does the rest

set corners {slow fast}
source flow/setup.tcl
set out $::env(OUT_DIR)
# A second round starts from the first round's database (ECO_INPUT)
if {![info exists ::env(ECO_INPUT)]} {
  set ::env(ECO_INPUT) 5_2_route
}
set input $out/$::env(ECO_INPUT)
read_db $input.odb
set block [ord::get_db_block]
set clock_tree_built 1
set started [clock seconds]

# Extraction drops the router's patches from the database of its session, so
# the repair reads the parasitics in a session of its own and never extracts
# before its database is written
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/5_3_eco_input.spef
  exit
}

proc eco_log {message} {
  puts [format "eco: %4d s, %s" [expr {[clock seconds] - $::started}] $message]
}

# Violators by kind in a report_check_types listing
proc count_violators {file} {
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set kind ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> found]} {
      set kind $found
    } elseif {[string match *VIOLATED* $line]} {
      if {$kind eq ""} {
        error "eco: violator outside a section in $file: $line"
      }
      dict incr counts $kind
    }
  }
  close $channel
  return $counts
}

# Each mode as sign-off reads it, with the test inputs held. The flow's own
# view (test inputs free) is loaded again at the end.
proc signoff_view {label} {
  set view [dict create]
  foreach mode {func shift} {
    set ::env(SDC_FILE) [mode_sdc $mode]
    load_timing
    set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en test_mode}]
    set file $::out/5_3_eco_${label}_${mode}_drv.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $file
    dict set view $mode [dict merge [dict create \
      setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
      tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
      hold [sta::time_sta_ui [sta::worst_slack_cmd min]]] [count_violators $file]]
    report_checks -path_delay max -group_path_count 5 -digits 1 > $::out/5_3_eco_${label}_${mode}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $::out/5_3_eco_${label}_${mode}_hold.rpt
    eco_log [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slew %d, capacitance %d, fanout %d" \
      $label $mode {*}[dict values [dict get $view $mode]]]
  }
  set ::env(SDC_FILE) [mode_sdc func]
  load_timing
  return $view
}

# A view passes at the ECO's margins, which cover the difference between
# this view and sign-off's
proc view_passes {view} {
  dict for {mode figures} $view {
    dict with figures {
      if {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN) || $slew + $capacitance + $fanout > 0} {
        return 0
      }
    }
  }
  return 1
}

proc read_parasitics {file} {
  foreach corner $::corners {
    read_spef -corner $corner $file
  }
}

# Cells are told apart by footprint: a threshold twin keeps every pin shape
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} stem
  return $stem
}

# Threshold twins against the routed database, from the swaps and from setup repair
proc count_twins {block masters} {
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne $master
        && [footprint [dict get $masters $name]] eq [footprint $master]} {
      incr count
    }
  }
  return $count
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The routed database's own router violations, which the ECO may not add to
set channel [open [expr {$::env(ECO_INPUT) eq "5_2_route" ? "$out/5_2_route_drc.rpt" : "$input.drc.rpt"}]]
set routed_violations [regexp -all -line {^violation type:} [read $channel]]
close $channel

read_parasitics $out/5_3_eco_input.spef
set routed [signoff_view routed]
set actions [dict create swaps 0 added 0 hold_buffers 0 resized 0 removed 0 rerouted 0 retries 0 \
  violations $routed_violations written "routed database unchanged" clock_swaps 0 clock_skew {0 0}]
set swapped [dict create]

# Clock leaves by threshold twins (CLOCK_TUNE_SKEW=0 leaves the tree alone)
if {$::env(CLOCK_TUNE_SKEW) > 0} {
  source flow/clock_tune.tcl
}

# Nothing to repair: the routed database goes on as it is, or with the clock swaps
set final ""
if {[dict get $actions clock_swaps] == 0 && [view_passes $routed]} {
  exec cp --dereference $input.odb $out/5_3_eco.odb
  eco_log "routed database passes, copied unchanged"
  set final $routed
} elseif {[dict get $actions clock_swaps] > 0} {
  set tuned [signoff_view tuned]
  if {[view_passes $tuned]} {
    write_db $out/5_3_eco.odb
    dict set actions written "threshold swaps only"
    eco_log "routed database passes with the clock swaps"
    set final $tuned
  }
}

# Threshold swaps for hold
# Each cell on a hold path under ECO_HOLD_MARGIN may take its next slower
# threshold (SLVT to LVT, LVT to RVT). The twin has the same footprint and
# pins, so no wire moves. A swap stays only if setup keeps its slack and the
# endpoint gains.
if {$final eq ""} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
  set slower {SL L L R}
  set setup_floor [expr {min($::env(ECO_SETUP_MARGIN), [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
  for {set pass 1} {$pass <= 6} {incr pass} {
    # Path ends go stale once a cell is replaced, so their pins are read first
    set work {}
    foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
      lappend work [list [[$end vertex] pin] [[$end path] pins]]
    }
    if {[llength $work] == 0} {
      break
    }
    set tried {}
    foreach item $work {
      lassign $item endpoint pins
      foreach pin $pins {
        if {[get_property $endpoint slack_min] >= $hold_margin} {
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
        if {[string match spare_* $name]} {
          continue
        }
        set master [[$inst cell] name]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} {
          continue
        }
        set twin [get_lib_cells -quiet */$stem[dict get $slower $vt]]
        if {[llength $twin] == 0} {
          continue
        }
        set hold [get_property $endpoint slack_min]
        replace_cell $inst [lindex $twin 0]
        if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_floor || [get_property $endpoint slack_min] <= $hold} {
          replace_cell $inst [lindex [get_lib_cells */$master] 0]
        } else {
          dict incr actions swaps
          dict set swapped [[sta::sta_to_db_inst $inst] getName] [get_name [lindex $twin 0]]
        }
      }
    }
  }
  eco_log [format "%d threshold swaps, hold WNS %.1f ps" [dict get $actions swaps] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # Threshold swaps for setup
  # Each cell on a setup path under ECO_SETUP_MARGIN may take its next faster
  # threshold (RVT to LVT, LVT to SLVT), where hold keeps its slack and the
  # endpoint gains. The margin covers the difference between this view and
  # sign-off's: closure-3's drop read +1.0 ps here and -0.027 ps at sign-off
  # on an input-port path (proof_ready to proof_data[110]_reg).
  set margin $::env(ECO_SETUP_MARGIN)
  set faster {R L L SL}
  set hold_floor [expr {min($::env(ECO_HOLD_MARGIN), [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
  set setup_swaps 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set work {}
    foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
      lappend work [list [[$end vertex] pin] [[$end path] pins]]
    }
    if {[llength $work] == 0} {
      break
    }
    set tried {}
    foreach item $work {
      lassign $item endpoint pins
      foreach pin $pins {
        if {[get_property $endpoint slack_max] >= $margin} {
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
        if {[string match spare_* $name]} {
          continue
        }
        set master [[$inst cell] name]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
          continue
        }
        set twin [get_lib_cells -quiet */$stem[dict get $faster $vt]]
        if {[llength $twin] == 0} {
          continue
        }
        set setup [get_property $endpoint slack_max]
        replace_cell $inst [lindex $twin 0]
        if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_floor || [get_property $endpoint slack_max] <= $setup} {
          replace_cell $inst [lindex [get_lib_cells */$master] 0]
        } else {
          incr setup_swaps
          dict incr actions swaps
          dict set swapped [[sta::sta_to_db_inst $inst] getName] [get_name [lindex $twin 0]]
        }
      }
    }
  }
  eco_log [format "%d setup threshold swaps, setup WNS %.1f ps, hold WNS %.1f ps" $setup_swaps \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # Swaps alone keep every wire, so the database is written as it is
  set swapped_view [signoff_view swapped]
  if {[view_passes $swapped_view]} {
    write_db $out/5_3_eco.odb
    dict set actions written "threshold swaps only"
    eco_log "threshold swaps suffice"
    set final $swapped_view
  }
}

# Buffers and sizing
# ECO_BUFFERS=0 keeps the stage to threshold swaps. Buffers need a new
# detailed route (below).
if {![info exists ::env(ECO_BUFFERS)]} {
  set ::env(ECO_BUFFERS) 1
}
set changed {}
if {$final eq "" && $::env(ECO_BUFFERS)} {
  proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set list {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [footprint [[$inst getMaster] getName]]
        lappend list "[$inst getName]/[[$iterm getMTerm] getName]/$cell/[$inst getLocation]/[$inst getOrient]"
      }
      foreach bterm [$net getBTerms] {
        lappend list [$bterm getName]
      }
      dict set pins [$net getName] [lsort $list]
    }
    return $pins
  }
  set pins_before [net_pins $block]

  # The resizer estimates no parasitics on a routed database (EST-0027) and
  # times existing nets on the extracted ones. A net that it builds or splits
  # counts as pin loads only until it is extracted again, so slew is repaired
  # with a margin.
  # Layer assignment as in the flow's global route (flow/route.tcl)
  global_route -start_incremental -resistance_aware
  repair_design -slew_margin 10 -cap_margin 10
  eco_log [format "repair_design: %d buffers" [rsz::repair_design_buffer_count]]
  repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning
  eco_log [format "setup repair: setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  eco_log [format "hold repair: %d buffers, hold WNS %.1f ps" [rsz::hold_buffer_count] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  restore_spare_flops

  # repair_timing -hold leaves a few endpoints (RSZ-0064): each gets a slow
  # buffer of its own, where setup can afford about 20 ps
  set hold_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  for {set round 1} {$round <= 2} {incr round} {
    set ends {}
    foreach end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
      lappend ends [get_full_name [[$end vertex] pin]]
    }
    foreach name $ends {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin slack_max] < 30.0} {
        eco_log "hold endpoint $name left alone"
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      dict incr actions hold_buffers
      set number [dict get $actions hold_buffers]
      insert_buffer -buffer_cell $hold_cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$number -net_name eco_hold_net_$number
    }
  }
  eco_log [format "%d endpoint hold buffers, hold WNS %.1f ps" [dict get $actions hold_buffers] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # Legalize new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      dict incr actions added
    } elseif {[footprint [dict get $masters $name]] ne [footprint $master]} {
      dict incr actions resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  dict set actions removed [expr {[dict size $masters] + [dict get $actions added] - [llength [$block getInsts]]}]
  eco_log [format "%d cells added, %d resized, %d removed" [dict get $actions added] [dict get $actions resized] \
    [dict get $actions removed]]
}

# Reroute what changed: wires of nets whose pins, cells or places changed
if {$final eq "" && $::env(ECO_BUFFERS)} {
  set pins_after [net_pins $block]
  set changed {}
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend changed $name
    }
  }
}
# ECO_REROUTE=changed removes only those wires and routes them again among
# the others. ECO_REROUTE=all (the default) removes every signal wire once
# the incremental global route has given the changed nets their guides, and
# routes the block again from its guides. The router reads the old wires of
# a routed block back with its non-default rules against the rails: the base
# ECO of eco-1 stalled at 164 violations on untouched clock nets, and the
# drop of closure-2 stopped with DRT-1231 at 294, where the block's first
# route from guides had ended clean. The first iteration of an incremental
# route cost as much as a whole route in both.
if {![info exists ::env(ECO_REROUTE)]} {
  set ::env(ECO_REROUTE) all
}
if {$::env(ECO_REROUTE) ni {all changed}} {
  error "eco: ECO_REROUTE is $::env(ECO_REROUTE), not all or changed"
}
if {$final eq "" && [llength $changed] > 0} {
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -resistance_aware -congestion_report_file $out/5_3_eco_congestion.rpt
  global_connect
  if {$::env(ECO_REROUTE) eq "all"} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
      dict incr actions rerouted
    }
  }
  eco_log "[dict get $actions rerouted] nets to route"

  # The router can stop with DRT-1231 on a pin of an untouched cell beside a
  # new one. The wires of every net on that cell are then removed and the
  # route is run again.
  set routed_clean 0
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set route_log $out/5_3_eco_route_$attempt.log
    utl::teeFileBegin $route_log
    set iterations [expr {$::env(ECO_REROUTE) eq "all" ? 64 : 40}]
    set failed [catch {detailed_route -output_drc $out/5_3_eco_drc.rpt -droute_end_iter $iterations -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      dict set actions violations [drt::detailed_route_num_drvs]
      # Violations of the routed database itself stay where the router cannot
      # clear them (drop-5: one M2 spacing to the notch's obstruction)
      set routed_clean [expr {[dict get $actions violations] <= $routed_violations}]
      eco_log "detailed route: [dict get $actions violations] violations, $routed_violations before"
      break
    }
    set channel [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$message ne "DRT-1231" || [llength $pins] == 0} {
      eco_log "detailed route stopped ($message)"
      break
    }
    foreach {line pin} $pins {
      set name [file dirname $pin]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set name [string map {\\ {}} $name]
        set inst [$block findInst $name]
      }
      if {$inst eq "NULL"} {
        error "eco: no instance $name for DRT-1231"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      eco_log "DRT-1231 on $pin, wires of its cell removed"
    }
    dict incr actions retries
  }
}

# A route that did not close leaves the block as the threshold swaps made it,
# on a fresh copy of the routed database
if {$final eq "" && [llength $changed] > 0 && !$routed_clean} {
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $input.odb
  set copy_block [[$copy getChip] getBlock]
  dict for {name master} $swapped {
    [$copy_block findInst $name] swapMaster [$copy findMaster $master]
  }
  odb::write_db $copy $out/5_3_eco.odb
  dict set actions written "threshold swaps only"
  eco_log "buffers not routed clean, threshold swaps only written"
  set final $swapped_view
} elseif {$final eq "" && [llength $changed] > 0} {
  check_antennas -report_file $out/5_3_eco_antenna.rpt
  write_db $out/5_3_eco.odb
  dict set actions written "buffers, sizing and reroute"
  dict set actions swaps [count_twins $block $masters]

  # Extracted again to judge the result, after the database is written
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/5_3_eco_output.spef
  read_parasitics $out/5_3_eco_output.spef
  set final [signoff_view eco]
} elseif {$final eq ""} {
  write_db $out/5_3_eco.odb
  dict set actions written "threshold swaps only"
  dict set actions swaps [count_twins $block $masters]
  set final [signoff_view eco]
}

# Summary
set report [open $out/5_3_eco.rpt w]
puts $report [format "%-34s %10s %10s" "" routed eco]
foreach mode {func shift} {
  foreach {key title} {setup "setup WNS (ps)" tns "setup TNS (ps)" hold "hold WNS (ps)"} {
    puts $report [format "%-34s %10.1f %10.1f" "$mode $title" [dict get $routed $mode $key] [dict get $final $mode $key]]
  }
  foreach key {slew capacitance fanout} {
    puts $report [format "%-34s %10d %10d" "$mode $key violators" [dict get $routed $mode $key] [dict get $final $mode $key]]
  }
}
puts $report [format "%-34s %10d %10d" "router violations (ECO route)" $routed_violations [dict get $actions violations]]
puts $report [format "%-34s %10.1f %10.1f" "register skew of clk, SS (ps)" {*}[dict get $actions clock_skew]]
foreach {key title} {swaps "threshold swaps" clock_swaps "of which clock leaf swaps" added "cells added" hold_buffers "of which endpoint hold buffers" \
  resized "cells resized" removed "cells removed" rerouted "nets routed again" \
  retries "routes stopped by DRT-1231"} {
  puts $report [format "%-34s %21d" $title [dict get $actions $key]]
}
puts $report [format "%-34s %21d" "run time (s)" [expr {[clock seconds] - $started}]]
puts $report "database written: [dict get $actions written]"
close $report

# The new route is judged only once written, and may land a little under the
# margins: flow/flow.mk then runs one more round on this database
file delete $out/5_3_eco.short
if {![view_passes $final]} {
  set file [open $out/5_3_eco.short w]
  puts $file "flow's view after the ECO is under its margins"
  close $file
  eco_log "under the margins after the ECO"
}
eco_log "done"
