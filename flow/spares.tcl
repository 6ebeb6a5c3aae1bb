# Spare cell groups and the metal revision's tie cells

# Sourced by flow/scan.tcl after global placement, ahead of the chains, so
# that each group's flop is stitched like any other scan flop. A group sits
# at each point of a square grid over the rows, and more groups are added
# where a row point is still farther than SPARE_REACH from every group
# (beside the SRAMs and in the channels between them). Its gates and tie
# cells are dont_touch, with every input on the group's own tie-low net and
# every output open. The flop is left free, since the tree builder stops on a
# dont_touch sink (ODB-0370) and flow/scan_order.tcl reconnects its SI; the
# repair steps put it back by name instead (restore_spare_flops in
# flow/setup.tcl).

set spare_pitch $::env(SPARE_PITCH)
set spare_reach $::env(SPARE_REACH)
set spare_sample 2.0

set spare_kinds [subst {
  nand2a NAND2x1_ASAP7_75t_R
  nand2b NAND2x1_ASAP7_75t_R
  nor2a NOR2x1_ASAP7_75t_R
  nor2b NOR2x1_ASAP7_75t_R
  inva INVx2_ASAP7_75t_R
  invb INVx2_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xnor2 XNOR2x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  delay HB2xp67_ASAP7_75t_R
  flop $spare_flop_master
  tiehi TIEHIx1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
}]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Row regions outside the SRAMs, in microns: rows of one extent merged
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set row_boxes {}
set open_box ""
foreach row [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $row_list]]] {
  lassign $row x0 x1 y0 y1
  if {$open_box ne "" && [lindex $open_box 0] == $x0 && [lindex $open_box 1] == $x1 && [lindex $open_box 3] == $y0} {
    lset open_box 3 $y1
    continue
  }
  if {$open_box ne ""} {
    lappend row_boxes $open_box
  }
  set open_box $row
}
lappend row_boxes $open_box
set row_boxes [lmap box $row_boxes {
  lassign $box x0 x1 y0 y1
  list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]
}]

proc row_at {x y} {
  foreach box $::row_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# Sample points over the rows, on a lattice
set samples {}
foreach box $row_boxes {
  lassign $box x0 y0 x1 y1
  for {set y [expr {$y0 + $spare_sample / 2}]} {$y < $y1} {set y [expr {$y + $spare_sample}]} {
    for {set x [expr {$x0 + $spare_sample / 2}]} {$x < $x1} {set x [expr {$x + $spare_sample}]} {
      lappend samples [list $x $y]
    }
  }
}

# Grid points on rows
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set points {}
for {set y [expr {$core_y0 + $spare_pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$core_x0 + $spare_pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch}]} {
    if {[row_at $x $y] ne ""} {
      lappend points [list $x $y]
    }
  }
}
set grid_count [llength $points]

# Distance from each sample to its nearest group
proc cover {point} {
  lassign $point px py
  set index 0
  foreach sample $::samples {
    lassign $sample sx sy
    set distance [expr {hypot($sx - $px, $sy - $py)}]
    if {$distance < [lindex $::distances $index]} {
      lset ::distances $index $distance
    }
    incr index
  }
}
set distances [lrepeat [llength $samples] 1e9]
foreach point $points {
  cover $point
}

# Extra groups where the grid leaves row points uncovered: each at the
# uncovered point that covers most of the others
set reach2 [expr {$spare_reach * $spare_reach}]
while {1} {
  set uncovered {}
  foreach sample $samples distance $distances {
    if {$distance > $spare_reach} {
      lappend uncovered $sample
    }
  }
  if {[llength $uncovered] == 0} {
    break
  }
  set best_point ""
  set best_count -1
  foreach candidate $uncovered {
    lassign $candidate cx cy
    set count 0
    foreach sample $uncovered {
      lassign $sample sx sy
      if {($sx - $cx) * ($sx - $cx) + ($sy - $cy) * ($sy - $cy) <= $reach2} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set best_point $candidate
    }
  }
  lappend points $best_point
  cover $best_point
}

set farthest [tcl::mathfunc::max {*}$distances]

# Groups, cells side by side in rows of at most 3 um, centred on the point
# and clipped to the row. Detailed placement legalises them.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set report [open $::env(OUT_DIR)/spares.rpt w]
puts $report [format "%-6s %8s %8s" group x_um y_um]
set group 0
set spare_cells 0
set held {}
foreach point $points {
  lassign $point px py
  set name [format "spare_g%02d" $group]
  set low_net [odb::dbNet_create $block ${name}_low]
  set row [row_at $px $py]
  lassign $row row_x0 row_y0 row_x1 row_y1
  set width [expr {min(3.0, $row_x1 - $row_x0)}]
  set left [expr {max($row_x0, min($px - $width / 2, $row_x1 - $width))}]
  set x $left
  set y [expr {$row_y0 + floor(($py - $row_y0) / $row_height) * $row_height}]
  foreach {kind master_name} $spare_kinds {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    set cell_width [expr {double([$master getWidth]) / $dbu}]
    if {$x + $cell_width > $left + $width && $x > $left} {
      set x $left
      set y [expr {$y + $row_height}]
      if {[row_at [expr {$x + 0.01}] [expr {$y + 0.01}]] eq ""} {
        set y [expr {$y - 2 * $row_height}]
      }
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + $cell_width}]
    incr spare_cells

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable_net }
        SI { }
        default { $iterm connect $low_net }
      }
    }
    if {$kind eq "tielo"} {
      [$inst findITerm L] connect $low_net
    }
    if {$kind ne "flop"} {
      lappend held $inst
    }
  }
  lappend held $low_net
  puts $report [format "%-6s %8.2f %8.2f" $name $px $py]
  incr group
}

# Metal revision: its four tie cells, and a tie-high beside them
set revision_ties {}
foreach inst [$block getInsts] {
  if {[string match u_registers.u_metal_revision.* [$inst getName]]} {
    lappend revision_ties $inst
  }
}
if {[llength $revision_ties] != 4} {
  error "spares: [llength $revision_ties] metal revision tie cells, expected 4"
}
set x 0
set y 0
foreach inst $revision_ties {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    error "spares: [$inst getName] is a [[$inst getMaster] getName], not a tie cell"
  }
  lassign [$inst getLocation] ix iy
  set x [expr {$x + $ix / 4}]
  set y [expr {$y + $iy / 4}]
}
set revision_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] spare_revision_tiehi]
$revision_high setLocation $x $y
$revision_high setPlacementStatus PLACED
lappend held $revision_high
incr spare_cells

# Supplies first: global_connect skips dont_touch cells (ODB-0383)
global_connect
foreach object [concat $held $revision_ties] {
  $object setDoNotTouch 1
}

puts $report [format "spares: %d groups (%d on the %.0f um grid), %d cells, every row point within %.1f um of a group" \
  $group $grid_count $spare_pitch $spare_cells $farthest]
close $report
puts [format "spares: %d groups (%d on the %.0f um grid), %d cells, every row point within %.1f um of a group" \
  $group $grid_count $spare_pitch $spare_cells $farthest]
