# Libraries and timing setup shared by every OpenROAD stage

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# Corners, LVT first. A stage that sets corners to {slow fast} before this
# file is read gets both. The SRAM has only its typical view at either corner.
if {![info exists corners]} {
  set corners {slow}
}
set corner_args {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  if {[llength $corners] > 1} {
    set corner_args [list -corner $corner]
  }
  foreach vt {L R SL} {
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  read_liberty {*}$corner_args $lib_dir/fakeram_256x128.lib
}

set sram_master fakeram_256x128
set tap_master TAPCELL_ASAP7_75t_L

# Spare flops stay free in every database: the tree builder stops on a
# dont_touch sink (ODB-0370), the scan reorder reconnects their SI, and the
# resizer cannot buffer a scan link into a dont_touch flop (RSZ-3009). After
# each repair step, a spare flop that the resizer retyped is put back.
set spare_flop_master SDFHx1_ASAP7_75t_L

proc restore_spare_flops {} {
  set master [[ord::get_db] findMaster $::spare_flop_master]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g*_flop [$inst getName]] && [$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "spares: $count spare flops put back to $::spare_flop_master"
}

# Constraints of each mode, as the flow's settings name them: SDC_FILE for
# the functional mode and SHIFT_SDC_FILE for the shift mode, by default
# constraints/shift.sdc. A speed grade sets both (flow/grade_1200.mk). They are
# taken once, since stages set SDC_FILE to each mode's file in turn.
if {![info exists ::mode_sdc_files]} {
  set ::mode_sdc_files [dict create func $::env(SDC_FILE) shift constraints/shift.sdc]
  if {[info exists ::env(SHIFT_SDC_FILE)]} {
    dict set ::mode_sdc_files shift $::env(SHIFT_SDC_FILE)
  }
}

proc mode_sdc {mode} {
  return [dict get $::mode_sdc_files $mode]
}

proc load_timing {} {
  global clock_tree_built platform
  if {![info exists clock_tree_built]} {
    set clock_tree_built 0
  }
  read_sdc $::env(SDC_FILE)

  # The flow leaves scan_en free, so that shift paths are repaired too.
  # Sign-off holds it by mode. test_mode stays at 0: with it free, rst_n
  # reaches every register through the test-mode reset bypass under the
  # 938 ps bound, paths that exist only in shift mode at a 10 ns clock.
  unset_case_analysis [get_ports scan_en]

  source $platform/setRC.tcl

  # The platform leaves M8 and M9 without resistance, which stops drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  set_dont_use $::env(DONT_USE_CELLS)

  # Signals on M2 to M7, the clock from M4 up, nothing on the M8/M9 mesh
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}
