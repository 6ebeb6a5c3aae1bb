# Scan chains stitched by location after global placement

source flow/setup.tcl
read_db $::env(OUT_DIR)/3_1_global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 7
set ring_chain 7
set strip_height 5.4
source flow/spares.tcl

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "scan: no driver on clock net [$net getName]"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: clock net [$net getName] is driven by $master_name"
    }
  }
}

# Scan flops by clock, at their global placement
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
  switch [clock_source [$inst findITerm CLK]] {
    clk { lappend core_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default { error "scan: [$inst getName] is clocked from neither clk nor ring_clk" }
  }
}

# Serpentine order: strips from south to north, alternately east and west
proc serpentine {flops} {
  set keyed {}
  foreach entry $flops {
    lassign $entry x y inst
    set strip [expr {int($y / $::strip_height)}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Core flops cut into equal runs of the serpentine
set ordered [serpentine $core_flops]
set total [llength $ordered]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set chains($chain) [lrange $ordered $first $last]
}
set chains($ring_chain) [serpentine $ring_flops]

# The RTL ties each scan_out to 0. Its driver is removed, together with any
# tie or buffer left without loads, and a buffer from the chain's last flop
# drives the port.
proc remove_dead_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    set loaded 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
          remove_dead_drivers $input
        }
        if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(OUT_DIR)/scan_chains.rpt w]
puts $report [format "%-5s %-8s %6s  %-40s %s" chain clock length first last]
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $chains($chain) {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  remove_dead_drivers $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_driver_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $chains($chain) end] getLocation]
  $buffer setPlacementStatus PLACED

  set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  puts $report [format "%-5d %-8s %6d  %-40s %s" $chain $clock [llength $chains($chain)] \
    [[lindex $chains($chain) 0] getName] [[lindex $chains($chain) end] getName]]
  puts "scan: chain $chain on $clock, [llength $chains($chain)] flops"
}
close $report
source flow/scan_enable.tcl
global_connect

write_db $::env(OUT_DIR)/3_2_scan.odb
