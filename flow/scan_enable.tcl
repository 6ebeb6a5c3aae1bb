# Scan enable buffer tree by region

# Sourced by flow/scan.tcl once the chains are stitched. Every scan flop and
# clock gate takes scan_en, so without a tree the resizer buffers one net of
# about 9,500 pins, and after routing some of its leaves were over the slew
# limit (896 ps in the drop). Here the pins are split by location into
# groups, each driven by a buffer at its centre, level by level up to the
# port. Each level is a list of {fanout span cell}.
set scan_enable_levels {
  {24 30 BUFx4_ASAP7_75t_L}
  {12 70 BUFx8_ASAP7_75t_L}
  {8 150 BUFx12_ASAP7_75t_L}
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Halve the longer side of the group's box at the median until each group
# has at most fanout pins within span
proc split_group {iterms fanout span} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $fanout && max($width, $height) <= $span} {
    return [list $iterms]
  }
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
  }
  set keyed [lsort -real -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach item [lrange $keyed 0 [expr {$half - 1}]] {
    lappend low [lindex $item 1]
  }
  foreach item [lrange $keyed $half end] {
    lappend high [lindex $item 1]
  }
  return [concat [split_group $low $fanout $span] [split_group $high $fanout $span]]
}

# Timing-driven global placement has already buffered the net, so its
# buffers are removed and every pin goes back on the port net first
set port_net [[$block findBTerm scan_en] getNet]
set loads {}
set removed 0
set pending [list $port_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pending [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      incr removed
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      error "scan: scan_en drives the inverter [$inst getName]"
    } else {
      lappend loads $iterm
    }
  }
  if {$net ne $port_net} {
    odb::dbNet_destroy $net
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $port_net
}
set total_loads [llength $loads]
puts "scan: scan_en had $removed buffers from placement, $total_loads pins"
set level_number 0
foreach level $scan_enable_levels {
  lassign $level fanout span cell
  if {[llength $loads] <= $fanout} {
    break
  }
  set master [$db findMaster $cell]
  set inputs {}
  set count 0
  foreach group [split_group $loads $fanout $span] {
    set name scan_enable_${level_number}_$count
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $port_net
    set x 0.0
    set y 0.0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [pin_location $iterm] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set size [llength $group]
    $buffer setLocation [ord::microns_to_dbu [expr {$x / $size}]] [ord::microns_to_dbu [expr {$y / $size}]]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr count
  }
  puts "scan: scan_en level $level_number, $count $cell for [llength $loads] pins"
  set loads $inputs
  incr level_number
}
puts "scan: scan_en reaches $total_loads pins through $level_number levels, [llength $loads] loads on the port net"
