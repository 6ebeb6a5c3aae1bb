# Clock leaves and latency balance on the built clk tree

# Sourced by flow/cts.tcl once the tree is built, the SRAMs are hung on it and
# the clocks are propagated. Targets are in doc/specification.rst (Clocking).

set balance_buffer [lindex $::env(CTS_BUFFERS) end]
set pad_buffer $::env(CLOCK_PAD_BUFFER)
set leaf_size $::env(CTS_CLUSTER_SIZE)
set leaf_span $::env(CTS_CLUSTER_DIAMETER)
set pad_floor $::env(CLOCK_PAD_FLOOR)

proc clock_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_arrival {iterm} {
  return [get_property [clock_pin $iterm] arrival_max_rise]
}

# Tree below the clk port: each node is a buffer, inverter or clock gate with
# its input pin and output net, and each sink a register or SRAM clock pin
proc walk_clock_tree {} {
  global tree_nodes tree_sinks tree_order
  array unset tree_nodes
  array unset tree_sinks
  set tree_order {}
  set block [ord::get_db_block]
  set pending [list [list [[$block findBTerm clk] getNet] ""]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parent
    set tree_sinks($parent) {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        lappend tree_sinks($parent) $iterm
        continue
      }
      if {$output eq "NULL"} {
        continue
      }
      set name [$inst getName]
      set tree_nodes($name) [list $parent $iterm $net]
      lappend tree_order $name
      lappend pending [list $output $name]
    }
  }
}

# Sinks below a node, and their latest arrival
proc subtree_sinks {node} {
  global tree_children tree_sinks
  set sinks $tree_sinks($node)
  foreach child $tree_children($node) {
    lappend sinks {*}[subtree_sinks $child]
  }
  return $sinks
}

proc index_children {} {
  global tree_nodes tree_children tree_order
  array unset tree_children
  set tree_children() {}
  foreach node $tree_order {
    set tree_children($node) {}
  }
  foreach node $tree_order {
    lappend tree_children([lindex $tree_nodes($node) 0]) $node
  }
}

proc is_register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
}

# Sinks split into groups of at most leaf_size pins within leaf_span, halving
# the longer side of their box at the median
proc split_sinks {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs [ord::dbu_to_microns $x]
    lappend ys [ord::dbu_to_microns $y]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $::leaf_size && max($width, $height) <= $::leaf_span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks x $xs y $ys {
    lappend keyed [list [expr {$axis ? $y : $x}] $iterm]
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
  return [concat [split_sinks $low] [split_sinks $high]]
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] px py
    set x [expr {$x + [ord::dbu_to_microns $px]}]
    set y [expr {$y + [ord::dbu_to_microns $py]}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Leaves
# The tree builder hangs some registers straight on upper branch nets, up to
# 56 um from their driver (32 pins at 241 ps of slew in the drop), where
# they arrive early and cannot be delayed apart from the branch. Registers
# beside other tree cells, groups that are too large or too wide, and groups
# farther than a leaf's span from their driver get leaf buffers of their own.
walk_clock_tree
index_children
set leaves_added 0
set leaves_halfway 0
foreach parent [array names tree_sinks] {
  set registers {}
  foreach iterm $tree_sinks($parent) {
    if {[is_register_clock $iterm]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set groups [split_sinks $registers]
  if {[llength $groups] == 1 && $parent ne "" && [llength $tree_children($parent)] == 0
      && [llength $tree_sinks($parent)] <= $leaf_size} {
    lassign [[[ord::get_db_block] findInst $parent] getLocation] driver_x driver_y
    lassign [centre $registers] centre_x centre_y
    set reach [expr {abs([ord::dbu_to_microns $driver_x] - $centre_x) + abs([ord::dbu_to_microns $driver_y] - $centre_y)}]
    if {$reach <= $leaf_span} {
      continue
    }
  }
  set net [[lindex $registers 0] getNet]
  if {$parent ne ""} {
    lassign [[[ord::get_db_block] findInst $parent] getLocation] driver_x driver_y
    set driver_x [ord::dbu_to_microns $driver_x]
    set driver_y [ord::dbu_to_microns $driver_y]
  }
  foreach group $groups {
    set pins {}
    foreach iterm $group {
      lappend pins [clock_pin $iterm]
    }
    # A group farther than a leaf's span from its driver gets its buffer
    # halfway. At the group, the whole distance stayed on the branch net,
    # shared with the other far groups: in closure-2 one such branch net of
    # the drop carried 170 um of routed wire and 4.7 kOhm to three leaves,
    # and its registers arrived 100 ps later than estimated.
    lassign [centre $group] centre_x centre_y
    set location [list $centre_x $centre_y]
    if {$parent ne "" && abs($driver_x - $centre_x) + abs($driver_y - $centre_y) > $leaf_span} {
      set location [list [expr {($driver_x + $centre_x) / 2}] [expr {($driver_y + $centre_y) / 2}]]
      incr leaves_halfway
    }
    insert_buffer -buffer_cell $balance_buffer -net [sta::find_net [$net getName]] -load_pins $pins \
      -location $location -buffer_name clkleaf_$leaves_added -net_name clkleafnet_$leaves_added
    incr leaves_added
  }
}
puts "clock_balance: $leaves_added leaf buffers added, $leaves_halfway of them halfway to their driver"

# Clock gates far from their driver
# The tree builder counts each clock gate as a sink of the tree above it and
# may feed it from a leaf buffer far away: in closure-2 the drop's
# u_gate_send was fed over 54 um, and its clock pin saw 126.5 ps of slew at
# TT on the routed layout against 27 ps estimated. A gate farther than a
# leaf's span from its driver gets a buffer halfway.
set gates_buffered 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  lassign [$driver getLocation] driver_x driver_y
  set distance [ord::dbu_to_microns [expr {abs($gate_x - $driver_x) + abs($gate_y - $driver_y)}]]
  if {$distance <= $leaf_span} {
    continue
  }
  insert_buffer -buffer_cell $balance_buffer -net [sta::find_net [$net getName]] -load_pins [list [clock_pin $iterm]] \
    -location [list [ord::dbu_to_microns [expr {($gate_x + $driver_x) / 2}]] [ord::dbu_to_microns [expr {($gate_y + $driver_y) / 2}]]] \
    -buffer_name clkgate_$gates_buffered -net_name clkgatenet_$gates_buffered
  puts [format "clock_balance: %s fed over %.1f um, buffered halfway" [$inst getName] $distance]
  incr gates_buffered
}
estimate_parasitics -placement

# Latency balance
# Every subtree whose latest register arrives early is delayed at its input
# by pad buffers, from the root down, so that the registers of gated and
# ungated branches and of every port interface end close to the latest one.
walk_clock_tree
index_children
set target 0.0
set registers 0
foreach node [concat [list ""] $tree_order] {
  foreach iterm $tree_sinks($node) {
    if {[is_register_clock $iterm]} {
      set target [expr {max($target, [clock_arrival $iterm])}]
      incr registers
    }
  }
}
puts [format "clock_balance: %d register clock pins, latest arrival %.1f ps" $registers $target]

set pads_added 0
set level [list ""]
while {[llength $level]} {
  set next {}
  set padded 0
  foreach node $level {
    foreach child $tree_children($node) {
      lappend next $child
      if {$child eq "" || [string match clkpad_* $child]} {
        continue
      }
      set latest 0.0
      foreach iterm [subtree_sinks $child] {
        set latest [expr {max($latest, [clock_arrival $iterm])}]
      }
      set short [expr {$target - $latest}]
      if {$short < $pad_floor} {
        continue
      }
      lassign $tree_nodes($child) parent input net
      set pad_count [expr {int($short / $pad_floor)}]
      set location [centre [list $input]]
      for {set pad 0} {$pad < $pad_count} {incr pad} {
        insert_buffer -buffer_cell $pad_buffer -net [sta::find_net [[$input getNet] getName]] \
          -load_pins [list [clock_pin $input]] -location $location \
          -buffer_name clkpad_$pads_added -net_name clkpadnet_$pads_added
        incr pads_added
      }
      incr padded
    }
  }
  if {$padded} {
    estimate_parasitics -placement
  }
  set level $next
}
puts "clock_balance: $pads_added pad buffers added"
