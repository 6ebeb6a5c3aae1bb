# Metal-only ECO: connections of spare cells and tie cells on a final database

# The change is a small netlist of spare gates in ECO_MAP (eco/eco1/*.map),
# whose inputs are nets of the released layout: nets found by their function
# in ECO_ANCHORS (scripts/eco_anchors.py), the nets on named pins, and the
# gates' own ties. Each gate takes the free spare of its kind nearest to the
# cells it joins. Nothing is placed, moved, resized or added: only pins are
# connected again. The nets whose connections change lose their wires and are
# listed for flow/metal_route.tcl.

source flow/setup.tcl
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $::env(ECO_DIR)
set eco_name $::env(ECO_NAME)

# The database keeps a Verilog name's brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [db_name $name]]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [db_name $name]]
  }
  return $inst
}

# Anchors: NAME POLARITY NET, one a line
set anchors [dict create]
set channel [open $::env(ECO_ANCHORS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 3 || [lindex $line 1] ni {same inverted}} {
    error "metal: unreadable anchor line '$line'"
  }
  lassign $line name polarity net_name
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    error "metal: anchor $name names net $net_name, which the database does not have"
  }
  dict set anchors $name $polarity $net
}
close $channel

# The map: gate NAME KIND {PIN SOURCE ...} ?near?, flop NAME {D SOURCE} REGISTER, move INST/PIN SOURCE,
# retie OLD_TIE NEW_TIE
set gates {}
set moves {}
set reties {}
# A gate marked near sits by the cells that drive its inputs, whatever it
# drives: a tap of a register pin then adds only a short wire to that pin.
set near_gates {}
proc gate {name kind pins {placement ""}} {
  lappend ::gates [list $name $kind $pins]
  if {$placement eq "near"} {
    lappend ::near_gates $name
  } elseif {$placement ne ""} {
    error "metal: gate $name: unknown placement '$placement'"
  }
}
# A flop names the ECO RTL's register that it becomes, for the register compare
set flop_registers [dict create]
proc flop {name pins register} {
  lappend ::gates [list $name flop $pins]
  dict set ::flop_registers $name $register
}
proc move {pin source} {
  lappend ::moves [list $pin $source]
}
proc retie {old new} {
  lappend ::reties [list $old $new]
}
source $::env(ECO_MAP)

proc find_iterm {path} {
  if {![regexp {^(.*)/([^/]+)$} $path -> inst_name pin_name]} {
    error "metal: '$path' is not INSTANCE/PIN"
  }
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin_name"
  }
  return $iterm
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Spares by kind, from their names (spare_gNN_KIND, with a or b for a second copy)
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_([a-z0-9]+?)[ab]?$} [$inst getName] -> kind]} {
    dict lappend free $kind $inst
  }
}

# Nets of the released layout that a source names, before any change
set gate_names [lmap entry $gates {lindex $entry 0}]
proc source_net {source} {
  if {[string match =* $source] || [string match ~* $source]} {
    set name [string range $source 1 end]
    set polarity [expr {[string match =* $source] ? "same" : "inverted"}]
    if {![dict exists $::anchors $name $polarity]} {
      error "metal: no anchor with the $polarity function of $name"
    }
    return [dict get $::anchors $name $polarity]
  }
  if {[string match pin:* $source]} {
    set net [[find_iterm [string range $source 4 end]] getNet]
    if {$net eq "NULL"} {
      error "metal: $source is not connected"
    }
    return $net
  }
  return ""
}
set fixed [dict create]
foreach entry $gates {
  lassign $entry name kind pins
  foreach {pin source} $pins {
    if {$source in {low high} || $source in $::gate_names} {
      continue
    }
    dict set fixed $source [source_net $source]
  }
}
foreach entry $moves {
  lassign $entry pin source
  if {$source ni $gate_names} {
    dict set fixed $source [source_net $source]
  }
  dict set fixed pin:$pin [source_net pin:$pin]
}

# Positions: each gate at the centre of what it joins, gates between gates
# settled by a few rounds of averaging
set position [dict create]
proc known_points {name} {
  set points {}
  set near [expr {$name in $::near_gates}]
  foreach entry $::gates {
    lassign $entry gate_name kind pins
    foreach {pin source} $pins {
      if {$gate_name eq $name && [dict exists $::fixed $source]} {
        set driver [net_driver [dict get $::fixed $source]]
        if {$driver ne "NULL"} {
          lappend points [inst_centre [$driver getInst]]
        }
      }
      if {$near} {
        continue
      }
      if {$gate_name eq $name && [dict exists $::position $source]} {
        lappend points [dict get $::position $source]
      }
      if {$source eq $name && [dict exists $::position $gate_name]} {
        lappend points [dict get $::position $gate_name]
      }
    }
  }
  foreach entry $::moves {
    lassign $entry pin source
    if {$source eq $name && !$near} {
      lappend points [inst_centre [[find_iterm $pin] getInst]]
    }
  }
  return $points
}
for {set round 0} {$round < 20} {incr round} {
  foreach entry $gates {
    set name [lindex $entry 0]
    set points [known_points $name]
    if {[llength $points] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set position $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# Spares: the flops first, then the gates marked near, then the other gates, each
# in map order and the nearest free one
set chosen [dict create]
set order [lsearch -all -inline -index 1 $gates flop]
foreach entry $gates {
  if {[lindex $entry 0] in $near_gates} {
    lappend order $entry
  }
}
foreach entry $gates {
  if {[lindex $entry 1] ne "flop" && [lindex $entry 0] ni $near_gates} {
    lappend order $entry
  }
}
foreach entry $order {
  lassign $entry name kind pins
  if {![dict exists $position $name]} {
    error "metal: gate $name joins nothing of the released layout"
  }
  lassign [dict get $position $name] px py
  set best ""
  set best_distance 1e18
  foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
    lassign [inst_centre $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error [format "metal: no free spare %s for %s at (%.1f, %.1f) um" $kind $name \
      [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set chosen $name $best
  dict set position $name [inst_centre $best]
}

# Connections before the change, by net
proc net_pins {net} {
  set list {}
  foreach iterm [$net getITerms] {
    lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend list [$bterm getName]
  }
  return [lsort $list]
}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] [net_pins $net]
  }
}

proc group_of {inst} {
  regexp {^(spare_g\d+)_} [$inst getName] -> group
  return $group
}

# The group's tie-high net, made when first needed
proc high_net {inst} {
  set group [group_of $inst]
  set tie [$::block findInst ${group}_tiehi]
  set pin [$tie findITerm H]
  if {[$pin getNet] eq "NULL"} {
    $tie setDoNotTouch 0
    set net [odb::dbNet_create $::block ${group}_high]
    $pin connect $net
  }
  return [$pin getNet]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal: [$inst getName] has no output"
}

# Gate outputs: new nets, except the flop's QN, which keeps its scan link
set report [open $eco_dir/eco_map.rpt w]
puts $report [format "%-16s %-24s %-5s %-28s %s" signal spare pin before after]
set output_net [dict create]
dict for {name inst} $chosen {
  $inst setDoNotTouch 0
  set pin [output_pin $inst]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create $block ${eco_name}_$name]
    $pin connect $net
  }
  dict set output_net $name [$pin getNet]
}

proc resolve {source inst} {
  switch -- $source {
    low { return [[[$::block findInst [group_of $inst]_tielo] findITerm L] getNet] }
    high { return [high_net $inst] }
  }
  if {[dict exists $::output_net $source]} {
    return [dict get $::output_net $source]
  }
  return [dict get $::fixed $source]
}

proc connect_pin {iterm net label} {
  set old [$iterm getNet]
  touch $old
  touch $net
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  puts $::report [format "%-16s %-24s %-5s %-28s %s" $label [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

foreach entry $gates {
  lassign $entry name kind pins
  set inst [dict get $chosen $name]
  touch [dict get $output_net $name]
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    connect_pin $iterm [resolve $source $inst] $name
  }
}

foreach entry $moves {
  lassign $entry pin source
  set net [expr {[dict exists $output_net $source] ? [dict get $output_net $source] : [dict get $fixed $source]}]
  connect_pin [find_iterm $pin] $net move
}

foreach entry $reties {
  lassign $entry old_name new_name
  set old_tie [find_inst $old_name]
  set new_tie [find_inst $new_name]
  if {$old_tie eq "NULL" || $new_tie eq "NULL"} {
    error "metal: retie $old_name to $new_name: no such cell"
  }
  $new_tie setDoNotTouch 0
  set new_pin [output_pin $new_tie]
  if {[$new_pin getNet] eq "NULL"} {
    $new_pin connect [odb::dbNet_create $block ${eco_name}_[string map {. _} $new_name]]
  }
  set new_net [$new_pin getNet]
  set old_net [[output_pin $old_tie] getNet]
  foreach iterm [$old_net getITerms] {
    if {[$iterm getInst] ne $old_tie} {
      connect_pin $iterm $new_net retie
    }
  }
}
close $report

# Spare flops and the registers that they become: SPARE REGISTER, one a line
set channel [open $eco_dir/eco_flops.txt w]
dict for {name register} $flop_registers {
  puts $channel "[[dict get $chosen $name] getName] $register"
}
close $channel

# Changed nets lose their wires, and are listed for the router
set changed {}
dict for {name before} $touched {
  set net [$block findNet $name]
  if {[net_pins $net] ne $before} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set channel [open $eco_dir/eco_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel

write_def $eco_dir/6_patched.def
write_verilog $eco_dir/6_patched.v
puts [format "metal: %d spares connected, %d pins moved, %d ties changed, %d nets changed" \
  [dict size $chosen] [llength $moves] [llength $reties] [llength $changed]]
