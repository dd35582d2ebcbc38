# Marks for the release picture, found by query on the routed database: the clock trunk from the root gate
# through the trunk cell to the unit gates and their top cells, drawn as lines, and the spare islands
read_db $::env(FLOW_BUILD)/final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(PICTURE_MARKS) w]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc loads {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend found [$iterm getInst] }
  }
  return $found
}

proc output {inst} {
  foreach pin {X Y GCLK} {
    if {[$inst findITerm $pin] ne "NULL"} { return $pin }
  }
}

# Trunk: root gate, the cell it drives, and on from there through gates and taps to each unit gate's top cells
set root [$block findInst u_root_gate.u_cell]
puts $out "trunk [$root getName] [join [centre $root]]"
set trunk [lindex [loads $root GCLK] 0]
puts $out "trunk [$trunk getName] [join [centre $trunk]]"
puts $out "line [join [centre $root]] [join [centre $trunk]]"
foreach load [loads $trunk [output $trunk]] {
  set gate $load
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    set next [lindex [loads $load [output $load]] 0]
    if {[llength [loads $load [output $load]]] != 1 || [[$next getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
    puts $out "trunk [$load getName] [join [centre $load]]"
    puts $out "line [join [centre $trunk]] [join [centre $load]]"
    puts $out "line [join [centre $load]] [join [centre $next]]"
    set gate $next
  } else {
    puts $out "line [join [centre $trunk]] [join [centre $gate]]"
  }
  puts $out "trunk [$gate getName] [join [centre $gate]]"
  foreach top [loads $gate GCLK] {
    puts $out "trunk [$top getName] [join [centre $top]]"
    foreach below [loads $top [output $top]] {
      puts $out "line [join [centre $top]] [join [centre $below]]"
    }
  }
}

# Spare islands
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts $out "spare [$inst getName] [join [centre $inst]]"
    incr spares
  }
}
close $out
puts "picture marks: trunk and $spares spare cells written to $::env(PICTURE_MARKS)"
