# Spare cells for metal-only fixes, in islands placed after global placement and ahead of the scan stitch
set stage_start [clock milliseconds]
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_BUILD)/5_gplace.odb
set flow_read_db 1
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/routing_layers.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc in_um {value} { return [expr {$value / double($::dbu)}] }

# Island contents: name within the island, cell and row of the island (0 lower, 1 upper)
set island_cells {
  tielo0 sg13g2_tielo      0
  flop0  sg13g2_sdfrbpq_1  0
  tiehi0 sg13g2_tiehi      0
  buf0   sg13g2_buf_2      0
  tielo3 sg13g2_tielo      0
  xor0   sg13g2_xor2_1     0
  tielo1 sg13g2_tielo      1
  nand0  sg13g2_nand2_1    1
  nand1  sg13g2_nand2_1    1
  nor0   sg13g2_nor2_1     1
  nor1   sg13g2_nor2_1     1
  tielo2 sg13g2_tielo      1
  inv0   sg13g2_inv_1      1
  inv1   sg13g2_inv_1      1
  aoi0   sg13g2_a21oi_1    1
  oai0   sg13g2_o21ai_1    1
  mux0   sg13g2_mux2_1     1
}

# Every input is tied: data, scan and clock pins low, the flop's reset high. The library's fanout limit of 8
# holds on tie nets too, so the low pins share four tie cells instead of one.
set island_ties {
  tiehi0 {flop0/RESET_B}
  tielo0 {flop0/D flop0/SCD flop0/SCE flop0/CLK buf0/A}
  tielo1 {nand0/A nand0/B nand1/A nand1/B nor0/A nor0/B nor1/A nor1/B}
  tielo2 {inv0/A inv1/A aoi0/A1 aoi0/A2 aoi0/B1 oai0/A1 oai0/A2 oai0/B1}
  tielo3 {mux0/A0 mux0/A1 mux0/S xor0/A xor0/B}
}
set tie_output {sg13g2_tiehi L_HI sg13g2_tielo L_LO}

# Cells of the kit, each input tied exactly once, and no tie over the fanout limit
set tied_pins {}
dict for {tie pins} $island_ties {
  if {[llength $pins] > 8} { error "spares: $tie ties [llength $pins] pins, over the fanout limit of 8" }
  foreach pin $pins {
    if {$pin in $tied_pins} { error "spares: $pin tied twice" }
    lappend tied_pins $pin
  }
}
set row_width {0 0 1 0}
set island_area 0.0
foreach {name cell row} $island_cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} { error "spares: no cell $cell in the libraries" }
  dict set master_of $name $master
  dict set row_width $row [expr {[dict get $row_width $row] + [$master getWidth]}]
  set island_area [expr {$island_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[dict exists $tie_output $cell]} { continue }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} { continue }
    if {"$name/[$mterm getName]" ni $tied_pins} { error "spares: $name/[$mterm getName] is not tied" }
  }
}
set island_width [expr {max([dict get $row_width 0], [dict get $row_width 1])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set island_height [expr {2 * $row_height}]

# Placed logic: registers, and the area of every cell weighted towards the control logic
set control_pattern {^(u_axi_regs|u_tc_fifo|u_carrier_loop)[./]|(^|[./])(u_standby|standby_ctrl)[./]}
set control_weight 4.0
set core [$block getCoreArea]
set bin [um 20]
set bins_x [expr {int(ceil([$core getDX] / double($bin)))}]
set bins_y [expr {int(ceil([$core getDY] / double($bin)))}]
set bin_count [expr {$bins_x * $bins_y}]
set register_bins [lrepeat $bin_count {}]
set register_points {}
set demand [lrepeat $bin_count 0.0]
set cell_area 0.0
set register_count 0
set control_area 0.0
set fixed_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getType] eq "BLOCK"} { continue }
  if {[string match spare_* [$inst getName]]} { error "spares: [$inst getName] exists already" }
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set x [expr {min($bins_x - 1, max(0, (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin))}]
  set y [expr {min($bins_y - 1, max(0, (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin))}]
  set index [expr {$y * $bins_x + $x}]
  if {[regexp $control_pattern [$inst getName]]} {
    set control_area [expr {$control_area + $area}]
    set area [expr {$area * $control_weight}]
  }
  lset demand $index [expr {[lindex $demand $index] + $area}]
  if {[regexp {^sg13g2_s?df} [$master getName]]} {
    lset register_bins $index [concat [lindex $register_bins $index] $register_count]
    lappend register_points \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr register_count
  }
}
puts [format "spares: %.0f um2 of standard cells, %.0f um2 of them control logic, %d registers" \
  $cell_area $control_area $register_count]

# Count. The budget is the share of the standard-cell area at global placement, the least it will be: repairs
# and the clock tree only add cells.
set area_share 0.015
set island_budget [expr {int(floor($area_share * $cell_area / $island_area))}]
puts [format "spares: island of %d cells, %.2f x %.2f um, %.1f um2; %.1f%% of the cell area allows %d" \
  [expr {[llength $island_cells] / 3}] [in_um $island_width] [in_um $island_height] $island_area \
  [expr {100 * $area_share}] $island_budget]

# Keep-outs: every blockage (macro halos and channel mouths), the channels between facing macros closer than
# 120 um, and fixed cells
set keep_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros [$inst getBBox] }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    set gap_x [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
    set gap_y [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
    if {$gap_x >= 0 && $gap_y >= 0} { continue }
    if {max($gap_x, $gap_y) >= [um 120]} { continue }
    if {$gap_y < 0} {
      lappend keep_out [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
        [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
    } else {
      lappend keep_out [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
        [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
    }
  }
}
set keep_out [concat $keep_out $fixed_boxes]

# Row segments by height, left to right
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
}
proc row_holding {y x0 x1} {
  if {![dict exists $::rows_at $y]} { return {} }
  foreach segment [dict get $::rows_at $y] {
    lassign $segment low high
    if {$low <= $x0 && $x1 <= $high} { return $segment }
  }
  return {}
}

# Candidate places on a 20 um grid: both rows present under the whole island, clear of every keep-out
set candidates {}
set row_heights [lsort -integer [dict keys $rows_at]]
for {set k 0} {$k < [llength $row_heights] - 1} {incr k 5} {
  set y0 [lindex $row_heights $k]
  if {[lindex $row_heights [expr {$k + 1}]] != $y0 + $row_height} { continue }
  for {set x [$core xMin]} {$x + $island_width <= [$core xMax]} {incr x $bin} {
    set lower [row_holding $y0 $x [expr {$x + $island_width}]]
    set upper [row_holding [expr {$y0 + $row_height}] $x [expr {$x + $island_width}]]
    if {$lower eq {} || $upper eq {}} { continue }
    set x0 [expr {[lindex $lower 3] + ($x - [lindex $lower 3]) / $site_width * $site_width}]
    if {$x0 < [lindex $lower 0] || $x0 < [lindex $upper 0]} { incr x0 $site_width }
    set x1 [expr {$x0 + $island_width}]
    set y1 [expr {$y0 + $island_height}]
    if {$x1 > [lindex $lower 1] || $x1 > [lindex $upper 1]} { continue }
    set clear 1
    foreach box $keep_out {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { set clear 0; break }
    }
    if {$clear} { lappend candidates [list $x0 $y0 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] }
  }
}
puts "spares: [llength $candidates] candidate places"

# Registers within reach of each candidate, and the bins that it shares demand with. The reach stays 10 um
# inside the 150 um target, for the moves of detailed placement and repair.
set reach [um 140]
set share_radius [um 100]
set half_diagonal [expr {$bin / sqrt(2.0)}]
proc bins_within {cx cy radius} {
  set found {}
  set low_x [expr {max(0, int(($cx - $radius - [$::core xMin]) / $::bin))}]
  set high_x [expr {min($::bins_x - 1, int(($cx + $radius - [$::core xMin]) / $::bin))}]
  set low_y [expr {max(0, int(($cy - $radius - [$::core yMin]) / $::bin))}]
  set high_y [expr {min($::bins_y - 1, int(($cy + $radius - [$::core yMin]) / $::bin))}]
  for {set y $low_y} {$y <= $high_y} {incr y} {
    set dy [expr {[$::core yMin] + ($y + 0.5) * $::bin - $cy}]
    for {set x $low_x} {$x <= $high_x} {incr x} {
      set dx [expr {[$::core xMin] + ($x + 0.5) * $::bin - $cx}]
      if {$dx * $dx + $dy * $dy <= $radius * $radius} { lappend found [expr {$y * $::bins_x + $x}] }
    }
  }
  return $found
}
set in_reach {}
set share_bins {}
foreach candidate $candidates {
  lassign $candidate x0 y0 cx cy
  set near {}
  foreach index [bins_within $cx $cy [expr {$reach + $half_diagonal}]] {
    foreach register [lindex $register_bins $index] {
      lassign [lindex $register_points $register] x y
      if {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy) <= $reach * $reach} { lappend near $register }
    }
  }
  lappend in_reach $near
  lappend share_bins [bins_within $cx $cy $share_radius]
}

# Candidates that reach each register, and candidates by bin
set reachers [lrepeat $register_count {}]
set candidate_bins [lrepeat $bin_count {}]
for {set k 0} {$k < [llength $candidates]} {incr k} {
  foreach register [lindex $in_reach $k] { lset reachers $register [concat [lindex $reachers $register] $k] }
  lassign [lindex $candidates $k] x0 y0 cx cy
  set index [expr {(($cy - [$core yMin]) / $bin) * $bins_x + ($cx - [$core xMin]) / $bin}]
  lset candidate_bins $index [concat [lindex $candidate_bins $index] $k]
}
proc nearest_candidate {x y limit} {
  set best -1
  set best_distance [expr {double($limit) * $limit}]
  foreach index [bins_within $x $y [expr {$limit + $::half_diagonal}]] {
    foreach k [lindex $::candidate_bins $index] {
      lassign [lindex $::candidates $k] x0 y0 cx cy
      set distance [expr {double($cx - $x) * ($cx - $x) + double($cy - $y) * ($cy - $y)}]
      if {$distance <= $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
  }
  return $best
}

# Islands closer than 40 um would crowd each other
set spacing [um 40]
proc clear_of {k chosen} {
  lassign [lindex $::candidates $k] x0 y0 cx cy
  foreach other $chosen {
    lassign [lindex $::candidates $other] ox0 oy0 ox oy
    if {double($ox - $cx) * ($ox - $cx) + double($oy - $cy) * ($oy - $cy) < double($::spacing) * $::spacing} {
      return 0
    }
  }
  return 1
}

# A covering of the registers from a hexagonal lattice of islands at the given circumradius and offset:
# lattice points go to the nearest candidate within 40 um, registers still out of reach get islands one at a
# time (the place that reaches the most of them), and islands whose registers all have another are dropped
proc cover {radius offset_x offset_y} {
  set pitch_x [expr {sqrt(3.0) * $radius}]
  set pitch_y [expr {1.5 * $radius}]
  set chosen {}
  set row 0
  for {set y [expr {[$::core yMin] + $offset_y * $pitch_y}]} {$y < [$::core yMax] + $pitch_y} \
      {set y [expr {$y + $pitch_y}]} {
    set shift [expr {($row % 2) * $pitch_x / 2.0}]
    for {set x [expr {[$::core xMin] + $offset_x * $pitch_x + $shift - $pitch_x}]} {$x < [$::core xMax] + $pitch_x} \
        {set x [expr {$x + $pitch_x}]} {
      set k [nearest_candidate $x $y $::spacing]
      if {$k >= 0 && $k ni $chosen && [clear_of $k $chosen]} { lappend chosen $k }
    }
    incr row
  }

  set count [lrepeat $::register_count 0]
  foreach k $chosen {
    foreach register [lindex $::in_reach $k] { lset count $register [expr {[lindex $count $register] + 1}] }
  }
  while 1 {
    set tally [dict create]
    for {set register 0} {$register < $::register_count} {incr register} {
      if {[lindex $count $register] > 0} { continue }
      foreach k [lindex $::reachers $register] { dict incr tally $k }
    }
    if {[dict size $tally] == 0} { break }
    set best -1
    set best_count 0
    foreach k [lsort -integer [dict keys $tally]] {
      if {[dict get $tally $k] > $best_count && [clear_of $k $chosen]} {
        set best $k
        set best_count [dict get $tally $k]
      }
    }
    if {$best < 0} { return {} }
    lappend chosen $best
    foreach register [lindex $::in_reach $best] { lset count $register [expr {[lindex $count $register] + 1}] }
  }
  for {set register 0} {$register < $::register_count} {incr register} {
    if {[lindex $count $register] == 0} { return {} }
  }

  set by_size {}
  foreach k $chosen { lappend by_size [list $k [llength [lindex $::in_reach $k]]] }
  foreach entry [lsort -integer -index 1 $by_size] {
    set k [lindex $entry 0]
    set needed 0
    foreach register [lindex $::in_reach $k] {
      if {[lindex $count $register] < 2} { set needed 1; break }
    }
    if {$needed} { continue }
    set chosen [lsearch -all -inline -not -exact $chosen $k]
    foreach register [lindex $::in_reach $k] { lset count $register [expr {[lindex $count $register] - 1}] }
  }
  return $chosen
}

# First every register within reach: the fewest islands over lattices of three sizes and sixteen offsets
set chosen {}
set trials 0
foreach scale {0.9 0.95 1.0} {
  foreach offset_x {0.0 0.25 0.5 0.75} {
    foreach offset_y {0.0 0.25 0.5 0.75} {
      set trial [cover [expr {$scale * $reach}] $offset_x $offset_y]
      incr trials
      if {[llength $trial] > 0 && ([llength $chosen] == 0 || [llength $trial] < [llength $chosen])} {
        set chosen $trial
        set best_lattice [list $scale $offset_x $offset_y]
      }
    }
  }
}
if {[llength $chosen] == 0} { error "spares: no covering of the registers within [in_um $reach] um" }
set covering [llength $chosen]
puts [format "spares: %d islands reach every register within %.0f um (lattice %s, best of %d)" \
  $covering [in_um $reach] $best_lattice $trials]
if {$covering > $island_budget} {
  error "spares: $covering islands needed for the registers' reach, the area allows $island_budget"
}

# Lazy greedy choice: a candidate's stored score only ever falls, so the best stored score bounds the rest
proc choose {scores score_proc} {
  set order [lsort -real -decreasing -indices $scores]
  set best -1
  set best_score 0.0
  foreach index $order {
    set stored [lindex $scores $index]
    if {$stored <= $best_score} { break }
    set score [$score_proc $index]
    lset ::scores $index $score
    if {$score > $best_score} {
      set best $index
      set best_score $score
    }
  }
  return $best
}
proc drop_near {index} {
  lassign [lindex $::candidates $index] x0 y0 cx cy
  for {set k 0} {$k < [llength $::candidates]} {incr k} {
    lassign [lindex $::candidates $k] kx0 ky0 kx ky
    if {double($kx - $cx) * ($kx - $cx) + double($ky - $cy) * ($ky - $cy) < double($::spacing) * $::spacing} {
      lset ::scores $k -1.0
    }
  }
}

# The rest of the budget follows the weighted cell area: each island takes the place with the most demand
# per island already serving it within 100 um
set served [lrepeat $bin_count 0]
proc serve {index} {
  foreach bin_index [lindex $::share_bins $index] {
    lset ::served $bin_index [expr {[lindex $::served $bin_index] + 1}]
  }
}
proc share_score {index} {
  if {[lindex $::scores $index] < 0} { return -1.0 }
  set sum 0.0
  foreach bin_index [lindex $::share_bins $index] {
    set sum [expr {$sum + [lindex $::demand $bin_index] / (1.0 + [lindex $::served $bin_index])}]
  }
  return $sum
}
set scores [lrepeat [llength $candidates] 0.0]
foreach index $chosen {
  serve $index
  drop_near $index
}
for {set k 0} {$k < [llength $candidates]} {incr k} { lset scores $k [share_score $k] }
while {[llength $chosen] < $island_budget} {
  set best [choose $scores share_score]
  if {$best < 0} { break }
  lappend chosen $best
  serve $best
  drop_near $best
}
puts "spares: [llength $chosen] islands, $covering of them for the registers' reach"

# Islands numbered from south to north, west to east
set places {}
foreach index $chosen { lappend places [lrange [lindex $candidates $index] 0 1] }
set places [lsort -integer -index 0 $places]
set places [lsort -integer -index 1 $places]

# Cells, ties and places. Rows alternate in orientation, so each cell takes its row's.
set number 0
set spare_cells {}
set spare_nets {}
foreach place $places {
  lassign $place x0 y0
  set island [format %02d $number]
  set offset {0 0 1 0}
  foreach {name cell row} $island_cells {
    set y [expr {$y0 + $row * $row_height}]
    set x [expr {$x0 + [dict get $offset $row]}]
    set inst [odb::dbInst_create $block [dict get $master_of $name] "spare_${island}_$name"]
    $inst setOrient [lindex [row_holding $y $x [expr {$x + 1}]] 2]
    $inst setLocation $x $y
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
      $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    }
    $inst setPlacementStatus FIRM
    dict set offset $row [expr {[dict get $offset $row] + [[$inst getMaster] getWidth]}]
    lappend spare_cells [$inst getName]
  }
  dict for {tie pins} $island_ties {
    set tie_inst [$block findInst "spare_${island}_$tie"]
    set net [odb::dbNet_create $block "spare_${island}_${tie}_net"]
    [$tie_inst findITerm [dict get $tie_output [[$tie_inst getMaster] getName]]] connect $net
    foreach pin $pins {
      lassign [split $pin /] name terminal
      [[$block findInst "spare_${island}_$name"] findITerm $terminal] connect $net
    }
    lappend spare_nets [$net getName]
  }
  incr number
}
global_connect

# Timing repair, resizing and buffer removal leave the spares and their tie nets as they are
set_dont_touch $spare_cells
set_dont_touch $spare_nets

# Figures: area share and the farthest register from its nearest island
set centers {}
foreach place $places {
  lassign $place x0 y0
  lappend centers [list [expr {$x0 + $island_width / 2.0}] [expr {$y0 + $island_height / 2.0}]]
}
set farthest 0.0
set farthest_name ""
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} { continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach center $centers {
    lassign $center cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
set spare_area [expr {[llength $places] * $island_area}]
puts [format "spares: %d islands, %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells with them" \
  [llength $places] [llength $spare_cells] $spare_area [expr {100 * $spare_area / ($cell_area + $spare_area)}] \
  [expr {$cell_area + $spare_area}]]
puts [format "spares: farthest register %.1f um from an island (%s)" [in_um $farthest] $farthest_name]

write_db $::env(FLOW_BUILD)/5_spares.odb
write_def $::env(FLOW_BUILD)/5_spares.def
puts [format "spares: %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
