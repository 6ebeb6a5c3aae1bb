# L-shaped outline, rows and tracks

source flow/setup.tcl

set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_verilog $::env(OUT_DIR)/1_synth.v
link_design $::env(TOP)

source flow/scan_swap.tcl

# Cell area with scan
set block [ord::get_db_block]
set cell_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr sram_count
    set sram_width [ord::dbu_to_microns [$master getWidth]]
    set sram_height [ord::dbu_to_microns [$master getHeight]]
    continue
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# SRAM keep-out inside the core. Each SRAM has its halo on both sides and
# on the side that faces the middle of the die. Its outer side sits on the
# core edge, and the outermost SRAM of each leg also has its back on the core
# edge, so those halos fall outside the core.
set margin $::env(CORE_MARGIN)
set halo_x $::env(SRAM_HALO_X)
set halo_y $::env(SRAM_HALO_Y)
set sram_keepout [expr {$sram_count * ($sram_width + 2 * $halo_x) * ($sram_height + $halo_y)
                        - 2 * $halo_x * ($sram_height + $halo_y)}]

# Taps take a share r of the core, so the L core C for a utilization U is
#   C = (cells + U keep-out) / (U - r)
# and with C = (W/2 - 2m) (3W/2 - 2m) the die side is
#   W = (4m + sqrt(4m^2 + 3C)) / 1.5
# rounded to 1.08 um so that the half side stays on the row (0.27), site
# (0.054) and M1 to M3 track (0.036) grids.
set utilization $::env(UTILIZATION)
set tap_share $::env(TAP_SHARE)
set target [expr {($cell_area + $utilization * $sram_keepout) / ($utilization - $tap_share)}]
set size [expr {(4 * $margin + sqrt(4 * $margin * $margin + 3 * $target)) / 1.5}]
set step 1.08
set size [expr {round($size / $step) * $step}]
if {$::env(DIE_SIZE) ne ""} {
  set size $::env(DIE_SIZE)
}
set half [expr {$size / 2.0}]
set core_area [expr {($half - 2 * $margin) * (3 * $half - 2 * $margin)}]
set tap_area [expr {$tap_share * $core_area}]
puts [format "floorplan: cells %.1f um2, taps (estimate) %.1f um2, %d SRAMs keep out %.1f um2" \
  $cell_area $tap_area $sram_count $sram_keepout]
puts [format "floorplan: die %.2f x %.2f um, L core %.1f um2, utilization %.1f%%" \
  $size $size $core_area [expr {100 * ($cell_area + $tap_area) / ($core_area - $sram_keepout)}]]

# Outline: the box without its northeast quarter
set near $margin
set far [expr {$size - $margin}]
set notch [expr {$half - $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $size 0 $size $half $half $half $half $size 0 $size] \
  -core_area [list $near $near $far $near $far $notch $notch $notch $notch $far $near $far]
source $platform/openRoad/make_tracks.tcl

# M3 keep-off at the notch
# The notch's west edge lies 27 nm east of an M3 track. A wire on that track
# keeps its 18 nm to the notch's routing obstruction, but the M2 and M4 pads
# of a via on it come within 13 and 7 nm, and the detailed router leaves such
# a via in place. An M3 obstruction from that track to the edge keeps wires
# off it. On the other layers, the last track a wire can use leaves room for
# its vias.
set m3 [[ord::get_db_tech] findLayer M3]
set edge [ord::microns_to_dbu $half]
set last_track 0
foreach x [[$block findTrackGrid $m3] getGridX] {
  if {$x < $edge} {
    set last_track [expr {max($last_track, $x)}]
  }
}
odb::dbObstruction_create $block $m3 $last_track $edge $edge [ord::microns_to_dbu $size]

write_db $::env(OUT_DIR)/2_1_floorplan.odb
