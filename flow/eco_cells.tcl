# Functional ECO with new cells on the release's routed database: the patch's cells are made, placed by the
# logic that they join and legalized with every other cell locked, the changed nets lose their wires, and
# the router's incremental run routes them and clears what the new cells cover.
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
set max_loads 8
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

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

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# Patch commands
set new_cells {}
set touched [dict create]
set near {}
proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  odb::dbNet_create $::block $name
}
proc eco_instance {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no cell $master_name" }
  if {[$::block findInst $name] ne "NULL"} { error "eco: instance $name exists already" }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_cells $inst
}
proc eco_connect {name pin net_name} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { error "eco: $name/$pin is connected already" }
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}
proc eco_connect_near {name pin choices} { lappend ::near [list $name $pin $choices] }
proc eco_disconnect {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
}
set clock_sinks {}
set scan_flops {}
proc eco_clock {name pin kind source} {
  if {$kind ne "gate"} { error "eco: the new register $name hangs on $kind $source, which the stage does not take" }
  lappend ::clock_sinks [list $name $pin $source]
}
proc eco_scan_flop {name} { lappend ::scan_flops $name }
proc eco_test_pin {args} { error "eco: the patch adds a clock gate ($args), which this stage does not take" }
source $eco_build/patch/patch.tcl
puts "eco: [llength $new_cells] new cells, [llength $near] connections to equal nets"

# Places of the fixed logic on a net
proc fixed_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst in $::new_cells} { continue }
    lappend places [$inst getLocation]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend places [list [$box xMin] [$box yMin]]
  }
  return $places
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} { return [lindex $sorted [expr {$count / 2}]] }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# A pin of a placed cell takes the equal net whose driver lies nearest; a new cell's pins wait for its place
proc nearest_choice {place choices} {
  set best {}
  foreach choice $choices {
    set net [find_net $choice]
    set d {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set d [distance [[$iterm getInst] getLocation] $place] }
    }
    if {$d eq {}} { set d [distance [lindex [fixed_places $net] 0] $place] }
    if {$best eq {} || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

set waiting {}
foreach item $near {
  lassign $item name pin choices
  set inst [find_inst $name]
  if {$inst in $new_cells} {
    lappend waiting $item
    continue
  }
  set net [nearest_choice [$inst getLocation] $choices]
  [$inst findITerm $pin] connect $net
  touch $net
}

# Neighbours of each new cell: fixed places and other new cells
set neighbours [dict create]
foreach inst $new_cells {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} { continue }
    lappend fixed {*}[fixed_places $net]
    foreach other_iterm [$net getITerms] {
      set other [$other_iterm getInst]
      if {$other ne $inst && $other in $new_cells} { lappend moving $other }
    }
  }
  foreach item $waiting {
    lassign $item name pin choices
    if {$name ne [$inst getName]} { continue }
    foreach choice $choices { lappend fixed {*}[fixed_places [find_net $choice]] }
  }
  dict set neighbours $inst [list $fixed $moving]
}

proc fanout {net} {
  set loads 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# Clock nets of a gate: its output and the nets reached through buffers and inverter pairs. A new register
# takes the one with room under the fanout limit that lies nearest to the rest of its logic, and its place
# among that net's loads; a leaf of registers that is full leaves the net above it.
proc clock_leaves {net inverted} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf} $master]} {
      lappend leaves {*}[clock_leaves [[$inst findITerm X] getNet] $inverted]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      lappend leaves {*}[clock_leaves [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {[regexp {^sg13g2_s?df} $master]} {
      incr sinks
    }
  }
  if {!$inverted} { lappend leaves $net }
  return $leaves
}

proc leaf_centre {leaf} {
  set xs {}
  set ys {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [median $xs] [median $ys]]
}

# Middle of the registers that a clock net reaches
proc sink_centre {net} {
  set xs {}
  set ys {}
  foreach leaf [clock_leaves $net 0] {
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} { continue }
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [median $xs] [median $ys]]
}

set anchored [dict create]
set clock_taps [dict create]
set clock_centres [dict create]
set clock_report {}
foreach sink $clock_sinks {
  lassign $sink name pin source
  set inst [find_inst $name]
  set xs {}
  set ys {}
  foreach place [lindex [dict get $neighbours $inst] 0] {
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
  }
  set logic [list [median $xs] [median $ys]]
  set best {}
  foreach leaf [clock_leaves [[[find_inst $source] findITerm GCLK] getNet] 0] {
    if {[fanout $leaf] >= $max_loads} { continue }
    set d [distance [leaf_centre $leaf] $logic]
    if {$best eq {} || $d < $best_distance} {
      set best $leaf
      set best_distance $d
    }
  }
  if {$best eq {}} { error "eco: no leaf of $source has room for $name" }
  set registers 0
  foreach iterm [$best getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {$registers > 0} {
    [$inst findITerm $pin] connect $best
    dict set anchored $inst [leaf_centre $best]
    lappend clock_report "$name on [$best getName] of $source"
    continue
  }
  # A net of buffers alone gets a buffer of the tree's own kind for the new registers, by the registers that it
  # reaches, so that the gate's registers stay within one leaf's span
  if {![dict exists $clock_centres [$best getName]]} { dict set clock_centres [$best getName] [sink_centre $best] }
  set centre [dict get $clock_centres [$best getName]]
  if {![dict exists $clock_taps [$best getName]]} {
    set master {}
    foreach iterm [$best getITerms] {
      if {![$iterm isOutputSignal]} { set master [[$iterm getInst] getMaster] }
    }
    set tap [odb::dbInst_create $block $master "eco3_clock_tap_[dict size $clock_taps]"]
    set tap_net [odb::dbNet_create $block "eco3_clock_tap_[dict size $clock_taps]_X"]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $best
    [$tap findITerm X] connect $tap_net
    lappend new_cells $tap
    dict set neighbours $tap [list [list $centre] {}]
    dict set anchored $tap $centre
    dict set clock_taps [$best getName] $tap_net
    touch $best
  }
  set tap_net [dict get $clock_taps [$best getName]]
  [$inst findITerm $pin] connect $tap_net
  dict set anchored $inst $centre
  lappend clock_report "$name on [$tap_net getName], a new buffer on [$best getName] of $source"
}
foreach line $clock_report { puts "eco: clock $line" }

# Each new cell at the median of its neighbours, settled over a few rounds
set core [$block getCoreArea]
set position [dict create]
foreach inst $new_cells {
  dict set position $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
  dict for {inst places} $neighbours {
    if {[dict exists $anchored $inst]} {
      dict set position $inst [dict get $anchored $inst]
      continue
    }
    lassign $places fixed moving
    set xs {}
    set ys {}
    foreach place $fixed {
      lappend xs [lindex $place 0]
      lappend ys [lindex $place 1]
    }
    foreach other $moving {
      lassign [dict get $position $other] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] > 0} { dict set position $inst [list [median $xs] [median $ys]] }
  }
}

# A tie net drives at most the fanout limit: further tie cells of its kind, each by its own group of loads
set ties 0
foreach inst [lrange $new_cells 0 end] {
  if {![string match *tie* [[$inst getMaster] getName]]} { continue }
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] <= $max_loads} { continue }
  set sorted [lsort -command {apply {{a b} {
    lassign [[$a getInst] getLocation] ax ay
    lassign [[$b getInst] getLocation] bx by
    expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : ($ay < $by ? -1 : ($ay > $by)))}
  }}} $loads]
  for {set first 0} {$first < [llength $sorted]} {incr first $max_loads} {
    set group [lrange $sorted $first [expr {$first + $max_loads - 1}]]
    set xs {}
    set ys {}
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {$first == 0} {
      set tie $inst
      set tie_net $net
    } else {
      incr ties
      set tie [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$ties"]
      set tie_net [odb::dbNet_create $block "[$net getName]_$ties"]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      lappend new_cells $tie
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $tie_net
      }
    }
    dict set position $tie [list [median $xs] [median $ys]]
  }
}
puts "eco: $ties more tie cells for the fanout limit"

# Legal places: fill out, every other cell locked, the new cells legalized, fill back in
remove_fillers
set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_cells} { continue }
  dict set statuses $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
dict for {inst status} $statuses {
  if {$status eq "PLACED"} { $inst setPlacementStatus PLACED }
}
set moved 0
foreach inst $new_cells {
  set d [distance [$inst getLocation] [dict get $position $inst]]
  if {$d > $moved} { set moved $d }
}
puts [format "eco: the farthest new cell lies %.1f um from its wanted place" [expr {$moved / double($dbu)}]]

foreach item $waiting {
  lassign $item name pin choices
  set inst [find_inst $name]
  set net [nearest_choice [$inst getLocation] $choices]
  [$inst findITerm $pin] connect $net
  touch $net
}
# Scan: each new register joins the nearest core_clk chain between two neighbours, and its scan enable the
# nearest leaf of the scan enable's tree with room
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [[lindex $bterms 0] getName] }
    set driver {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq {}} { return "" }
    set master [[$driver getMaster] getName]
    set net [[$driver findITerm [expr {[regexp {gcp} $master] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

proc chain_successor {flop} {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL"} { return {} }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
  }
  return {}
}

set chain_order [dict create]
set in [open $::env(ECO_CHAINS)]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line]} { continue }
  lassign [regexp -all -inline {\S+} $line] chain order name
  dict lappend chain_order $chain $name
}
close $in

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
  if {$flops > 0 && !$inverted} { lappend scan_enable_nets $net }
}

set scan_report {}
foreach name $scan_flops {
  set flop [find_inst $name]
  set candidates {}
  dict for {chain names} $chain_order {
    foreach member $names {
      set inst [$block findInst $member]
      if {$inst eq "NULL" || [chain_successor $inst] eq {}} { continue }
      lappend candidates [list [distance [$inst getLocation] [$flop getLocation]] $inst $chain]
    }
  }
  set placed 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate d previous chain
    if {[clock_port $previous] ne "core_clk"} { continue }
    set successor [chain_successor $previous]
    set previous_q [[$previous findITerm Q] getNet]
    set own_q [[$flop findITerm Q] getNet]
    $successor disconnect
    $successor connect $own_q
    [$flop findITerm SCD] connect $previous_q
    touch $previous_q
    set enable {}
    foreach net $scan_enable_nets {
      if {[fanout $net] >= $max_loads} { continue }
      set reach [distance [driver_place $net] [$flop getLocation]]
      if {$enable eq {} || $reach < $enable_reach} {
        set enable $net
        set enable_reach $reach
      }
    }
    if {$enable eq {}} { error "eco: no scan enable net has room for $name" }
    [$flop findITerm SCE] connect $enable
    set names [dict get $chain_order $chain]
    set index [lsearch -exact $names [$previous getName]]
    dict set chain_order $chain [linsert $names [expr {$index + 1}] [$flop getName]]
    lappend scan_report [format "%s in chain %s after %s, before %s, %.1f um away" $name $chain \
      [$previous getName] [[$successor getInst] getName] [expr {$d / double($dbu)}]]
    set placed 1
    break
  }
  if {!$placed} { error "eco: no chain link for $name" }
}
foreach line $scan_report { puts "eco: scan $line" }
set out [open $eco_build/scan_chains.txt w]
puts $out "# Generated by flow/eco_cells.tcl (make eco3-layout): the release's chains with the new registers: chain, order, instance"
dict for {chain names} $chain_order {
  set order 0
  foreach name $names {
    puts $out "$chain $order $name"
    incr order
  }
}
close $out

foreach inst $new_cells {
  foreach iterm [$inst getITerms] { if {[$iterm getSigType] ni {POWER GROUND}} { touch [$iterm getNet] } }
}
# Timing repair on placement parasitics: sizes of the new cells and buffers on the nets, every start cell
# kept as it is. The buffers are legalized like the new cells.
set clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $::env(FLOW_DIR)/parasitics.tcl
sram_hold_margin
set start_cells {}
foreach inst [$block getInsts] { if {$inst ni $new_cells} { lappend start_cells [$inst getName] } }
set_dont_touch [get_cells $start_cells]
estimate_parasitics -placement
report_worst_slack -max
repair_design
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.05
unset_dont_touch [get_cells $start_cells]
set start_names [dict create]
foreach name $start_cells { dict set start_names $name 1 }
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} { lappend new_cells $inst }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] { if {[$iterm getSigType] ni {POWER GROUND}} { touch [$iterm getNet] } }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $statuses $inst]} {
    $inst setPlacementStatus [dict get $statuses $inst]
  }
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
puts "eco: [llength $new_cells] new cells after repair"

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $::env(FLOW_BUILD)/placement_faults.rpt

# The changed nets lose their wires and are routed again; the router also moves what the new cells cover
set out [open $eco_build/eco_changes.txt w]
puts $out "# Generated by flow/eco_cells.tcl (make eco3-layout): new cells and the nets routed again"
foreach inst $new_cells { puts $out "cell [$inst getName] [[$inst getMaster] getName]" }
global_route -start_incremental
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  puts $out "net $name"
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
close $out
global_route -end_incremental -congestion_report_file $eco_build/eco_congestion.rpt
puts "eco: [dict size $touched] nets routed again"
detailed_route -output_drc $eco_build/eco_route_drc.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas] == 0} { break }
  puts "eco: antenna repair, round $round"
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_placement
  global_connect
  detailed_route -output_drc $eco_build/eco_route_drc.rpt -verbose 1
}

write_db $eco_build/eco_cells.odb
puts [format "eco cells: %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
