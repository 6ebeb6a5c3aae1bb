# Electrical repair, detailed placement and setup repair at the slow corner

source flow/setup.tcl
read_db $::env(OUT_DIR)/3_2_scan.odb
load_timing
set out $::env(OUT_DIR)
estimate_parasitics -placement

# Port buffers and design rules
buffer_ports -inputs -outputs
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
restore_spare_flops
global_connect
detailed_placement
estimate_parasitics -placement
report_tns
report_wns

# Setup
repair_timing -setup -repair_tns 100
restore_spare_flops
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

write_db $out/3_3_place.odb
write_def $out/3_3_place.def

# Timing in the functional mode as sign-off reads it
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_tns > $out/3_3_place_timing.rpt
report_wns >> $out/3_3_place_timing.rpt
report_worst_slack -max >> $out/3_3_place_timing.rpt
report_worst_slack -min >> $out/3_3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/3_3_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
  > $out/3_3_place_paths.rpt

# Worst endpoints with their start points, one line each
set file [open $out/3_3_place_worst.rpt w]
puts $file [format "%8s  %-60s %s" slack_ps startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
  puts $file [format "%8.1f  %-60s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file

source flow/report_cells.tcl
