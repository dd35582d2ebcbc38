# Fill, checks, and the ECO's final database, DEF, netlist and parasitics, as the flow's finishing stage
set stage_start [clock milliseconds]
set_thread_count $::env(FLOW_THREADS)
read_db $::env(ECO_BUILD)/eco_cells.odb
set flow_read_db 1
set flow_corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/reports.tcl

set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $::env(FLOW_BUILD)/placement_faults.rpt
check_macros
check_supplies
if {[check_antennas] != 0} { error "eco: antenna violations on the routed design" }

# The database and DEF are written before extraction, which drops the router's patches
write_db $::env(FLOW_BUILD)/final.odb
write_def $::env(FLOW_BUILD)/final.def
write_verilog -remove_cells $fill_cells $::env(FLOW_BUILD)/final.v
source $::env(FLOW_DIR)/extract.tcl
puts [format "eco finish: %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
