# Global route with repair on its parasitics (ROUTE_STEP=global), then
# detailed route (ROUTE_STEP=detailed)

set corners {slow fast}
source flow/setup.tcl
set clock_tree_built 1
set out $::env(OUT_DIR)

# Clock tuning on a first global route (ROUTE_STEP=tune)
# The tree is balanced on placement estimates with every clock wire as M5.
# Global route puts the trunk on M6 and M7 and parts of the leaves on M2 to
# M4, and on release-1.1's base the register skew went from 47 ps at the
# tree to 64 ps at global route (runs/hold-cause.rst). Leaf buffers and the
# buffers above them take threshold twins, as in the ECO, before any
# data-path repair. A twin keeps its footprint, so the routes stay as they
# are. The resizer's estimates do not follow a swap, so the tuning times the
# global routes from a SPEF of them, and the repair step routes again.
if {$::env(ROUTE_STEP) eq "tune"} {
  read_db $out/4_1_cts.odb
  load_timing
  if {$::env(GRT_CLOCK_TUNE_SKEW) > 0} {
    global_route -congestion_iterations 50 -resistance_aware
    estimate_parasitics -global_routing -spef_file $out/5_1_tune.spef
    foreach corner $corners {
      read_spef -corner $corner $out/5_1_tune_$corner.spef
    }
    proc eco_log {text} {
      puts "route: $text"
    }
    set actions [dict create swaps 0]
    set swapped [dict create]
    set tune_skew_goal [expr {$::env(GRT_CLOCK_TUNE_SKEW) + 0.0}]
    source flow/clock_tune.tcl
    foreach corner $corners {
      file delete $out/5_1_tune_$corner.spef
    }
  }
  write_db $out/5_1_tune.odb
  exit
}

if {$::env(ROUTE_STEP) eq "global"} {
  read_db $out/5_1_tune.odb
  load_timing

  # Global route
  # global_route stops on overflow, so a congested design never reaches the
  # detailed router.
  # Resistance-aware layer assignment puts long and critical nets on the upper,
  # less resistive layers. Without it, on release-1.0's drop database, the
  # worst 400 endpoints lost 119 ps of data-path delay on average from the
  # placement estimate to global route (setup -211.8 ps, TNS -32.8 ns), and
  # clock arrivals scattered by 9.9 ps (one sd); with it, setup read -8.4 ps
  # (TNS -48.6 ps) and the scatter 3.4 ps (runs/grt-layers.rst). The flag
  # holds for one call only, so every incremental route repeats it.
  global_route -congestion_iterations 50 -congestion_report_file $out/5_1_congestion.rpt -verbose \
    -resistance_aware
  estimate_parasitics -global_routing
  puts "route: global route parasitics"
  report_wns
  report_tns
  report_worst_slack -min

  # Electrical repair, then timing, each followed by legalization and a
  # reroute of the nets it touched
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  global_route -start_incremental -resistance_aware
  detailed_placement
  global_route -end_incremental -resistance_aware -congestion_report_file $out/5_1_congestion_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100 -setup_margin $::env(GRT_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 20
  restore_spare_flops
  global_route -start_incremental -resistance_aware
  detailed_placement
  global_route -end_incremental -resistance_aware -congestion_report_file $out/5_1_congestion_timing.rpt

  # Legalization and the reroute move some paths again, so setup and hold
  # are repaired once more on the final global routes
  estimate_parasitics -global_routing
  puts "route: after the first repair"
  report_wns
  report_worst_slack -min
  repair_timing -setup -repair_tns 100 -setup_margin $::env(GRT_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 20
  restore_spare_flops

  # Hold buffers and moved cells can leave weak drivers on long wires
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  restore_spare_flops
  global_route -start_incremental -resistance_aware
  detailed_placement
  global_route -end_incremental -resistance_aware -congestion_report_file $out/5_1_congestion_final.rpt
  global_connect
  check_placement -verbose
  estimate_parasitics -global_routing
  puts "route: after repair"
  report_wns
  report_tns
  report_worst_slack -min
  check_antennas

  write_guides $out/route.guide
  write_db $out/5_1_grt.odb
  set file [open $out/5_1_grt_wns.txt w]
  puts $file [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  close $file

  # Functional mode as sign-off reads it, and the worst paths
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set report [open $out/5_1_grt_timing.rpt w]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  close $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
    > $out/5_1_grt_paths.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
    >> $out/5_1_grt_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/5_1_grt_timing.rpt
  puts [exec cat $out/5_1_grt_timing.rpt]
  exit
}

# Timing gate ahead of the long run
set file [open $out/5_1_grt_wns.txt]
set worst [string trim [read $file]]
close $file
if {$worst < $::env(ROUTE_SETUP_LIMIT)} {
  error "route: setup WNS $worst ps at global route is below $::env(ROUTE_SETUP_LIMIT) ps, detailed route not started"
}

# Detailed route, signals on M2 to M7
read_db $out/5_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7
read_guides $out/route.guide
detailed_route -output_drc $out/5_2_route_drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file $out/5_2_route_antenna.rpt
write_db $out/5_2_route.odb
