# ECO on the release's routed database: the patch from flow/eco_patch.py, dead logic swept, new cells placed
# with every other cell locked, clock and scan joined, incremental routing and repair of what changed
set stage_start [clock milliseconds]
set_thread_count $::env(FLOW_THREADS)
read_db $::env(ECO_START)
set flow_read_db 1
set flow_corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/reports.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_build $::env(ECO_BUILD)
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

set clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $::env(FLOW_DIR)/parasitics.tcl
sram_hold_margin

# Cells of the routed database and their states, kept for the lock and the figures
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] { dict set start_status [$inst getName] [$inst getPlacementStatus] }
set start_nets {}
foreach net [$block getNets] { lappend start_nets [$net getName] }
global_route -start_incremental

# Patch commands
set new_insts {}
set touched_nets [dict create]
set clock_sinks {}
set new_scan_flops {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc eco_net {name} { odb::dbNet_create $::block $name }

proc eco_instance {name master} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco: cannot make $name of $master" }
  lappend ::new_insts $inst
}

proc eco_connect {inst_name pin net_name} {
  set net [find_net $net_name]
  [[find_inst $inst_name] findITerm $pin] connect $net
  dict set ::touched_nets $net_name 1
}

# A net that several equal nets of the routed design could give is first taken from the first of them, so that
# the sweep keeps it; once the new cell has its place it moves to the nearest one with room
set near_connections {}
proc eco_connect_near {inst_name pin net_names} {
  eco_connect $inst_name $pin [lindex $net_names 0]
  lappend ::near_connections [list $inst_name $pin $net_names]
}

set rewired_pins {}
proc eco_disconnect {inst_name pin} {
  lappend ::rewired_pins "$inst_name/$pin"
  set iterm [[find_inst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} { dict set ::touched_nets [$net getName] 1 }
  $iterm disconnect
}

proc eco_clock {inst_name pin kind source} { lappend ::clock_sinks [list $inst_name $pin $kind $source] }

proc eco_scan_flop {inst_name} { lappend ::new_scan_flops $inst_name }

proc eco_test_pin {gate_name} { lappend ::new_gates $gate_name }

set new_gates {}
source $eco_build/patch/patch.tcl
puts "eco: [llength $new_insts] cells added by the patch"

# Dead logic: a logic cell whose outputs load nothing goes, and its input nets are looked at again. Diodes
# and fill count as no load.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { return 0 }
  return [expr {![regexp {^sg13g2_(s?df|s?lgcp|antenna|fill|decap|tie)} [$master getName]]}]
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    if {[regexp {^sg13g2_antenna} [[[$iterm getInst] getMaster] getName]]} { continue }
    incr loads
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc is_dead {inst} {
  if {![is_logic $inst] && ![regexp {^sg13g2_tie} [[$inst getMaster] getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net ne "NULL" && [net_loads $net] > 0} { return 0 }
  }
  return 1
}

set removed {}
proc sweep {candidates} {
  while {[llength $candidates] > 0} {
    set next {}
    foreach net_name $candidates {
      set net [$::block findNet $net_name]
      if {$net eq "NULL"} { continue }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {![is_dead $inst]} { continue }
        foreach input [$inst getITerms] {
          set input_net [$input getNet]
          if {$input_net ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
            lappend next [$input_net getName]
            dict set ::touched_nets [$input_net getName] 1
          }
        }
        lappend ::removed [$inst getName]
        odb::dbInst_destroy $inst
      }
      # Diodes on a net with nothing else go with it
      if {[net_loads $net] == 0} {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[regexp {^sg13g2_antenna} [[$inst getMaster] getName]]} {
            lappend ::removed [$inst getName]
            odb::dbInst_destroy $inst
          }
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          dict unset ::touched_nets $net_name
          odb::dbNet_destroy $net
        }
      }
    }
    set candidates [lsort -unique $next]
  }
}
sweep [dict keys $touched_nets]
puts "eco: [llength $removed] dead cells removed"

# New cells are placed by relaxation: each goes to the weighted mean place of the cells and pins that it
# connects to, a net of n pins weighing 1/(n - 1), and the new cells move together until they settle. A new
# register behind a gate of a few registers stays among them, so that its clock wire stays short.
proc gate_sinks {gate_name} {
  set sinks {}
  set pending [list [[[find_inst $gate_name] findITerm GCLK] getNet]]
  while {[llength $pending] > 0 && [llength $sinks] <= 64} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)} $master]} {
        lappend pending [[$inst findITerm [expr {[regexp {inv} $master] ? "Y" : "X"}]] getNet]
      } elseif {[regexp {^sg13g2_s?df} $master]} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

set anchored [dict create]
foreach sink $clock_sinks {
  lassign $sink inst_name pin kind source
  if {$kind ne "gate"} { continue }
  set sinks [gate_sinks $source]
  if {[llength $sinks] == 0 || [llength $sinks] > 64} { continue }
  set sum_x 0
  set sum_y 0
  foreach other $sinks {
    lassign [$other getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set anchored $inst_name [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Weighted neighbours of each new cell: fixed places, and new cells by name
set new_names {}
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
set core [$block getCoreArea]
set position [dict create]
set fixed_terms [dict create]
set moving_terms [dict create]
foreach inst $new_insts {
  set name [$inst getName]
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} { continue }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} { continue }
    set weight [expr {1.0 / ($pins - 1)}]
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} { continue }
      if {[dict exists $new_names [$neighbour getName]]} {
        lappend moving [$neighbour getName] $weight
      } else {
        lassign [$neighbour getLocation] x y
        lappend fixed $x $y $weight
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed [$box xMin] [$box yMin] $weight
    }
  }
  dict set fixed_terms $name $fixed
  dict set moving_terms $name $moving
  dict set position $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {[dict exists $anchored $name]} {
      dict set position $name [dict get $anchored $name]
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set total 0.0
    foreach {x y weight} [dict get $fixed_terms $name] {
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      set total [expr {$total + $weight}]
    }
    foreach {other weight} [dict get $moving_terms $name] {
      lassign [dict get $position $other] x y
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      set total [expr {$total + $weight}]
    }
    if {$total > 0} { dict set position $name [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]] }
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every start cell locked in its place
proc place_new_cells {} {
  foreach name [dict keys $::start_status] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus LOCKED }
  }
  global_connect
  detailed_placement
  foreach name [dict keys $::start_status] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus [dict get $::start_status $name] }
  }
  check_placement
}
place_new_cells

proc fanout {net} {
  set loads 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
  return $loads
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Reused nets: the nearest of the equal nets whose driver has room under the fanout limit of 8 and is not an
# input port, which must meet a buffer first; else the nearest
proc nearest_net {inst net_names} {
  lassign [$inst getLocation] x y
  set best {}
  set best_room 0
  foreach name $net_names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { continue }
    lassign [driver_location $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    set room [expr {[fanout $net] < 8 && [llength [$net getBTerms]] == 0}]
    if {$best eq {} || ($room && !$best_room) || ($room == $best_room && $distance < $best_distance)} {
      set best $net
      set best_room $room
      set best_distance $distance
    }
  }
  return $best
}

set released {}
set moved 0
set groups [dict create]
foreach connection $near_connections {
  lassign $connection inst_name pin net_names
  set iterm [[find_inst $inst_name] findITerm $pin]
  set current [$iterm getNet]
  $iterm disconnect
  set best [nearest_net [find_inst $inst_name] $net_names]
  dict lappend groups [$best getName] $iterm
  if {$best ne $current} {
    lappend released [$current getName]
    incr moved
  }
}

# The new loads of a start net join it directly while it stays within 8 loads, they lie within 100 um of its
# driver and it is no input port's net. Otherwise they hang on a tap buffer of their own, so that repair, which
# leaves start nets alone, can still buffer and size the tap's net.
set taps 0
dict for {net_name iterms} $groups {
  set net [$block findNet $net_name]
  lassign [driver_location $net] net_x net_y
  set far 0
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    if {abs($x - $net_x) + abs($y - $net_y) > 100 * $dbu} { set far 1 }
  }
  dict set touched_nets $net_name 1
  if {!$far && [fanout $net] + [llength $iterms] <= 8 && [llength [$net getBTerms]] == 0} {
    foreach iterm $iterms { $iterm connect $net }
    continue
  }
  incr taps
  set tap [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "eco_tap_$taps"]
  set tap_net [odb::dbNet_create $block "eco_tap_net_$taps"]
  [$tap findITerm A] connect $net
  [$tap findITerm X] connect $tap_net
  foreach iterm $iterms { $iterm connect $tap_net }
  set count [llength $iterms]
  $tap setLocation [expr {($net_x + $sum_x / $count) / 2}] [expr {($net_y + $sum_y / $count) / 2}]
  $tap setPlacementStatus PLACED
  lappend new_insts $tap
  dict set touched_nets [$tap_net getName] 1
  if {[fanout $net] > 8} { puts "eco: $net_name has [fanout $net] loads with its tap" }
}
sweep [lsort -unique $released]
place_new_cells
puts "eco: [llength $near_connections] loads on reused nets placed by choice, $moved moved from the first equal net, $taps taps"

# Clock: each new sink hangs on the leaf of its clock nearest to it that has room under the fanout limit of
# 8. A leaf is a net of the clock, reached through buffers alone, that drives a register: one that drives
# only clock gates would clock the new register early.
proc clock_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)} $master]} {
      lappend leaves {*}[clock_leaves [[$inst findITerm [expr {[regexp {inv} $master] ? "Y" : "X"}]] getNet]]
    } elseif {[regexp {^sg13g2_s?df} $master]} {
      incr sinks
    }
  }
  if {$sinks > 0} { lappend leaves $net }
  return $leaves
}

proc clock_source_net {kind source} {
  if {$kind eq "root"} { return [[$::block findBTerm $source] getNet] }
  return [[[find_inst $source] findITerm GCLK] getNet]
}



set clock_leaf_use {}
foreach sink $clock_sinks {
  lassign $sink inst_name pin kind source
  set inst [find_inst $inst_name]
  lassign [$inst getLocation] x y
  set best {}
  foreach leaf [clock_leaves [clock_source_net $kind $source]] {
    if {[fanout $leaf] >= 8} { continue }
    lassign [driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq {}} { error "eco: no leaf of $source has room for $inst_name" }
  [$inst findITerm $pin] connect $best
  dict set touched_nets [$best getName] 1
  lappend clock_leaf_use [format "%s on %s (%.1f um from its driver)" $inst_name [$best getName] \
    [expr {$best_distance / double($::dbu)}]]
}
puts "eco: [llength $clock_sinks] clock sinks joined"
foreach line $clock_leaf_use { puts "eco: clock $line" }

# Test pins of new gates: the net of the nearest existing gate's test pin
foreach gate_name $new_gates {
  set gate [find_inst $gate_name]
  lassign [$gate getLocation] x y
  set best {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_slgcp} [[$inst getMaster] getName]] || $inst eq $gate} { continue }
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [fanout $net] >= 8} { continue }
    lassign [$inst getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$gate findITerm SCE] connect $best
  dict set touched_nets [$best getName] 1
}

# Scan: a new flop joins the chain right after the nearest flop of its clock, whose scan output already feeds
# the next flop's scan input, and takes the nearest net of the scan enable's tree with room
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [[lindex $bterms 0] getName] }
    set driver {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq {}} { return "" }
    set master [[$driver getMaster] getName]
    set net [[$driver findITerm [expr {[regexp {lgcp} $master] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

proc chain_successor {flop} {
  set net [[$flop findITerm Q] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
  }
  return {}
}

set chain_file $::env(ECO_CHAINS)
set chain_order {}
set in [open $chain_file]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line]} { continue }
  lassign [regexp -all -inline {\S+} $line] chain order name
  dict lappend chain_order $chain $name
}
close $in

# Nets of the scan enable's tree of buffers and inverter pairs that drive flops, with the port's polarity
set scan_enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet] 0]
while {[llength $pending] > 0} {
  lassign [lrange $pending 0 1] net inverted
  set pending [lrange $pending 2 end]
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_buf} $master]} {
      lappend pending [[[$iterm getInst] findITerm X] getNet] $inverted
    } elseif {[regexp {^sg13g2_inv} $master]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]
    } elseif {[[$iterm getMTerm] getName] eq "SCE" && [regexp {^sg13g2_sdf} $master]} {
      incr flops
    }
  }
  if {$flops > 0 && !$inverted} { lappend scan_enable_nets [$net getName] }
}
if {[llength $scan_enable_nets] == 0} { error "eco: no net of the scan enable's tree drives a flop" }

set scan_inserted {}
foreach flop_name $new_scan_flops {
  set flop [find_inst $flop_name]
  set clock [clock_port $flop]
  lassign [$flop getLocation] x y
  set best {}
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} { continue }
    if {[[$inst findITerm SCD] getNet] eq "NULL" || [chain_successor $inst] eq {}} { continue }
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best ne {} && $distance >= $best_distance} { continue }
    if {[clock_port $inst] ne $clock} { continue }
    set best $inst
    set best_distance $distance
  }
  if {$best eq {}} { error "eco: no chain flop on $clock for $flop_name" }
  set successor [chain_successor $best]
  set previous_q [[$best findITerm Q] getNet]
  set own_q [[$flop findITerm Q] getNet]
  lappend rewired_pins "[[$successor getInst] getName]/SCD"
  $successor disconnect
  $successor connect $own_q
  [$flop findITerm SCD] connect $previous_q
  set enable [nearest_net $flop $scan_enable_nets]
  [$flop findITerm SCE] connect $enable
  foreach net [list $previous_q $own_q $enable] { dict set touched_nets [$net getName] 1 }
  dict for {chain names} $chain_order {
    set index [lsearch -exact $names [$best getName]]
    if {$index >= 0} {
      dict set chain_order $chain [linsert $names [expr {$index + 1}] $flop_name]
      lappend scan_inserted "$flop_name after [$best getName] in chain $chain"
    }
  }
}
foreach line $scan_inserted { puts "eco: scan $line" }
set out [open $eco_build/scan_chains.txt w]
puts $out "# Scan chains of the ECO's layout, release 1.1's with the new flops, written by flow/eco.tcl: chain, order, instance"
dict for {chain names} $chain_order {
  set order 0
  foreach name $names {
    puts $out "$chain $order $name"
    incr order
  }
}
close $out

# Wires of the nets whose pins changed are routed again
foreach net_name [dict keys $touched_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set touched_nets [$net getName] 1 }
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing eco_groute_before_repair

# Repair of the new cells and their own nets: start cells keep their sizes and places and start nets their
# pins, so only new cells change and only new nets get buffers. Global-route estimates read untouched paths up
# to 0.5 ns worse than extraction, and repair must not act on them. A start net that the patch loads keeps its
# fanout limit by the choice of the nearest equal net with room.
proc hold_start_cells {value} {
  foreach name [dict keys $::start_status] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch $value }
  }
  foreach name $::start_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch $value }
  }
}
hold_start_cells 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.05
hold_start_cells 0
place_new_cells
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing eco_groute

# Antennas on the rerouted nets, with the same margin as the flow
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 20
place_new_cells
global_route -end_incremental
global_connect
check_antennas

write_db $eco_build/10_groute.odb

set out [open $eco_build/eco_changes.txt w]
puts $out "# Cells that the ECO removed, start pins that it rewired and nets whose pins it changed, written by flow/eco.tcl"
foreach name $removed { puts $out "removed $name" }
foreach name $rewired_pins { puts $out "pin $name" }
foreach name [lsort [dict keys $touched_nets]] { puts $out "net $name" }
close $out

# Exceptions of the sign-off's frozen comparison, for the ECO configuration's [[rebuilt]] table: the
# removed cells and the new registers, which are new clock sinks
set out [open $eco_build/eco_frozen.toml w]
puts $out "# Generated by flow/eco.tcl (make eco-layout): the ECO's removed cells and new clock sinks"
puts $out {[frozen]}
puts $out "except = \["
foreach name [concat [lsort $removed] [lsort [lmap sink $clock_sinks {lindex $sink 0}]]] {
  puts $out "  \"[string map {\\ {}} $name]\","
}
puts $out "\]"
close $out

puts [format "eco patch: %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
