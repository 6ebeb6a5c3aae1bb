# Cell counts, threshold mix, utilization of the L and density by quarter

set block [ord::get_db_block]
set size [ord::dbu_to_microns [[$block getDieArea] xMax]]
set half [expr {$size / 2.0}]
if {![info exists cells_report]} {
  set cells_report 3_3_place_cells.rpt
}
set report [open $::env(OUT_DIR)/$cells_report w]

# Regions as boxes {x0 y0 x1 y1} in um. The inner corner is the part of the
# L within 30 um of the notch's corner.
set corner_reach 30.0
set regions [dict create \
  southwest [list [list 0 0 $half $half]] \
  northwest [list [list 0 $half $half $size]] \
  southeast [list [list $half 0 $size $half]] \
  "inner corner" [list \
    [list [expr {$half - $corner_reach}] [expr {$half - $corner_reach}] $half $half] \
    [list [expr {$half - $corner_reach}] $half $half [expr {$half + $corner_reach}]] \
    [list $half [expr {$half - $corner_reach}] [expr {$half + $corner_reach}] $half]]]

proc box_contains {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Area of a box within another
proc box_overlap {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  set width [expr {min($x1, $u1) - max($x0, $u0)}]
  set height [expr {min($y1, $v1) - max($y0, $v0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

foreach key {cells taps sram flops buffers LVT RVT SLVT} {
  set count($key) 0
}
foreach name [dict keys $regions] {
  set cell_area($name) 0.0
  set row_area($name) 0.0
}
set total_area 0.0
set tap_area 0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr count(sram)
    continue
  }
  if {[string match FILLER* $name]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match TAPCELL* $name]} {
    incr count(taps)
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr count(cells)
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      incr count([dict get {L LVT R RVT SL SLVT} $vt])
    }
    if {[regexp {^(SDFH|DFF)} $name]} {
      incr count(flops)
    }
    if {[regexp {^(BUF|HB)} $name]} {
      incr count(buffers)
    }
  }
  set total_area [expr {$total_area + $area}]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict for {name boxes} $regions {
    foreach region $boxes {
      if {[box_contains $region $x $y]} {
        set cell_area($name) [expr {$cell_area($name) + $area}]
      }
    }
  }
}

# Free area is the area of the rows, which stop at the SRAM halos. Rows are
# cut at the region lines.
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  set free_area [expr {$free_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  dict for {name boxes} $regions {
    foreach region $boxes {
      set row_area($name) [expr {$row_area($name) + [box_overlap $row_box $region]}]
    }
  }
}

puts $report [format "die                 %.2f x %.2f um" $size $size]
puts $report [format "cells               %d (taps %d and SRAMs %d not counted)" $count(cells) $count(taps) $count(sram)]
puts $report [format "flops               %d" $count(flops)]
puts $report [format "buffers             %d" $count(buffers)]
foreach vt {LVT RVT SLVT} {
  puts $report [format "%-19s %d (%.1f%%)" $vt $count($vt) [expr {100.0 * $count($vt) / $count(cells)}]]
}
puts $report [format "cell area           %.1f um2 with taps (%.1f um2 of taps)" $total_area $tap_area]
puts $report [format "free area           %.1f um2" $free_area]
puts $report [format "utilization         %.1f%%" [expr {100.0 * $total_area / $free_area}]]
dict for {name boxes} $regions {
  puts $report [format "density %-12s %.1f%% of %.1f um2" $name \
    [expr {100.0 * $cell_area($name) / $row_area($name)}] $row_area($name)]
}
close $report
puts [exec cat $::env(OUT_DIR)/$cells_report]
