# Routing of the ECO's changed nets alone, in a session of its own read from the patched DEF. Every other net
# is held as special wiring, so the router can neither move it nor route it again, and the changed nets may
# use Metal1 to Metal4 only: a spare's pins lie under its island's tie wires, so they are reached on Metal1.
# A net that gained pins keeps its wire and is routed from its new pins to the nearest pin that it had. The new paths are written out for the splice.
set stage_start [clock milliseconds]
set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_DIR)/libraries.tcl
read_def $::env(ECO_BUILD)/eco_spares.def
source $::env(FLOW_DIR)/eco_wires.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The nets to route and their new pins
set route_nets [dict create]
set in [open $::env(ECO_BUILD)/route_nets.txt]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line]} { continue }
  set fields [regexp -all -inline {\S+} $line]
  dict set route_nets [lindex $fields 0] [lrange $fields 1 end]
}
close $in

# A wire as special wiring, of its own net or of the net that holds it, but for one shape that stays out
proc hold_wire {net {holder {}} {left_out {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  if {$holder eq {}} { set holder $net }
  set swire [odb::dbSWire_create $holder ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      set box [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box eq $left_out} { continue }
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# The segment of a wire on Metal2 to Metal4 nearest to a place, as the router drew it: a two-point path, its
# centre line widened by half the wire's width on every side. Patches of metal are left out.
proc nearest_segment {wire x y} {
  set best {}
  foreach path [wire_paths $wire] {
    set ops [lindex $path 0]
    if {[llength $ops] != 3 || [lindex $ops 1 0] ne "point" || [lindex $ops 2 0] ne "point"} { continue }
    set layer [lindex $ops 0 1]
    if {[$layer getName] ni {Metal2 Metal3 Metal4}} { continue }
    lassign [lindex $ops 1] - x1 y1
    lassign [lindex $ops 2] - x2 y2
    if {$x1 == $x2 && $y1 == $y2} { continue }
    set half [expr {[$layer getWidth] / 2}]
    set box [list [$layer getName] [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
      [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
    set dx [expr {max(0, max([lindex $box 1] - $x, $x - [lindex $box 3]))}]
    set dy [expr {max(0, max([lindex $box 2] - $y, $y - [lindex $box 4]))}]
    if {$best eq {} || $dx + $dy < $best_distance} {
      set best $box
      set best_distance [expr {$dx + $dy}]
    }
  }
  return [list $best $best_distance]
}

set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} { continue }
  incr held_shapes [hold_wire $net]
  $net setSpecial
  incr held
}

# A net that gained pins keeps its wire and its pins on a special net of their own. For the router it has only
# its new pins and one segment of its wire, the nearest to them, as a pin of the block, so the new branch ends
# on the old wire and no wire of the net is routed again.
set anchors {}
dict for {name fields} $route_nets {
  set net [$block findNet $name]
  if {[lindex $fields 0] ne "branch"} { continue }
  set new_pins [lrange $fields 1 end]
  set sum_x 0
  set sum_y 0
  set old_terms {}
  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $new_pins} {
      lassign [$iterm getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
    } else {
      lappend old_terms $iterm
    }
  }
  lassign [nearest_segment [$net getWire] [expr {$sum_x / [llength $new_pins]}] [expr {$sum_y / [llength $new_pins]}]] \
    segment distance
  if {$segment eq {}} { error "eco route: $name has no segment on Metal2 to Metal4 to join" }
  set holder [odb::dbNet_create $block "${name}__held"]
  $holder setSpecial
  hold_wire $net $holder $segment
  foreach iterm $old_terms {
    $iterm disconnect
    $iterm connect $holder
  }
  foreach bterm [$net getBTerms] { $bterm connect $holder }
  set anchor [odb::dbBTerm_create $net "${name}__anchor"]
  $anchor setIoType INOUT
  set pin [odb::dbBPin_create $anchor]
  lassign $segment layer x0 y0 x1 y1
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
  lappend anchors [format "%s from %s to its %s wire at (%.2f %.2f), %.1f um" $name [join $new_pins ,] $layer \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$distance / double($dbu)}]]
}
puts "eco route: $held nets held as [expr {$held_shapes}] special shapes, [dict size $route_nets] nets to route"
foreach line $anchors { puts "eco route: $line" }

set_routing_layers -signal Metal1-Metal4
global_route -guide_file $::env(ECO_BUILD)/eco_route.guide
detailed_route -output_drc $::env(ECO_BUILD)/eco_route_drc.rpt -verbose 1

# The new paths, op by op, for the splice into the patched database
set out [open $::env(ECO_BUILD)/eco_route_paths.tcl w]
puts $out "# Generated by flow/eco_route.tcl (make eco-layout): the router's new paths of each changed net"
dict for {name fields} $route_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "eco route: the router left $name without a wire" }
  foreach path [wire_paths $wire] {
    set ops {}
    foreach op [lindex $path 0] {
      switch [lindex $op 0] {
        path { lappend ops [list path [[lindex $op 1] getName] [lindex $op 2]] }
        tech_via { lappend ops [list tech_via [[lindex $op 1] getName]] }
        via { lappend ops [list via [[lindex $op 1] getName]] }
        iterm - bterm - rule {}
        default { lappend ops $op }
      }
    }
    puts $out [list eco_path $name $ops]
  }
}
close $out
puts [format "eco route: %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
