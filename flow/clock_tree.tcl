# Planned clock network, built bottom-up from the gates found on the clock nets: each gate's own subtree
# first, then the trunk from the root gate, then the nets of the clock pins. Sourced by flow/cts.tcl.

set clock_block [ord::get_db_block]
set clock_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_buffers 0

# Sizes and limits
set clock_fanout 8
set far_gate_um 700.0
set wire_ff_per_um 0.25
set buffer_limits {sg13g2_buf_2 45 sg13g2_buf_4 90 sg13g2_buf_8 180 sg13g2_buf_16 1e9}
set upper_limits {sg13g2_buf_2 12 sg13g2_buf_4 30 sg13g2_buf_8 70 sg13g2_buf_16 1e9}
set inverter_limits {sg13g2_inv_2 45 sg13g2_inv_4 90 sg13g2_inv_8 180 sg13g2_inv_16 1e9}
set gate_cell sg13g2_slgcp_1
set root_gate u_root_gate.u_cell

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc clock_item {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc clock_span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($::clock_dbu)}]
}

# Recursive bisection along the wider side into the given number of groups of near equal size
proc clock_partition {items groups} {
  if {$groups <= 1 || [llength $items] <= 1} { return [list $items] }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set first_groups [expr {$groups / 2}]
  set cut [expr {int(round([llength $items] * double($first_groups) / $groups))}]
  return [concat [clock_partition [lrange $sorted 0 $cut-1] $first_groups] \
    [clock_partition [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

proc clock_pin_ff {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::clock_pin_caps $key]} {
    set port [lindex [get_lib_pins -quiet "*/$key"] 0]
    if {$port eq ""} { error "clock tree: no Liberty pin $key" }
    dict set ::clock_pin_caps $key [expr {[get_property $port capacitance] * 1000.0}]
  }
  return [dict get $::clock_pin_caps $key]
}
set clock_pin_caps {}

# Smallest buffer for the group's pins and an estimate of its wire from the centre
proc clock_buffer_cell {items x y {limits {}}} {
  if {$limits eq ""} { set limits $::buffer_limits }
  set load 0.0
  foreach item $items {
    set load [expr {$load + [clock_pin_ff [lindex $item 0]]}]
  }
  set span [clock_span [concat $items [list [list {} $x $y]]]]
  set load [expr {$load + $span * $::wire_ff_per_um}]
  foreach {cell limit} $limits {
    if {$load <= $limit} { return $cell }
  }
}

proc clock_output {inst} {
  foreach pin {X Y GCLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "clock tree: no output pin on [$inst getName]"
}

# One buffer driving a group, placed at the group's centre; returns the buffer's input as a new item
proc clock_buffer {driver_net items {cell {}} {limits {}}} {
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double([llength $items])}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double([llength $items])}]
  if {$cell eq ""} { set cell [clock_buffer_cell $items $x $y $limits] }
  set number $::clock_buffers
  incr ::clock_buffers
  set buffer [odb::dbInst_create $::clock_block [[ord::get_db] findMaster $cell] clkbuf_plan_$number]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::clock_block clknet_plan_$number]
  $net setSigType CLOCK
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  [clock_output $buffer] connect $net
  [$buffer findITerm A] connect $driver_net
  return [clock_item [$buffer findITerm A]]
}

# A subtree under one driver net: levels of groups of at most 8 pins, each group driven by a buffer at its
# centre and sized for its pins and wire, until the driver's own fanout takes the rest. Pins in keep stay on
# the driver net. Leaves drive either gates or registers, and each SRAM has a leaf of its own, so that any
# of them can be delayed alone. An inferred gate's registers, eight at most, share one leaf buffer.
proc clock_subtree {net top_fanout {keep {}} {single_leaf 0} {inverters 0}} {
  set items {}
  foreach iterm [clock_loads $net] {
    if {[lsearch -exact $keep [[$iterm getInst] getName]] < 0} { lappend items [clock_item $iterm] }
  }
  set room [expr {$top_fanout - [llength $keep]}]
  set levels 0
  if {[llength $items] == 0} { return 0 }
  if {$single_leaf} {
    set groups [list $items]
  } else {
    set gate_items {}
    set macro_items {}
    set register_items {}
    foreach item $items {
      set master [[[lindex $item 0] getInst] getMaster]
      if {[$master getName] eq $::gate_cell} {
        lappend gate_items $item
      } elseif {[$master getType] eq "BLOCK"} {
        lappend macro_items $item
      } else {
        lappend register_items $item
      }
    }
    set groups [lmap item $macro_items {list $item}]
    foreach kind [list $gate_items $register_items] {
      if {[llength $kind] == 0} { continue }
      set count [expr {([llength $kind] + $::clock_fanout - 1) / $::clock_fanout}]
      set groups [concat $groups [clock_partition $kind $count]]
    }
  }
  # With inverters, every level but the top is one when the levels are odd, so that each sink sees an even
  # number of them
  set depth 1
  set count [llength $groups]
  while {$count > $room} {
    set count [expr {($count + $::clock_fanout - 1) / $::clock_fanout}]
    incr depth
  }
  set inverted [expr {$inverters ? ($depth % 2 == 0 ? $depth : $depth - 1) : 0}]
  while {1} {
    if {$levels < $inverted} {
      set limits $::inverter_limits
    } else {
      set limits [expr {$levels == 0 ? $::buffer_limits : $::upper_limits}]
    }
    set items [lmap group $groups {clock_buffer $net $group {} $limits}]
    incr levels
    if {[llength $items] <= $room} { break }
    set groups [clock_partition $items [expr {([llength $items] + $::clock_fanout - 1) / $::clock_fanout}]]
  }
  return $levels
}

proc clock_gate_depth {gate} {
  set depth 0
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    incr depth
    set driver [[[[$driver getInst] findITerm CLK] getNet] getFirstOutput]
  }
  return $depth
}

proc clock_centre {gate} {
  set items [lmap iterm [clock_loads [[$gate findITerm GCLK] getNet]] {clock_item $iterm}]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double([llength $items])}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double([llength $items])}]
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
}

# A unit gate drives the two top buffers of its subtree from beside them, so that its own wire stays short
proc clock_beside {gate} {
  set box [$gate getBBox]
  set offset 0
  foreach iterm [clock_loads [[$gate findITerm GCLK] getNet]] {
    incr offset [[[$iterm getInst] getMaster] getWidth]
    [$iterm getInst] setLocation [expr {[$box xMin] - $offset}] [$box yMin]
  }
}

# Gate subtrees, deepest gates first. Each gate then moves beside the buffers that it drives.
set gates {}
foreach inst [$clock_block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_cell} { lappend gates [list $inst [clock_gate_depth $inst]] }
}

# Unit gates: gates on the root gate's net with gates of their own behind them. They hang on the trunk's top.
set parents {}
foreach entry $gates {
  set driver [[[[lindex $entry 0] findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL"} { dict set parents [[lindex $entry 0] getName] [[$driver getInst] getName] }
}
set unit_gates {}
dict for {gate parent} $parents {
  if {$parent eq $root_gate && [lsearch -exact [dict values $parents] $gate] >= 0} { lappend unit_gates $gate }
}

foreach entry [lsort -integer -decreasing -index 1 $gates] {
  set gate [lindex $entry 0]
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL" || [$gate getName] eq $root_gate} { continue }
  set sinks [llength [clock_loads $net]]
  set unit [expr {[lsearch -exact $unit_gates [$gate getName]] >= 0}]
  set levels [clock_subtree $net [expr {$unit ? 2 : 1}] {} [string match clockgate* [$gate getName]] $unit]
  clock_centre $gate
  if {$unit} { clock_beside $gate }
  if {![string match clockgate* [$gate getName]]} {
    puts [format "clock tree: %-52s %4d sinks, %d levels" [$gate getName] $sinks $levels]
  }
}

# Trunk: one buffer beside the root gate drives the unit gates and the subtrees of everything else on
# core_gclk. A unit gate far from the root gate stands halfway along its trunk wire with its top cells, so
# that neither the trunk buffer nor the weak gate drives the whole distance; a near one gets a tap beside it.
set root [$clock_block findInst $root_gate]
set trunk_net [[$root findITerm GCLK] getNet]
set taps {}
set root_box [$root getBBox]
foreach name $unit_gates {
  set gate [$clock_block findInst $name]
  set gate_item [clock_item [$gate findITerm CLK]]
  set distance [expr {(abs([lindex $gate_item 1] - [$root_box xMax]) + \
    abs([lindex $gate_item 2] - [$root_box yMin])) / $clock_dbu}]
  if {$distance > $far_gate_um} {
    set dx [expr {int(([lindex $gate_item 1] - [$root_box xMax]) / 2)}]
    set dy [expr {int(([lindex $gate_item 2] - [$root_box yMin]) / 2)}]
    set tops [lmap iterm [clock_loads [[$gate findITerm GCLK] getNet]] {$iterm getInst}]
    foreach inst [concat [list $gate] $tops] {
      set location [$inst getLocation]
      $inst setLocation [expr {[lindex $location 0] - $dx}] [expr {[lindex $location 1] - $dy}]
    }
    puts [format "clock tree: %s and its top buffers halfway on the %.0f um of trunk" $name $distance]
    lappend taps $name
  } else {
    clock_buffer $trunk_net [list $gate_item] sg13g2_buf_4
    lappend taps clkbuf_plan_[expr {$clock_buffers - 1}]
  }
}
set levels [clock_subtree $trunk_net $clock_fanout $taps]
set trunk_items [lmap iterm [clock_loads $trunk_net] {clock_item $iterm}]
clock_buffer $trunk_net $trunk_items
set trunk_top [$clock_block findInst clkbuf_plan_[expr {$clock_buffers - 1}]]
set box [$root getBBox]
$trunk_top setLocation [$box xMax] [$box yMin]
puts [format "clock tree: trunk %s beside %s drives %d unit gates (%s) and %d subtrees of %d levels" \
  [[$trunk_top getMaster] getName] $root_gate [llength $unit_gates] [join [lsort $unit_gates]] \
  [expr {[llength $trunk_items] - [llength $taps]}] $levels]

# Clock pins: core_clk keeps the root gate on its own net, the rest hangs on one buffer by the pin
foreach {pin keep} [list core_clk [list $root_gate] axi_clk {}] {
  set net [$clock_block findNet $pin]
  set levels [clock_subtree $net [expr {[llength $keep] + 1}] $keep]
  set box [[$clock_block findBTerm $pin] getBBox]
  set top [$clock_block findInst clkbuf_plan_[expr {$clock_buffers - 1}]]
  set core [$clock_block getCoreArea]
  $top setLocation [expr {max([$box xMin], [$core xMin])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10 * $clock_dbu)}]
  puts "clock tree: $pin drives [concat $keep [$top getName]], a subtree of $levels levels"
}
puts "clock tree: $clock_buffers buffers"

# One buf_2 ahead of a clock buffer's input, for balance where a path needs it
proc clock_pad {inst} {
  set input [$inst findITerm A]
  clock_buffer [$input getNet] [list [clock_item $input]] sg13g2_buf_2
  return [$::clock_block findInst clkbuf_plan_[expr {$::clock_buffers - 1}]]
}

# Each leaf of the given register clock pins gets a buf_2 chain for the largest shortfall among its pins,
# {pin ns}, at about 0.1 ns a cell and one cell at least
proc clock_pad_leaves {shortfalls} {
  set leaves {}
  dict for {pin short} $shortfalls {
    set leaf [[[[$::clock_block findITerm $pin] getNet] getFirstOutput] getInst]
    if {![dict exists $leaves [$leaf getName]] || [lindex [dict get $leaves [$leaf getName]] 1] < $short} {
      dict set leaves [$leaf getName] [list $leaf $short]
    }
  }
  set cells 0
  foreach entry [dict values $leaves] {
    set head [lindex $entry 0]
    for {set step 0} {$step < max(1, round([lindex $entry 1] / 0.1))} {incr step} {
      set head [clock_pad $head]
      incr cells
    }
  }
  estimate_parasitics -placement
  return "$cells buf_2 ahead of [dict size $leaves] leaves"
}

proc clock_mean {clock corner} {
  set times [dict values [dict get [clock_arrivals $clock $corner] registers]]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Registers on port paths, by clock pin: the sign-off holds them within 300 ps of their clock's mean arrival
proc clock_port_registers {} {
  set quiet {core_clk axi_clk core_rst_n axi_rst_n scan_en test_mode scan_in.* scan_out.*}
  set pattern "^([join $quiet |])$"
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] $pattern]
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] $pattern]
  set pins {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
    set cell [$pin instance]
    if {![get_property $cell is_sequential] || [get_property $cell is_macro]} { continue }
    dict set pins [get_full_name [get_pins -of_objects $cell -filter "name==CLK"]] 1
  }
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only] {
    set cell [$pin instance]
    if {![get_property $cell is_sequential] || [get_property $cell is_macro]} { continue }
    dict set pins [get_full_name [get_pins -of_objects $cell -filter "name==CLK"]] 1
  }
  return [dict keys $pins]
}

# Register clock pins below a clock cell, through buffers and gates
proc clock_sinks_below {inst} {
  set sinks {}
  foreach iterm [clock_loads [[clock_output $inst] getNet]] {
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK} && \
        ([regexp {^sg13g2_(buf|inv)_} $master] || $master eq $::gate_cell)} {
      set sinks [concat $sinks [clock_sinks_below $load]]
    } else {
      lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc clock_mean_of {arrivals pins} {
  set times {}
  foreach pin $pins {
    if {[dict exists $arrivals $pin]} { lappend times [dict get $arrivals $pin] }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
