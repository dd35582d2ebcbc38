# Wires of a net taken apart into the router's paths, pruned to the pins that stay and put together again

# Each path of the router: its encoding ops, and its centre lines and via points as boxes by layer
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set ops {}
  set boxes {}
  set layer {}
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} { break }
    if {$op == $::odb::dbWireDecoder_PATH} {
      if {$ops ne {}} { lappend paths [list $ops $boxes] }
      set layer [$decoder getLayer]
      set ops [list [list path $layer [$decoder getWireType]]]
      set boxes {}
      set last {}
      continue
    }
    if {$op in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      error "eco: net [[$wire getNet] getName] has a branch encoding that the stage does not take apart"
    }
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      if {$op == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        lappend ops [list point $x $y]
      } else {
        lassign [$decoder getPoint_ext] x y ext
        lappend ops [list point_ext $x $y $ext]
      }
      if {$last eq {}} {
        lappend boxes [list [$layer getName] $x $y $x $y]
      } else {
        lassign $last last_x last_y
        lappend boxes [list [$layer getName] [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] \
          [expr {max($x, $last_x)}] [expr {max($y, $last_y)}]]
      }
      set last [list $x $y]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      if {$op == $::odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        lappend ops [list tech_via $via]
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
      } else {
        set via [$decoder getVia]
        lappend ops [list via $via]
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
      }
      lassign $last x y
      set cut [[$bottom getUpperLayer] getName]
      foreach via_layer [list [$bottom getName] $cut [$top getName]] { lappend boxes [list $via_layer $x $y $x $y] }
      set layer [$decoder getLayer]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lappend ops [list rect {*}[$decoder getRect]]
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      lappend ops [list rule [$decoder getRule]]
    } elseif {$op == $::odb::dbWireDecoder_ITERM} {
      lappend ops [list iterm [$decoder getITerm]]
    } elseif {$op == $::odb::dbWireDecoder_BTERM} {
      lappend ops [list bterm [$decoder getBTerm]]
    }
  }
  if {$ops ne {}} { lappend paths [list $ops $boxes] }
  return $paths
}

proc boxes_touch {first second} {
  foreach a $first {
    lassign $a layer ax0 ay0 ax1 ay1
    foreach b $second {
      lassign $b other bx0 by0 bx1 by1
      if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} { return 1 }
    }
  }
  return 0
}

# Pin shapes of an instance terminal, by layer, in the block's coordinates
proc iterm_boxes {iterm} {
  set inst [$iterm getInst]
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  lassign [$inst getOrigin] origin_x origin_y
  $transform setOffset [odb::Point $origin_x $origin_y]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} { continue }
      set rect [$box getBox]
      $transform apply $rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

# The paths of a net that still serve its pins. A path on no remaining pin goes when it ends in the open, and
# a via goes when the paths that it touches also touch each other (a via dropped from a passing wire onto a pin
# that left the net), until nothing more goes. A path with a patch of metal stays while it touches two paths. Returns the kept paths and the layers of the removed ones.
proc prune_paths {net paths} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [iterm_boxes $iterm] }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  set count [llength $paths]
  set kept {}
  set on_pin {}
  for {set i 0} {$i < $count} {incr i} {
    lappend kept 1
    set boxes [lindex $paths $i 1]
    set touches 0
    foreach pin $pins { if {[boxes_touch $boxes $pin]} { set touches 1; break } }
    lappend on_pin $touches
  }
  set neighbours [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict set neighbours $i {}
    for {set j 0} {$j < $count} {incr j} {
      if {$i != $j && [boxes_touch [lindex $paths $i 1] [lindex $paths $j 1]]} { dict lappend neighbours $i $j }
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $kept $i] || [lindex $on_pin $i]} { continue }
      set live {}
      foreach j [dict get $neighbours $i] { if {[lindex $kept $j]} { lappend live $j } }
      set ops [lindex $paths $i 0]
      set via_drop [expr {[lsearch -index 0 $ops rect] < 0 && ([lsearch -index 0 $ops tech_via] >= 0 || [lsearch -index 0 $ops via] >= 0)}]
      set redundant [expr {[llength $live] <= 1 || $via_drop}]
      foreach j $live {
        foreach k $live {
          if {$j < $k && $k ni [dict get $neighbours $j]} { set redundant 0 }
        }
      }
      if {$redundant} {
        lset kept $i 0
        set changed 1
      }
    }
  }
  set result {}
  set removed_layers {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $kept $i]} {
      lappend result [lindex $paths $i]
    } else {
      foreach box [lindex $paths $i 1] { lappend removed_layers [lindex $box 0] }
    }
  }
  return [list $result [lsort -unique $removed_layers] [expr {$count - [llength $result]}]]
}

# The kept paths written back as the net's wire, op by op as the router wrote them
proc encode_paths {net paths} {
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    foreach op [lindex $path 0] {
      switch [lindex $op 0] {
        path { $encoder newPath [lindex $op 1] [lindex $op 2] }
        point { $encoder addPoint [lindex $op 1] [lindex $op 2] }
        point_ext { $encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3] }
        tech_via { $encoder addTechVia [lindex $op 1] }
        via { $encoder addVia [lindex $op 1] }
        rect { $encoder addRect {*}[lrange $op 1 4] }
        rule { error "eco: net [$net getName] has a non-default rule in its wire" }
        iterm { if {[[lindex $op 1] getNet] eq $net} { $encoder addITerm [lindex $op 1] } }
        bterm { $encoder addBTerm [lindex $op 1] }
      }
    }
  }
  $encoder end
}

# Pins of a net that some of the given paths touch
proc pins_served {net paths} {
  set served 0
  foreach iterm [$net getITerms] {
    set boxes [iterm_boxes $iterm]
    foreach path $paths {
      if {[boxes_touch [lindex $path 1] $boxes]} {
        incr served
        break
      }
    }
  }
  return [expr {$served + [llength [$net getBTerms]]}]
}

# A branch that starts in the middle of a kept segment, or on its end extension, joins it only in the geometry.
# Extraction follows the wire's vertices, so each two-point segment is split at every point of another path of
# the net that lies inside it, and drawn out to a point on its extension, which stays within its metal.
# Returns the number of joints made.
proc split_segments {net} {
  set paths [wire_paths [$net getWire]]
  set points {}
  foreach path $paths {
    foreach box [lindex $path 1] {
      lassign $box layer x0 y0 x1 y1
      lappend points [list $layer $x0 $y0] [list $layer $x1 $y1]
    }
  }
  set points [lsort -unique $points]
  set result {}
  set splits 0
  foreach path $paths {
    set ops [lindex $path 0]
    if {[llength $ops] != 3 || [lindex $ops 1 0] ne "point" || [lindex $ops 2 0] ne "point"} {
      lappend result $path
      continue
    }
    lassign [lindex $ops 1] - x1 y1
    lassign [lindex $ops 2] - x2 y2
    set layer [[lindex $ops 0 1] getName]
    set cuts {}
    set extended 0
    set reach [expr {[[lindex $ops 0 1] getWidth] / 2}]
    foreach point $points {
      lassign $point other x y
      if {$other ne $layer} { continue }
      if {$x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2)} { lappend cuts $y }
      if {$y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2)} { lappend cuts $x }
      # A point on the segment's end extension: the segment is drawn out to it
      if {$x1 == $x2 && $x == $x1 && $y != $y1 && $y != $y2 && $y > min($y1, $y2) - $reach && $y < max($y1, $y2) + $reach && ($y < min($y1, $y2) || $y > max($y1, $y2))} {
        if {abs($y - $y1) < abs($y - $y2)} { set y1 $y } else { set y2 $y }
        incr extended
      }
      if {$y1 == $y2 && $y == $y1 && $x != $x1 && $x != $x2 && $x > min($x1, $x2) - $reach && $x < max($x1, $x2) + $reach && ($x < min($x1, $x2) || $x > max($x1, $x2))} {
        if {abs($x - $x1) < abs($x - $x2)} { set x1 $x } else { set x2 $x }
        incr extended
      }
    }
    if {$extended > 0} { set ops [list [lindex $ops 0] [list point $x1 $y1] [list point $x2 $y2]] }
    if {[llength $cuts] == 0 && $extended > 0} {
      lappend result [list $ops {}]
      incr splits $extended
      continue
    }
    if {[llength $cuts] == 0} {
      lappend result $path
      continue
    }
    if {$x1 == $x2} {
      set stops [concat $y1 [lsort -integer -unique $cuts] $y2]
      if {$y1 > $y2} { set stops [concat $y1 [lsort -integer -decreasing -unique $cuts] $y2] }
    } else {
      set stops [concat $x1 [lsort -integer -unique $cuts] $x2]
      if {$x1 > $x2} { set stops [concat $x1 [lsort -integer -decreasing -unique $cuts] $x2] }
    }
    for {set i 0} {$i < [llength $stops] - 1} {incr i} {
      set a [lindex $stops $i]
      set b [lindex $stops [expr {$i + 1}]]
      if {$x1 == $x2} {
        lappend result [list [list [lindex $ops 0] [list point $x1 $a] [list point $x1 $b]] {}]
      } else {
        lappend result [list [list [lindex $ops 0] [list point $a $y1] [list point $b $y1]] {}]
      }
    }
    incr splits [llength $cuts]
  }
  if {$splits > 0} { encode_paths $net $result }
  return $splits
}
