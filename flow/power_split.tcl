# Power of every instance on the sign-off's workload activity, once as simulated and once with every
# register's clock pin held still (the difference is the registers' clock-pin power), with each instance's
# place in the clock network
set power_dir $::env(POWER_DIR)
namespace eval ::so {}
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [glob $power_dir/macro*.lib] { read_liberty $lib }
read_db $::env(POWER_LAYOUT)

# The extracted wires of the typical corner
set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
source $::env(POWER_ACTIVITY)

set instances [sta::network_leaf_instances]
set registers {}
foreach inst $instances {
  if {[string match "sg13g2_*df*" [get_property $inst ref_name]]} { lappend registers $inst }
}

set simulated {}
foreach inst $instances { lappend simulated [lindex [sta::instance_power $inst [sta::cmd_scene]] 3] }

# clock pins still
foreach inst $registers {
  sta::set_power_pin_activity [get_pins -of_objects $inst -filter "name==CLK"] 0 0.5
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Role of a cell's input pin on a clock net, from the Liberty: the clock pin of a register or a clock gate,
# a pin of a single-output combinational cell, a data pin of a sequential cell, or a stop where the trace
# cannot go on
proc clock_pin_role {master pin} {
  set key "[$master getName]/$pin"
  if {[info exists ::pin_roles($key)]} { return $::pin_roles($key) }
  set role stop
  set output {}
  if {[$master isBlock]} {
    set role macro
  } elseif {[set cell [get_lib_cells -quiet */[$master getName]]] ne ""} {
    set outputs {}
    set clocked 0
    set internal 0
    foreach port [get_lib_pins -of_objects $cell] {
      switch [get_property $port direction] {
        output { lappend outputs [get_name $port] }
        internal { set internal 1 }
      }
      if {[get_property $port is_clock]} { set clocked 1 }
    }
    set port [get_lib_pins -quiet [get_name $cell]/$pin]
    if {$port ne "" && [get_property $port is_register_clock]} {
      set role register
    } elseif {$port ne "" && [get_property $port is_clock] && [llength $outputs] == 1} {
      set role gate
      set output [lindex $outputs 0]
    } elseif {!$clocked && !$internal && [llength $outputs] == 1} {
      set role other
      if {[get_property $cell is_buffer]} { set role buffer }
      if {[get_property $cell is_inverter]} { set role inverter }
      set output [lindex $outputs 0]
    } elseif {$clocked || $internal} {
      set role data
    }
  }
  set ::pin_roles($key) [list $role $output]
  return $::pin_roles($key)
}

proc has_output {master} {
  set name [$master getName]
  if {![info exists ::has_output($name)]} {
    set ::has_output($name) [expr {[lsearch -exact [lmap mterm [$master getMTerms] { $mterm getIoType }] OUTPUT] >= 0}]
  }
  return $::has_output($name)
}

# Clock network, traced from each clock port through combinational single-output cells and clock gates to
# the clock pins of registers and macros. Every cell met on the way is clock network, whatever its name.
# Antenna diodes and other cells without an output are left out, also as loads. A clock that ends on a data
# pin or at a cell the trace cannot pass is kept apart, so that the breakdown can report it.
set clock_ports {core_clk axi_clk}
array set clock {}
array set ends {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "power split: no clock port $port" }
  set nets [list [list [$bterm getNet] {}]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net gates
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      if {![has_output [$inst getMaster]]} { continue }
      lassign [clock_pin_role [$inst getMaster] [[$iterm getMTerm] getName]] role output
      if {[info exists clock($name)]} { continue }
      if {$role in {data stop}} {
        set ends($name) [list $role $port [expr {[llength $gates] ? [join $gates ,] : "-"}] - - -]
        puts "power split: clock $port ends at [$iterm getName] ($role)"
        continue
      }
      set record [list $role $port [expr {[llength $gates] ? [join $gates ,] : "-"}]]
      if {$output eq ""} {
        set clock($name) [concat $record - - -]
        continue
      }
      set driven [[$inst findITerm $output] getNet]
      set loads {}
      if {$driven ne "NULL"} {
        foreach load [$driven getITerms] {
          if {[$load isOutputSignal] || ![has_output [[$load getInst] getMaster]]} { continue }
          lappend loads [string map {\\ {}} [[$load getInst] getName]]
        }
        set loads [concat $loads [lmap bterm [$driven getBTerms] { $bterm getName }]]
        lappend nets [list $driven [expr {$role eq "gate" ? [concat $gates [list $name]] : $gates}]]
      }
      set key "$name.$output"
      set rate [expr {[info exists ::so::activity($key)] ?
        [format %.4f [expr {[lindex $::so::activity($key) 0] / [lindex $::so::activity($port) 0]}]] : "-"}]
      set single [expr {[llength $loads] == 1 ? [lindex $loads 0] : "-"}]
      set clock($name) [concat $record [list [llength $loads] $single $rate]]
    }
  }
}
puts "power split: [array size clock] instances on clock nets, [array size ends] more where a clock ends"

set out [open $::env(POWER_SPLIT) w]
puts $out [join {instance cell area_um2 total_w clock_still_w clock_role clock_port clock_gates clock_loads
  clock_load clock_rate} \t]
foreach inst $instances total $simulated {
  set still [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set name [string map {\\ {}} [get_full_name $inst]]
  set placed [$block findInst $name]
  set area [expr {$placed eq "NULL" ? 0 : [[$placed getMaster] getWidth] * [[$placed getMaster] getHeight] / double($dbu * $dbu)}]
  set network {- - - - - -}
  if {[info exists ends($name)]} { set network $ends($name) }
  if {[info exists clock($name)]} { set network $clock($name) }
  puts $out [join [concat [list $name [get_property $inst ref_name] $area $total $still] $network] \t]
}
close $out
puts "power split: [llength $instances] instances, [llength $registers] registers"
