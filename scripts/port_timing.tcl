# Worst paths at chosen ports, as JSON, for the routed design or its timing model

set corner $::env(PORT_CORNER)
set design $::env(PORT_DESIGN)
set out $::env(PORT_OUT)
set tag [dict get {slow SS typical TT fast FF} $corner]

# Libraries of the corner
if {$design eq "routed"} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_db $::env(PORT_DATABASE)
  read_spef $::env(PORT_SPEF)
} else {
  read_liberty $::env(PORT_LIBERTY)
  # The SDC derates the SRAM's cells, so their library must be known
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
  read_verilog $::env(PORT_TOP)
  link_design [file rootname [file tail $::env(PORT_TOP)]]
}

# Constraints, without on-chip variation
# write_timing_model sets the derates aside, so the model holds nominal
# delays, and the routed design is timed the same way to compare.
set clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram_256x128]

# One report for each port and check
set stream [open $out w]
puts $stream "\["
set first 1
foreach port $::env(PORT_LIST) {
  set object [get_ports $port]
  set direction [get_property $object direction]
  foreach delay {max min} {
    if {$direction eq "input"} {
      sta::with_output_to_variable text [list report_checks -from $object -path_delay $delay -format json]
    } else {
      sta::with_output_to_variable text [list report_checks -to $object -path_delay $delay -format json]
    }
    # Warnings of the first timing update land in the capture too
    set start [string first "\{\"checks\"" $text]
    if {$start < 0} {
      error "port_timing: no JSON report for $port $delay"
    }
    set text [string range $text $start end]
    if {!$first} {
      puts $stream ","
    }
    set first 0
    puts $stream "{\"port\": \"$port\", \"direction\": \"$direction\", \"path_delay\": \"$delay\", \"report\": $text}"
  }
}
puts $stream "\]"
close $stream
puts "port_timing: [llength $::env(PORT_LIST)] ports written to $out"
