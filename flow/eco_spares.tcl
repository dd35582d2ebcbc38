# Metal-only ECO on the release's routed database: the mapped patch wired onto free spare cells. No cell is
# added, removed, moved or resized; only connections change, and the wires that served a pin that left its
# net are cut back. The nets that gained pins are listed for the router's own session.
set stage_start [clock milliseconds]
set_thread_count $::env(FLOW_THREADS)
read_db $::env(ECO_START)
set flow_read_db 1
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/eco_wires.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_build $::env(ECO_BUILD)
set held_layers {Metal5 Via4 TopVia1 TopMetal1}
set max_loads 8
set spare_bound_um 200
set repeater_span_um 500
set reach_bound_um 200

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

# Patch commands
set patch_cells [dict create]
set patch_inputs [dict create]
set disconnects {}
set drives {}
set clock_sinks {}
proc eco_cell {name master pin net} { dict set ::patch_cells $name [list $master $pin $net] }
proc eco_input {name pin choices} { dict lappend ::patch_inputs $name [list $pin $choices] }
proc eco_register {name master q resets} {
  dict set ::patch_cells $name [list $master Q $q]
  dict lappend ::patch_inputs $name [list RESET_B $resets]
}
proc eco_disconnect {inst pin} { lappend ::disconnects [list $inst $pin] }
proc eco_drive {inst pin net} {
  if {[dict exists $::patch_cells $inst]} {
    dict lappend ::patch_inputs $inst [list $pin [list $net]]
  } else {
    lappend ::drives [list $inst $pin $net]
  }
}
proc eco_clock {inst pin kind source} { lappend ::clock_sinks [list $inst $pin $kind $source] }
source $eco_build/patch/mapped.tcl
set patch_nets {}
dict for {name cell} $patch_cells { lappend patch_nets [lindex $cell 2] }

# Free spares by cell
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} { continue }
  set master [[$inst getMaster] getName]
  if {[string match *tie* $master]} { continue }
  dict lappend free $master $inst
}

proc fanout {net} {
  set loads 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc driver_location {net} {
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

# Neighbours of each patch cell: fixed places of the routed design and other patch cells by name
set neighbours [dict create]
dict for {name cell} $patch_cells {
  set fixed {}
  set moving {}
  foreach input [dict get $patch_inputs $name] {
    lassign $input pin choices
    set source [lindex $choices 0]
    if {$source in $patch_nets} {
      dict for {other other_cell} $patch_cells { if {[lindex $other_cell 2] eq $source} { lappend moving $other } }
    } else {
      lappend fixed [driver_location [find_net $source]]
    }
  }
  set output [lindex $cell 2]
  dict for {other other_cell} $patch_cells {
    foreach input [dict get $patch_inputs $other] {
      if {[lindex $input 1 0] eq $output} { lappend moving $other }
    }
  }
  foreach drive $drives {
    if {[lindex $drive 2] eq $output} { lappend fixed [[find_inst [lindex $drive 0]] getLocation] }
  }
  dict set neighbours $name [list $fixed $moving]
}

# Clock leaves: nets reached from a gate through buffers and inverter pairs that drive registers. A new
# register takes the leaf of its gate's subtree with room under the fanout limit that lies nearest to the rest
# of its logic, and it takes its place among that leaf's sinks, so that its clock branch stays short.
proc clock_leaves {net inverted} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} { continue }
    if {[regexp {^sg13g2_buf} $master]} {
      lappend leaves {*}[clock_leaves [[$inst findITerm X] getNet] $inverted]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      lappend leaves {*}[clock_leaves [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {[regexp {^sg13g2_s?df} $master]} {
      incr sinks
    }
  }
  if {$sinks > 0 && !$inverted} { lappend leaves $net }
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

set clock_leaf [dict create]
set anchored [dict create]
foreach sink $clock_sinks {
  lassign $sink name pin kind source
  if {$kind ne "gate"} { error "eco: the new register $name hangs on $kind $source, which the stage does not take" }
  lassign [dict get $neighbours $name] fixed moving
  set xs {}
  set ys {}
  foreach place $fixed {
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
  dict set clock_leaf $name $best
  dict set anchored $name [leaf_centre $best]
}

# Places: each unassigned cell at the median of its neighbours, which keeps a cell with one far load by the
# rest of its logic; then the cell with the nearest free spare takes it, and the others settle again
set core [$block getCoreArea]
set position [dict create]
dict for {name cell} $patch_cells {
  dict set position $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
set assigned [dict create]
proc settle {} {
  for {set round 0} {$round < 30} {incr round} {
    dict for {name places} $::neighbours {
      if {[dict exists $::assigned $name]} { continue }
      if {[dict exists $::anchored $name]} {
        dict set ::position $name [dict get $::anchored $name]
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
        lassign [dict get $::position $other] x y
        lappend xs $x
        lappend ys $y
      }
      if {[llength $xs] > 0} { dict set ::position $name [list [median $xs] [median $ys]] }
    }
  }
}

proc nearest_spare {name} {
  set master [lindex [dict get $::patch_cells $name] 0]
  if {![dict exists $::free $master]} { error "eco: no island holds $master for $name" }
  set best {}
  foreach inst [dict get $::free $master] {
    set d [distance [$inst getLocation] [dict get $::position $name]]
    if {$best eq {} || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq {}} { error "eco: no free $master left for $name" }
  return [list $best $best_distance]
}

proc assign {name inst} {
  set master [[$inst getMaster] getName]
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
  dict set ::assigned $name $inst
  dict set ::position $name [$inst getLocation]
}

set assignment_report {}
while {[dict size $assigned] < [dict size $patch_cells]} {
  settle
  set best {}
  dict for {name cell} $patch_cells {
    if {[dict exists $assigned $name]} { continue }
    lassign [nearest_spare $name] inst d
    if {$best eq {} || $d < $best_distance} {
      set best $name
      set best_inst $inst
      set best_distance $d
    }
  }
  if {$best_distance > $spare_bound_um * $dbu} {
    error [format "eco: the nearest free spare for %s is %.1f um from its place, over the bound of %d um" \
      $best [expr {$best_distance / double($dbu)}] $spare_bound_um]
  }
  assign $best $best_inst
  lappend assignment_report [format "%s on %s, %.1f um from its place" $best [$best_inst getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Repeaters: a patch net whose far loads lie more than the span from its driver gets spare buf_2 cells, each
# at the free one nearest to the middle of what is left, and the far loads hang behind them
set repeaters 0
dict for {name cell} [dict create {*}$patch_cells] {
  set output [lindex $cell 2]
  set driver_place [dict get $position $name]
  set loads {}
  dict for {other other_cell} $patch_cells {
    foreach input [dict get $patch_inputs $other] {
      if {[lindex $input 1 0] eq $output} { lappend loads [list $other [lindex $input 0]] }
    }
  }
  set far {}
  foreach load $loads {
    if {[distance [dict get $position [lindex $load 0]] $driver_place] > $repeater_span_um * $dbu} { lappend far $load }
  }
  if {[llength $far] == 0} { continue }
  set source $output
  set source_place $driver_place
  while {1} {
    set sum_x 0
    set sum_y 0
    foreach load $far {
      lassign [dict get $position [lindex $load 0]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set target [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
    if {[distance $source_place $target] <= $repeater_span_um * $dbu * 1.2} { break }
    incr repeaters
    set repeater "buf2_$repeaters"
    set repeater_net "eco_${repeater}_X"
    dict set patch_cells $repeater [list sg13g2_buf_2 X $repeater_net]
    dict set patch_inputs $repeater [list [list A [list $source]]]
    dict set position $repeater [list [expr {([lindex $source_place 0] + [lindex $target 0]) / 2}] \
      [expr {([lindex $source_place 1] + [lindex $target 1]) / 2}]]
    lassign [nearest_spare $repeater] inst d
    assign $repeater $inst
    lappend patch_nets $repeater_net
    lappend assignment_report [format "%s on %s, %.1f um from the middle of %s" $repeater [$inst getName] \
      [expr {$d / double($dbu)}] $source]
    foreach load $far {
      lassign $load other pin
      set inputs {}
      foreach input [dict get $patch_inputs $other] {
        if {[lindex $input 0] eq $pin} { set input [list $pin [list $repeater_net]] }
        lappend inputs $input
      }
      dict set patch_inputs $other $inputs
    }
    set source $repeater_net
    set source_place [$inst getLocation]
    if {$repeaters > 4} { error "eco: more than four repeaters on $output" }
  }
}
foreach line $assignment_report { puts "eco: $line" }

# Rewiring. A used spare loses its don't-touch mark and its ties; every tie net that loses a pin and every net
# that loses a load is cut back afterwards, and every net that gains a pin is routed in its own session.
set trimmed [dict create]
set routed [dict create]
set rewired_pins {}
proc take_off {iterm} {
  lappend ::rewired_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    dict set ::trimmed [$net getName] 1
    $iterm disconnect
  }
}
proc join_net {iterm net} {
  $iterm connect $net
  dict set ::routed [$net getName] 1
}
proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

# Of equal nets whose driver has room under the fanout limit, the one that passes nearest: the distance to its
# nearest pin, which bounds the new branch, since a buffered copy of a signal may pass close where its root
# does not
proc net_reach {net inst} {
  set best {}
  foreach iterm [$net getITerms] {
    set d [distance [[$iterm getInst] getLocation] [$inst getLocation]]
    if {$best eq {} || $d < $best} { set best $d }
  }
  return $best
}

proc nearest_net {inst names} {
  set best {}
  foreach name $names {
    set net [find_net $name]
    if {[fanout $net] >= $::max_loads || [llength [$net getBTerms]] > 0} { continue }
    set d [net_reach $net $inst]
    if {$best eq {} || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq {}} { error "eco: none of [lrange $names 0 3] has room for [$inst getName]" }
  return $best
}

# A routed net that passes farther than the bound from a spare's input reaches it through a free spare buf_2
# by the net's nearest pin, so that the long branch hangs on the tap and not on the net's own driver
set taps 0
proc tap {net inst pin} {
  set nearest {}
  foreach iterm [$net getITerms] {
    set d [distance [[$iterm getInst] getLocation] [$inst getLocation]]
    if {$nearest eq {} || $d < $nearest_distance} {
      set nearest [[$iterm getInst] getLocation]
      set nearest_distance $d
    }
  }
  incr ::taps
  set name "tap_$::taps"
  set tap_net "eco_${name}_X"
  dict set ::patch_cells $name [list sg13g2_buf_2 X $tap_net]
  dict set ::patch_inputs $name [list [list A [list [$net getName]]]]
  dict set ::position $name $nearest
  lassign [nearest_spare $name] buffer d
  if {$d > $::reach_bound_um * $::dbu} {
    error [format "eco: no free buf_2 within %d um of %s for %s/%s" $::reach_bound_um [$net getName] [$inst getName] $pin]
  }
  assign $name $buffer
  $buffer setDoNotTouch 0
  lappend ::used_spares [list [$buffer getName] sg13g2_buf_2 $name]
  take_off [$buffer findITerm A]
  join_net [$buffer findITerm A] $net
  take_off [$buffer findITerm X]
  join_net [$buffer findITerm X] [patch_net $tap_net]
  lappend ::rewired_pins "[$buffer getName]/X"
  lappend ::patch_nets $tap_net
  lappend ::reach_report [format "  through %s on %s, %.1f um from the net's nearest pin" $name [$buffer getName] \
    [expr {$d / double($::dbu)}]]
  return [patch_net $tap_net]
}

set used_spares {}
set reach_report {}
dict for {name inst} $assigned {
  $inst setDoNotTouch 0
  lappend used_spares [list [$inst getName] [[$inst getMaster] getName] $name]
}
dict for {name inst} $assigned {
  foreach input [dict get $patch_inputs $name] {
    lassign $input pin choices
    set iterm [$inst findITerm $pin]
    take_off $iterm
    if {[lindex $choices 0] in $patch_nets} {
      join_net $iterm [patch_net [lindex $choices 0]]
    } else {
      set net [nearest_net $inst $choices]
      set reach [net_reach $net $inst]
      lappend reach_report [format "%s to %s/%s, %.1f um from its nearest pin" [$net getName] [$inst getName] $pin \
        [expr {$reach / double($dbu)}]]
      if {$reach > $reach_bound_um * $dbu} { set net [tap $net $inst $pin] }
      join_net $iterm $net
    }
  }
  set output [$inst findITerm [lindex [dict get $patch_cells $name] 1]]
  join_net $output [patch_net [lindex [dict get $patch_cells $name] 2]]
  lappend rewired_pins "[$inst getName]/[[$output getMTerm] getName]"
}
foreach item $disconnects {
  lassign $item inst_name pin
  take_off [[find_inst $inst_name] findITerm $pin]
  lappend rewired_pins "$inst_name/$pin"
}
foreach item $drives {
  lassign $item inst_name pin net_name
  join_net [[find_inst $inst_name] findITerm $pin] [patch_net $net_name]
}

set clock_report {}
foreach sink $clock_sinks {
  lassign $sink name pin kind source
  set inst [dict get $assigned $name]
  set leaf [dict get $clock_leaf $name]
  take_off [$inst findITerm $pin]
  join_net [$inst findITerm $pin] $leaf
  set registers {}
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $inst} { lappend registers [[$iterm getInst] getName] }
  }
  lappend clock_report [format "%s (%s) on leaf %s, %.1f um from its driver, beside %s" $name [$inst getName] \
    [$leaf getName] [expr {[distance [driver_location $leaf] [$inst getLocation]] / double($dbu)}] \
    [join $registers {, }]]
}
foreach line $clock_report { puts "eco: clock $line" }

# Scan: the used flop joins the nearest core_clk chain between two neighbours. The link from the first to the
# second is cut back, and a neighbour pair whose link would lose a wire on a held layer is passed over.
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
    set net [[$driver findITerm [expr {[regexp {lgcp} $master] ? "CLK" : "A"}]] getNet]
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

set chain_order {}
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
  if {$flops > 0 && !$inverted} { lappend scan_enable_nets [$net getName] }
}

set scan_report {}
foreach sink $clock_sinks {
  set name [lindex $sink 0]
  set flop [dict get $assigned $name]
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
    $previous_q setDoNotTouch 0
    $successor disconnect
    lassign [prune_paths $previous_q [wire_paths [$previous_q getWire]]] kept layers
    set lost [lmap layer $layers { expr {$layer in $held_layers ? $layer : [continue]} }]
    if {[llength $lost] > 0} {
      $successor connect $previous_q
      lappend scan_report "passed over [$previous getName]: its link would lose wire on $lost"
      continue
    }
    dict set trimmed [$previous_q getName] 1
    set own_q [[$flop findITerm Q] getNet]
    join_net $successor $own_q
    lappend rewired_pins "[[$successor getInst] getName]/SCD"
    take_off [$flop findITerm SCD]
    join_net [$flop findITerm SCD] $previous_q
    take_off [$flop findITerm SCE]
    join_net [$flop findITerm SCE] [nearest_net $flop $scan_enable_nets]
    set names [dict get $chain_order $chain]
    set index [lsearch -exact $names [$previous getName]]
    dict set chain_order $chain [linsert $names [expr {$index + 1}] [$flop getName]]
    lappend scan_report [format "%s in chain %s after %s, before %s, %.1f um away" [$flop getName] $chain \
      [$previous getName] [[$successor getInst] getName] [expr {$d / double($dbu)}]]
    set placed 1
    break
  }
  if {!$placed} { error "eco: no chain link for [$flop getName] keeps the held layers" }
}
foreach line $scan_report { puts "eco: scan $line" }

# Cut back every net that lost a pin. A net left with fewer than two pins keeps no wire.
set cut_report {}
foreach net_name [lsort [dict keys $trimmed]] {
  set net [find_net $net_name]
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set paths [wire_paths $wire]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    set kept {}
    set layers {}
    foreach path $paths { foreach box [lindex $path 1] { lappend layers [lindex $box 0] } }
    set layers [lsort -unique $layers]
    set removed [llength $paths]
  } elseif {[string match spare_*_tie*_net $net_name]} {
    # A tie net of an island in use runs over the pins of its cells, so that the new nets could not reach
    # them. It is routed again inside the island with the rest.
    set kept {}
    set layers {}
    foreach path $paths { foreach box [lindex $path 1] { lappend layers [lindex $box 0] } }
    set layers [lsort -unique $layers]
    set removed [llength $paths]
    dict set routed $net_name 1
  } else {
    lassign [prune_paths $net $paths] kept layers removed
    # A stub left on one pin joins nothing
    if {[llength $kept] > 0 && [pins_served $net $kept] < 2} {
      foreach path $kept { foreach box [lindex $path 1] { lappend layers [lindex $box 0] } }
      set layers [lsort -unique $layers]
      incr removed [llength $kept]
      set kept {}
    }
  }
  set lost [lmap layer $layers { expr {$layer in $held_layers ? $layer : [continue]} }]
  if {[llength $lost] > 0} { error "eco: cutting back $net_name would remove wire on $lost" }
  if {[llength $kept] == 0} {
    odb::dbWire_destroy $wire
  } else {
    encode_paths $net $kept
  }
  lappend cut_report "$net_name [llength $kept] [expr {[llength $kept] + $removed}] [join $layers ,]"
}


# Cells whose outputs no longer drive anything stay in place, since removing them would change the base layers
set unloaded {}
foreach net_name [dict keys $trimmed] {
  set net [find_net $net_name]
  if {[fanout $net] > 0} { continue }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
      lappend unloaded [[$iterm getInst] getName]
    }
  }
}

# Nets that gained pins, and for each its new pins, for the router's session
set route_lines {}
set used_names {}
dict for {name inst} $assigned { lappend used_names [$inst getName] }
foreach item $drives { lappend rewired_pins "[lindex $item 0]/[lindex $item 1]" }
foreach net_name [lsort [dict keys $routed]] {
  set net [find_net $net_name]
  set new_pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] in $used_names || "[$inst getName]/[[$iterm getMTerm] getName]" in $rewired_pins} {
      lappend new_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  lappend route_lines "$net_name [expr {[$net getWire] eq {NULL} ? {new} : {branch}}] [join $new_pins { }]"
}

# Records
set out [open $eco_build/used_spares.txt w]
puts $out "# Generated by flow/eco_spares.tcl (make eco-layout): spare cells wired into the function: instance, cell, patch cell"
foreach line [lsort -index 0 $used_spares] { puts $out [join $line { }] }
close $out

set out [open $eco_build/scan_chains.txt w]
puts $out "# Generated by flow/eco_spares.tcl (make eco-layout): the release's chains with the used flop: chain, order, instance"
dict for {chain names} $chain_order {
  set order 0
  foreach name $names {
    puts $out "$chain $order $name"
    incr order
  }
}
close $out

set out [open $eco_build/eco_changes.txt w]
puts $out "# Generated by flow/eco_spares.tcl (make eco-layout): what the metal-only ECO changed"
foreach line $assignment_report { puts $out "place $line" }
foreach line $clock_report { puts $out "clock $line" }
foreach line $scan_report { puts $out "scan $line" }
foreach line $reach_report { puts $out "reach $line" }
foreach name [lsort -unique $rewired_pins] { puts $out "pin $name" }
foreach line $cut_report { puts $out "cut $line" }
foreach name [lsort -unique $unloaded] { puts $out "unloaded $name" }
foreach line $route_lines { puts $out "route $line" }
close $out

set out [open $eco_build/route_nets.txt w]
puts $out "# Generated by flow/eco_spares.tcl (make eco-layout): nets that gained pins: net, new or branch, new pins"
foreach line $route_lines { puts $out $line }
close $out

write_db $eco_build/eco_spares.odb
write_def $eco_build/eco_spares.def
puts [format "eco spares: %d cells used, %d repeaters, %d nets cut back, %d nets to route, %d cells left unloaded, %.1f s" \
  [dict size $assigned] $repeaters [llength $cut_report] [llength $route_lines] [llength [lsort -unique $unloaded]] \
  [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
