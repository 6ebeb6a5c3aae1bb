# Hand-off views of one final database at one corner

set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set out $::env(VIEW_DIR)
set tag [dict get {slow SS typical TT fast FF} $corner]
set name jamesonite_[string tolower $tag]

# Libraries of this corner only
# With several corners in one session the fast model takes the slow corner's
# clock-to-output and hides hold misses, so every corner has a session of its
# own. setup.tcl knows only SS and FF, so the libraries are read here.
set corners {}
source flow/setup.tcl
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

read_db $source/6_final.odb
read_spef $source/6_final.spef
set clock_tree_built 1

# Timing model, functional mode
# Its constraints have no port drivers or loads, because write_timing_model
# would count the clock port's driver into every arc and add the output loads
# to those of the chip.
set ::env(SDC_FILE) $out/jamesonite_func_model.sdc
load_timing
set_case_analysis 0 [get_ports {scan_en test_mode}]
write_timing_model -library_name $name -cell_name $::env(TOP) $out/$name.lib

# Supplies as pg_pin groups
# write_timing_model gives VDD and VSS as plain input pins, which a chip-level
# STA would take for unconstrained signals.
set stream [open $out/$name.lib]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "views: no nominal voltage in $name.lib"
}
set supplies 0
set voltage_map ""
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set type [dict get {POWER primary_power GROUND primary_ground} [$bterm getSigType]]
  set supply [$bterm getName]
  set pin [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $supply]
  set pg_pin [format "pg_pin(\"%s\") \{\n      pg_type : %s;\n      voltage_name : \"%s\";\n    \}" $supply $type $supply]
  incr supplies [regsub $pin $text $pg_pin text]
  append voltage_map [format "  voltage_map (%s, %s);\n" $supply [expr {$type eq "primary_power" ? $voltage : 0}]]
}
if {$supplies != 2} {
  error "views: $supplies supply pins found in $name.lib, expected VDD and VSS"
}
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$voltage_map" text
set stream [open $out/$name.lib w]
puts -nonewline $stream $text
close $stream

# Timing reports, each mode as sign-off reads it
# Setup is reported at SS and hold at FF.
if {$corner ne "typical"} {
  set check [dict get {slow max fast min} $corner]
  set kind [dict get {max setup min hold} $check]
  foreach mode {func shift} {
    set ::env(SDC_FILE) [mode_sdc $mode]
    load_timing
    set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en test_mode}]
    set report $out/jamesonite_${mode}_${kind}_[string tolower $tag].rpt
    set stream [open $report w]
    puts $stream [format "%s mode at %s, %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $mode $tag $kind \
      [sta::time_sta_ui [sta::worst_slack_cmd $check]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $check]] \
      [sta::endpoint_violation_count $check]]
    close $stream
    report_checks -path_delay $check -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 >> $report
  }
}

# Corner-free views, once
if {$corner ne "slow"} {
  exit
}
foreach mode {func shift} {
  set ::env(SDC_FILE) [mode_sdc $mode]
  load_timing
  set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en test_mode}]
  write_sdc $out/jamesonite_$mode.sdc
}

# Abstract with the obstructions cut back to the L
# write_abstract_lef obstructs the whole bounding box on every layer, so its
# northeast quarter, which belongs to the neighbor, is replaced by the die
# polygon. The ASAP7 technology LEF has no OVERLAP layer to carry the outline.
write_abstract_lef -bloat_occupied_layers $out/jamesonite_box.lef
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set box [format "RECT  %g %g %g %g ;" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  {expr {double($value) / $units}}]]
set polygon "POLYGON"
set points [[$block getDieAreaPolygon] getPoints]
set first [$points get 0]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {$index > 0 && [$point getX] == [$first getX] && [$point getY] == [$first getY]} {
    continue
  }
  append polygon [format " %g %g" [expr {double([$point getX]) / $units}] [expr {double([$point getY]) / $units}]]
}
append polygon " ;"
set source_lef [open $out/jamesonite_box.lef]
set lef [open $out/jamesonite.lef w]
set obstruction 0
set replaced 0
foreach line [split [string trimright [read $source_lef] "\n"] "\n"] {
  if {[string trim $line] eq "OBS"} {
    set obstruction 1
  }
  if {$obstruction && [string trim $line] eq $box} {
    set line [regsub {RECT.*} $line $polygon]
    incr replaced
  }
  puts $lef $line
}
close $source_lef
close $lef
file delete $out/jamesonite_box.lef
if {$replaced == 0} {
  error "views: no bounding-box obstruction found in the abstract"
}
puts "views: $replaced obstructions cut back to the die polygon"

# Netlists, with and without fill and taps
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical_masters} {
    lappend physical_masters [$master getName]
  }
}
write_verilog -include_pwr_gnd $out/jamesonite_physical.v
write_verilog -remove_cells $physical_masters $out/jamesonite.v
puts "views: physical-only masters [lsort $physical_masters]"
