# Fill, final database and the final timing at both corners and in both modes

set corners {slow fast}
source flow/setup.tcl
set out $::env(OUT_DIR)

# A metal ECO (FINISH_METAL=1) brings its final database, filled and routed,
# and gets the same netlist, parasitics and reports
if {[info exists ::env(FINISH_METAL)] && $::env(FINISH_METAL)} {
  read_db $out/6_final.odb
} else {
  read_db $out/5_3_eco.odb

  # Fill every row gap, then supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # Final database before extraction, which drops the router's patches
  write_db $out/6_final.odb
  write_def $out/6_final.def
}
write_verilog $out/6_final.v

# Parasitics, one extraction read into both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}

# Each mode as sign-off reads it, with the test inputs held
set clock_tree_built 1
set report [open $out/6_final_timing.rpt w]
foreach mode {func shift} {
  set ::env(SDC_FILE) [mode_sdc $mode]
  load_timing
  set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en test_mode}]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $report [format "%-5s %-5s setup WNS %8.1f  TNS %10.1f  hold WNS %8.1f  (ps)" $mode $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
    > $out/6_final_${mode}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
    > $out/6_final_${mode}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_final_${mode}_drv.rpt
}
close $report

set ::env(SDC_FILE) [mode_sdc func]
load_timing
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_clock_skew -setup -digits 1 > $out/6_final_skew.rpt
report_clock_skew -hold -digits 1 >> $out/6_final_skew.rpt
write_sdc $out/6_final.sdc
puts [exec cat $out/6_final_timing.rpt]

# A metal ECO's new paths: the worst setup and hold paths through the nets
# that it made, functional mode, over both corners
if {[info exists ::env(FINISH_METAL)] && $::env(FINISH_METAL)} {
  set eco_nets [get_nets $::env(ECO_NAME)_*]
  report_checks -path_delay max -through $eco_nets -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $out/6_final_eco_setup.rpt
  report_checks -path_delay min -through $eco_nets -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $out/6_final_eco_hold.rpt
}
