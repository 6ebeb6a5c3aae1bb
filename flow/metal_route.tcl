# Metal-only ECO: route the changed nets alone, then read the spliced DEF back

source flow/setup.tcl
set eco $::env(ECO_DIR)
set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef

set start [clock seconds]
proc metal_log {message} {
  puts [format "metal: %4d s, %s" [expr {[clock seconds] - $::start}] $message]
}

if {$::env(METAL_STEP) eq "route"} {
  # Every net but the changed ones is special wiring in this DEF, so the
  # router keeps off it. The router rips up ordinary nets of a routed block,
  # and FIXED wires or dont_touch do not stop it.
  read_def $eco/6_held.def
  set block [ord::get_db_block]
  set open 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      incr open
    }
  }
  metal_log "$open nets to route"

  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -congestion_report_file $eco/6_metal_congestion.rpt -verbose
  metal_log "global route done"

  # The router does not apply the M2/M3 corner spacing rule (LEF58
  # CORNERSPACING, 20 nm) between its wires and special wiring, so a clean
  # route here can still break it against held wires. Sign-off's routing
  # and DRC checks see those corners once the nets are ordinary again.
  # A round that routes clean does so in about five iterations. One that is
  # still short after 20 has a blockage in a net's way, which the next round
  # gives back, so the router's 64 iterations are not waited out.
  detailed_route -output_drc $eco/6_metal_drc.rpt -verbose 1 -droute_end_iter 20
  set violations [drt::detailed_route_num_drvs]
  # ASAP7's LEFs carry no antenna rules, so this count stays at zero
  check_antennas -report_file $eco/6_metal_antenna.rpt
  set antennas [ant::antenna_violation_count]
  metal_log "detailed route: $violations violations, $antennas antenna violations"

  write_def $eco/6_routed.def
  if {$antennas > 0} {
    error "metal: $antennas antenna violations ($eco/6_metal_antenna.rpt)"
  }
  # Router violations end the session with status 4, so that the round can
  # give a blockage that caused them back to its held net
  if {$violations > 0} {
    puts "metal: $violations router violations ($eco/6_metal_drc.rpt)"
    exit 4
  }
  exit
}

# Check: the router leaves corner spacing (LEF58_CORNERSPACING on M2 and M3)
# unchecked between its new wires and special wiring, so the final database,
# where every net is ordinary again, is checked by the router's own checker
# around each rerouted net. Markers go to 6_metal_check.rpt.
if {$::env(METAL_STEP) eq "check"} {
  read_def $eco/6_final.def
  set report [open $eco/6_metal_check.rpt w]
  set count 0
  set boxes [open $eco/6_metal_boxes.txt]
  foreach line [split [string trim [read $boxes]] \n] {
    lassign $line name x0 y0 x1 y1
    drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $eco/6_metal_check_net.rpt
    set channel [open $eco/6_metal_check_net.rpt]
    puts -nonewline $report [read $channel]
    close $channel
    incr count
  }
  close $boxes
  close $report
  file delete $eco/6_metal_check_net.rpt
  metal_log "$count rerouted nets checked"
  exit
}

# Read-back: the spliced DEF is the ECO's final database
read_def $eco/6_final.def
set block [ord::get_db_block]
set base [odb::dbDatabase_create]
odb::read_db $base $::env(ECO_BASE_ODB)
set base_block [[$base getChip] getBlock]

# DEF writes LOCKED cells (the taps) as FIXED, which reads back as FIRM, and
# carries no block properties (the bus order that write_verilog follows), so
# both are taken from the database that the patch was made on.
set restored 0
set moved 0
foreach inst [$base_block getInsts] {
  set other [$block findInst [$inst getName]]
  if {$other eq "NULL" || [[$other getMaster] getName] ne [[$inst getMaster] getName]
      || [$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]
      || [$other isFixed] != [$inst isFixed] || [$other isPlaced] != [$inst isPlaced]} {
    incr moved
  } elseif {[$other getPlacementStatus] ne [$inst getPlacementStatus]} {
    $other setPlacementStatus [$inst getPlacementStatus]
    incr restored
  }
}
foreach property [odb::dbProperty_getProperties $base_block] {
  set kind [lindex {dbStringProperty dbBoolProperty dbIntProperty dbDoubleProperty} [$property getType]]
  set value [[odb::${kind}_find $base_block [$property getName]] getValue]
  odb::${kind}_create $block [$property getName] $value
}
metal_log "$restored placement states and [llength [odb::dbProperty_getProperties $block]] block properties restored"

# DEF carries no core area polygon, so read_def derives one from the rows,
# with every gap between rows (the SRAMs' cut-outs) as a notch; the hand-off's
# floorplan compare then finds another core. The base's polygon is restored.
$block setCoreArea [$base_block getCoreAreaPolygon]

write_db $eco/6_final.odb
write_def $eco/6_final_readback.def
write_verilog $eco/6_final.v
check_antennas -report_file $eco/6_final_antenna.rpt
set antennas [ant::antenna_violation_count]

# Same technology, libraries, rows, tracks, pins and placement as the base
set differences {}
if {$moved > 0 || [llength [$base_block getInsts]] != [llength [$block getInsts]]} {
  lappend differences "$moved instances moved, changed or missing"
}

proc names {objects} {
  lmap object $objects {$object getName}
}

proc box {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

if {[names [[$base getTech] getLayers]] ne [names [[ord::get_db_tech] getLayers]]} {
  lappend differences "technology layers"
}
if {[names [[$base getTech] getVias]] ne [names [[ord::get_db_tech] getVias]]} {
  lappend differences "technology vias"
}
foreach library [$base getLibs] {
  set other [[ord::get_db] findLib [$library getName]]
  if {$other eq "NULL"} {
    lappend differences "library [$library getName]"
  } elseif {[names [$library getMasters]] ne [names [$other getMasters]]
            || [names [$library getSites]] ne [names [$other getSites]]} {
    lappend differences "masters or sites of [$library getName]"
  }
}
if {[llength [$base getLibs]] != [llength [[ord::get_db] getLibs]]} {
  lappend differences "library count"
}
if {[$base_block getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]
    || [box [$base_block getDieArea]] ne [box [$block getDieArea]]
    || [box [$base_block getCoreArea]] ne [box [$block getCoreArea]]} {
  lappend differences "units, die or core"
}
set base_rows [lmap row [$base_block getRows] {list [$row getName] [box [$row getBBox]] [$row getOrient]}]
set rows [lmap row [$block getRows] {list [$row getName] [box [$row getBBox]] [$row getOrient]}]
if {$base_rows ne $rows} {
  lappend differences "rows"
}
set base_tracks [lmap grid [$base_block getTrackGrids] {list [[$grid getTechLayer] getName] [$grid getGridX] [$grid getGridY]}]
set tracks [lmap grid [$block getTrackGrids] {list [[$grid getTechLayer] getName] [$grid getGridX] [$grid getGridY]}]
if {$base_tracks ne $tracks} {
  lappend differences "tracks"
}
foreach bterm [$base_block getBTerms] {
  set other [$block findBTerm [$bterm getName]]
  if {$other eq "NULL" || [box [$bterm getBBox]] ne [box [$other getBBox]]} {
    lappend differences "pin [$bterm getName]"
  }
}
if {[llength [$base_block getBTerms]] != [llength [$block getBTerms]]} {
  lappend differences "pin count"
}
metal_log "read back: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength $rows] rows, [llength $tracks] track grids, $antennas antenna violations"

if {[llength $differences] > 0} {
  error "metal: the final database differs from [file tail $::env(ECO_BASE_ODB)] in: [join $differences {, }]"
}
if {$antennas > 0} {
  error "metal: $antennas antenna violations in the final database ($eco/6_final_antenna.rpt)"
}
