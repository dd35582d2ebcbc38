# Clock network of core_clk and axi_clk, then setup and hold repair at both corners
set stage_start [clock milliseconds]
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_BUILD)/8_place_repair.odb
set flow_read_db 1
set flow_corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/reports.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

read_constraints $::env(FLOW_SDC)
source $::env(FLOW_DIR)/parasitics.tcl
estimate_parasitics -placement

# The planned network, then its cells legalized
source $::env(FLOW_DIR)/clock_tree.tcl
global_connect
detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean register arrival, which exists only now
set clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_trees 9_cts_tree {core_clk axi_clk}

# Balance where paths need it. The register block's own sinks, the gates on the core_clk pin's subtree (core
# bridge, F_HI) and the trunk's subtrees beside the unit gates (register file, FIFO, snapshot, SRAMs),
# exchange data among themselves, with the ports and with axi_clk. Each of these is delayed to 0.6 ns before
# the mean arrival of core_clk, where the bridge's capture from axi_clk keeps its setup margin and its paths
# from the register file need no hold cells. The reset synchronizer and the standby controller stay early,
# because they launch the unit gates' enables and the reset recovery paths.
set arrivals [dict get [clock_arrivals core_clk slow] registers]
set block_target [expr {[clock_mean core_clk slow] - 0.6}]
set block_tops {}
set pin_buffers {}
foreach iterm [clock_loads [$block findNet core_clk]] {
  if {[string match clkbuf_plan_* [[$iterm getInst] getName]]} { lappend pin_buffers [$iterm getInst] }
}
while {[llength $pin_buffers] > 0} {
  set buffer [lindex $pin_buffers 0]
  set pin_buffers [lrange $pin_buffers 1 end]
  foreach iterm [clock_loads [[clock_output $buffer] getNet]] {
    set load [$iterm getInst]
    if {[string match clkbuf_plan_* [$load getName]]} {
      lappend pin_buffers $load
    } elseif {[[$load getMaster] getName] eq $gate_cell} {
      lappend block_tops $buffer
      break
    }
  }
}
foreach iterm [clock_loads [[clock_output $trunk_top] getNet]] {
  if {[lsearch -exact $taps [[$iterm getInst] getName]] < 0} { lappend block_tops [$iterm getInst] }
}
foreach top $block_tops {
  set sinks [clock_sinks_below $top]
  set padded 0
  set head $top
  while {[clock_mean_of $arrivals $sinks] < $block_target - 0.05 && $padded < 16} {
    set head [clock_pad $head]
    incr padded
    estimate_parasitics -placement
    set arrivals [dict get [clock_arrivals core_clk slow] registers]
  }
  puts [format "cts: %d buf_2 ahead of %s (%d sinks), %.3f ns to the target" $padded [$top getName] \
    [llength $sinks] [expr {$block_target - [clock_mean_of $arrivals $sinks]}]]
}

# Every axi_clk register sits on a crossing, so that clock's ungated registers are delayed to within 0.25 ns
# of its gated ones, which an early launch would otherwise answer with hold cells on the crossing paths
for {set round 0} {$round < 4} {incr round} {
  set arrivals [dict get [clock_arrivals axi_clk slow] registers]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set shortfalls {}
  dict for {pin time} $arrivals {
    if {$latest - 0.15 - $time >= 0.1} { dict set shortfalls $pin [expr {$latest - 0.15 - $time}] }
  }
  if {[dict size $shortfalls] == 0} { break }
  puts "cts: axi_clk round [expr {$round + 1}], [clock_pad_leaves $shortfalls]"
}

# Registers on port paths, each within 0.25 ns of its clock's mean as it stood before this step, inside the
# sign-off's 0.3 ns
set port_pins [clock_port_registers]
set means [dict create core_clk [clock_mean core_clk slow] axi_clk [clock_mean axi_clk slow]]
for {set round 0} {$round < 6} {incr round} {
  set shortfalls {}
  foreach clock {core_clk axi_clk} {
    set arrivals [dict get [clock_arrivals $clock slow] registers]
    foreach pin $port_pins {
      if {![dict exists $arrivals $pin]} { continue }
      set short [expr {[dict get $means $clock] - 0.25 - [dict get $arrivals $pin]}]
      if {$short > 0.0} { dict set shortfalls $pin $short }
    }
  }
  if {[dict size $shortfalls] == 0} { break }
  puts "cts: port registers round [expr {$round + 1}], [clock_pad_leaves $shortfalls]"
}

# Every register access crosses between the clocks, so axi_clk gets the insertion delay of core_clk. A chain
# of buffers by the axi_clk pin makes up the difference of the mean register arrivals at the slow corner. The
# means leave out axi_clk's 0 to 0.5 ns source window, which the constraints carry as uncertainty. Buffers,
# not delay cells, so that the chain scales from corner to corner as the core_clk tree does. The chain aims
# 0.2 ns short of core_clk, because on the routed and extracted layout axi_clk came out up to 0.1 ns later
# against core_clk than this estimate, and both means must stay within 1.8 ns.
set axi_margin 0.2
proc mean_insertion {clock corner} {
  set times [dict values [dict get [clock_arrivals $clock $corner] registers]]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set axi_pin [[$block findBTerm axi_clk] getBBox]
set delay_x [expr {([$axi_pin xMin] + [$axi_pin xMax]) / 2.0 / $dbu}]
set delay_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 10.0}]
set gap [expr {[mean_insertion core_clk slow] - $axi_margin - [mean_insertion axi_clk slow]}]
set delay_cells {}
set cell sg13g2_buf_2
while {[llength $delay_cells] < 16} {
  set root [[$block findBTerm axi_clk] getNet]
  set inst [insert_buffer -buffer_cell $cell -net [$root getName] -location [list $delay_x $delay_y] \
    -buffer_name axi_clk_delay -net_name axi_clk_delayed]
  estimate_parasitics -placement
  set new_gap [expr {[mean_insertion core_clk slow] - $axi_margin - [mean_insertion axi_clk slow]}]
  if {abs($new_gap) >= abs($gap)} {
    remove_buffers [list [get_full_name $inst]]
    estimate_parasitics -placement
    break
  }
  lappend delay_cells [get_full_name $inst]
  puts [format "cts: %s on axi_clk, gap of mean arrivals %.3f -> %.3f ns" $cell $gap $new_gap]
  set gap $new_gap
}
puts [format "cts: %d cells delay axi_clk, %.3f ns of mean arrival left between the clocks at the slow corner" \
  [llength $delay_cells] $gap]

# The library's fanout limit of 8 holds on the net that the chain hands to the tree. The tree builder hangs
# clock gates on its root beside its first buffers, which can take that net to 9 loads. Those gates then get
# a buffer of their own beside the chain's last one, fed from the same net, so that they keep the same number
# of stages from the pin. A buf_1 with the gates alone has about the delay of the last buf_2 with the rest of
# the root (axi_clk registers' spread 0.062 ns at the slow corner, against 0.220 with a buf_2 there and
# 0.223 with the gates one stage further down).
foreach name $delay_cells {
  set cell [$block findInst $name]
  set out_net [[$cell findITerm X] getNet]
  set in_net [[$cell findITerm A] getNet]
  set loads 0
  set gate_pins {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    incr loads
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$loads <= 8} { continue }
  if {$loads - [llength $gate_pins] + 1 > 8 || [llength $gate_pins] > 8} {
    error "cts: $loads loads on [$out_net getName], [llength $gate_pins] of them clock gates"
  }
  set xy [$cell getLocation]
  set side [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $gate_pins] \
    -location [list [expr {[lindex $xy 0] / double($dbu)}] [expr {[lindex $xy 1] / double($dbu)}]] \
    -buffer_name axi_clk_gates -net_name axi_clk_gates]
  set side_input [[$block findInst [get_full_name $side]] findITerm A]
  $side_input disconnect
  $side_input connect $in_net
  lappend delay_cells [get_full_name $side]
  estimate_parasitics -placement
  puts [format "cts: %d loads on %s; %d clock gates moved behind %s, fed from %s" $loads [$out_net getName] \
    [llength $gate_pins] [get_full_name $side] [$in_net getName]]
  break
}
if {[llength $delay_cells] > 0} { set_dont_touch [get_cells $delay_cells] }

sram_hold_margin

# Repair
report_stage_timing 9_cts_before_repair
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# The root clock gate stays within 50 um of the core_clk pin
set gate [$block findInst u_root_gate.u_cell]
set clock_pin [[$block findBTerm core_clk] getBBox]
set gate_box [$gate getBBox]
set gate_distance [expr {(abs([$gate_box xMin] - [$clock_pin xMin]) + abs([$gate_box yMin] - [$clock_pin yMin])) / double($dbu)}]
puts [format "cts: root clock gate %.1f um from the core_clk pin" $gate_distance]
if {$gate_distance > 50.0} { error "cts: root clock gate is $gate_distance um from the core_clk pin" }

# Checks and figures
check_placement -verbose -report_file_name $::env(FLOW_BUILD)/placement_faults.rpt
check_macros
global_connect
check_supplies
report_clock_trees 9_cts {core_clk axi_clk}
report_stage_timing 9_cts

write_db $::env(FLOW_BUILD)/9_cts.odb
write_def $::env(FLOW_BUILD)/9_cts.def
puts [format "cts: %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
