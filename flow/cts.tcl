# Clock trees, then setup and hold repair against the built tree

set corners {slow fast}
source flow/setup.tcl
read_db $::env(OUT_DIR)/3_3_place.odb
load_timing
set out $::env(OUT_DIR)
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which arrives well
# before the registers' and costs hold buffers at every SRAM input. The
# SRAMs are taken off the clock here and hung on the register tree below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}

# Tree on M5
# The platform's clock wire figure (51 ohm/um) is far above M5's, where the
# tree is routed, and would oversize the tree.
# The root nets keep the builder's non-default rule (double spacing). Without
# it the base's trunk moved by subtree from global route to routing, and its
# routed register skew before the ECO's tuning was 74.6 ps against 53.0 ps
# with it, both with the tuning on the first global route (flow/route.tcl);
# routing takes about twice the time and memory (runs/recover-1.rst, A4 and A5).
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets \
  {*}$::env(CTS_EXTRA_ARGS)

# Clock port behind a net, through buffers and inverters only
proc tree_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Leaf buffers of the ungated core tree, with their input nets
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$output getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0 || [tree_root $output] ne "clk"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y [[$inst findITerm A] getNet]]
}
puts "cts: [llength $leaves] leaf buffers on the ungated clk tree"

# Each SRAM gets a leaf buffer of its own in front of its clock pin, fed
# from the net that feeds the nearest leaf buffer. The pin loads 25 fF, as
# much as forty flops, so it is not hung on a register leaf net directly.
set sram_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
foreach entry $sram_pins {
  lassign $entry pin old_net
  set sram [$pin getInst]
  if {$old_net ne "clk"} {
    error "cts: [$sram getName] was clocked by $old_net, not clk"
  }
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  set name [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s from %s, nearest leaf %.1f um away" [$sram getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
global_connect

# Constraints again, so that port budgets count from the built tree
set clock_tree_built 1
load_timing
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_balance.tcl
source flow/scan_order.tcl
report_cts -out_file $out/4_1_cts_tree.rpt
report_clock_skew -setup -digits 1 > $out/4_1_cts_skew.rpt
report_clock_skew -hold -digits 1 >> $out/4_1_cts_skew.rpt
puts "cts: before repair"
report_wns
report_tns
report_worst_slack -min

# Setup, then hold with margin at both corners
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
restore_spare_flops
detailed_placement
# No optimize_mirroring here: after the tree's repair it met ties that it
# broke by object address, and flipped other cells in another folder or run
# (runs/synth-folders.rst). The one after global placement repeats.
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "cts: after repair"
report_wns
report_tns
report_worst_slack -min

write_db $out/4_1_cts.odb

# Reports at each corner, functional mode as sign-off reads it
set_case_analysis 0 [get_ports {scan_en test_mode}]
set report [open $out/4_1_cts_timing.rpt w]
foreach corner $corners {
  puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
  > $out/4_1_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
  >> $out/4_1_cts_paths.rpt
report_clock_skew -setup -digits 1 >> $out/4_1_cts_skew.rpt
set cells_report 4_1_cts_cells.rpt
source flow/report_cells.tcl
