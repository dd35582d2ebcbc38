# The router's new paths joined to the wires that the changed nets kept, and the ECO's final database, DEF,
# netlist and parasitics, as the flow's finishing stage writes them. Fill and every cell stay as they are.
set stage_start [clock milliseconds]
set_thread_count $::env(FLOW_THREADS)
read_db $::env(ECO_BUILD)/eco_spares.odb
set flow_read_db 1
set flow_corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/eco_wires.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set new_paths [dict create]
proc eco_path {net_name ops} { dict lappend ::new_paths $net_name $ops }
source $::env(ECO_BUILD)/eco_route_paths.tcl

set spliced 0
set splits 0
dict for {net_name paths} $new_paths {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "eco splice: no net $net_name" }
  set kept {}
  if {[$net getWire] ne "NULL"} {
    set kept [wire_paths [$net getWire]]
  } else {
    odb::dbWire_create $net
  }
  foreach ops $paths {
    set path_ops {}
    foreach op $ops {
      switch [lindex $op 0] {
        path { lappend path_ops [list path [$tech findLayer [lindex $op 1]] [lindex $op 2]] }
        tech_via { lappend path_ops [list tech_via [$tech findVia [lindex $op 1]]] }
        via {
          set via [$block findVia [lindex $op 1]]
          if {$via eq "NULL"} { error "eco splice: the router's via [lindex $op 1] is not in the database" }
          lappend path_ops [list via $via]
        }
        default { lappend path_ops $op }
      }
    }
    lappend kept [list $path_ops {}]
  }
  encode_paths $net $kept
  incr splits [split_segments $net]
  incr spliced [llength $paths]
}
puts "eco splice: $spliced new paths on [dict size $new_paths] nets, kept segments split at $splits junctions"

# The router's checker over the changed nets' area, with every net as it now is: the routing session holds the
# kept wires on other nets and cannot see what the splice joins
set area [odb::Rect]
set first 1
dict for {net_name paths} $new_paths {
  set box [[[$block findNet $net_name] getWire] getBBox]
  if {$box eq "NULL" || $box eq ""} { continue }
  if {$first} {
    set area [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set first 0
  } else {
    $area merge $box
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {5 * $dbu}]
set drc_report $::env(FLOW_BUILD)/eco_drc.rpt
drt::check_drc -output_file $drc_report -box [list [expr {[$area xMin] - $margin}] [expr {[$area yMin] - $margin}] \
  [expr {[$area xMax] + $margin}] [expr {[$area yMax] + $margin}]]
set in [open $drc_report]
set markers [regexp -all {violation type} [read $in]]
close $in
if {$markers > 0} { error "eco splice: the router's checker finds $markers violations round the changed nets, see $drc_report" }
puts "eco splice: no violation round the changed nets"

global_connect
check_placement -verbose -report_file_name $::env(FLOW_BUILD)/placement_faults.rpt
check_supplies
set antenna_faults [check_antennas]
if {$antenna_faults != 0} { error "eco splice: $antenna_faults antenna violations, which a metal-only ECO cannot mend with diodes" }

# The database and DEF are written before extraction, which drops the router's patches
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
write_db $::env(FLOW_BUILD)/final.odb
write_def $::env(FLOW_BUILD)/final.def
write_verilog -remove_cells $fill_cells $::env(FLOW_BUILD)/final.v
source $::env(FLOW_DIR)/extract.tcl
puts [format "eco splice: %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
