# Scan stitching by location after global placement, and a buffer tree for the scan enable
set stage_start [clock milliseconds]
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_BUILD)/5_spares.odb
set flow_read_db 1
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(FLOW_DIR)/checks.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock port behind each flop, traced through buffers, inverters and clock gates
proc clock_root {net} {
  if {[info exists ::clock_of($net)]} { return $::clock_of($net) }
  set root ""
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set root [[lindex $bterms 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {lgcp} $master]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {_(buf|inv|dlygate)} $master]} {
        set root [clock_root [[$inst findITerm A] getNet]]
      } else {
        set root "driven by $master"
      }
    }
  }
  set ::clock_of($net) $root
  return $root
}

proc is_scan_flop {inst} { return [regexp {^sg13g2_sdf} [[$inst getMaster] getName]] }

# Spare flops take no clock and stay off the chains, so that a metal-only ECO can take one with its pins free
proc is_spare {inst} { return [string match spare_* [$inst getName]] }

# A synchronizer stage is a flop in a synchronizer instance, or one whose D comes straight from a flop on
# another clock.
proc is_synchronizer {inst clock} {
  if {[regexp {(^|[./])[^./]*sync[^./]*[./]} [$inst getName]]} { return 1 }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} { return 0 }
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal] && [is_scan_flop [$iterm getInst]]} {
      return [expr {[clock_root [[[$iterm getInst] findITerm CLK] getNet]] ne $clock}]
    }
  }
  return 0
}

set flop_file $::env(FLOW_BUILD)/scan_flops.tsv
set chain_file $::env(FLOW_BUILD)/scan_chains.txt
set out [open $flop_file w]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [is_spare $inst]} { continue }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  puts $out [format "%s\t%.2f\t%.2f\t%s\t%d" [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    $clock [is_synchronizer $inst $clock]]
}
close $out
puts [exec python3 $::env(FLOW_DIR)/scan_order.py $flop_file $chain_file]

# Chains
set chains [dict create]
set in [open $chain_file]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line]} { continue }
  lassign $line chain order name
  dict lappend chains $chain $name
}
close $in

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_port"]
    $bterm connect $net
  }
  return $net
}

# The RTL drives scan_out low. A tie that drives the port alone goes; a net that serves more than the port
# keeps its loads, and the port gets a net of its own.
proc scan_output {name} {
  set bterm [$::block findBTerm $name]
  set net [port_net $name]
  set loads 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
  if {$loads > 0 || [llength [$net getBTerms]] > 1} {
    $bterm disconnect
    set net [odb::dbNet_create $::block "${name}_port"]
    $bterm connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $tie }
  }
  return $net
}

# Each chain runs from scan_in through its flops' SCD and Q to a buffer by scan_out
dict for {chain flops} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach name $flops {
    set flop [$block findInst $name]
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_$chain\_[llength $flops]_$name"]
      [$flop findITerm Q] connect $previous
    }
  }

  set output [scan_output "scan_out\[$chain\]"]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $output
  set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  $buffer setLocation [$pin xMin] [expr {[[$block getCoreArea] yMin] + round(3.78 * $dbu)}]
  $buffer setPlacementStatus PLACED
}
global_connect

# Every scan flop but the spares is now on a chain
set spare_flops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} { continue }
  if {[is_spare $inst]} {
    incr spare_flops
    continue
  }
  if {[[$inst findITerm SCD] getNet] eq "NULL"} { error "scan: [$inst getName] is on no chain" }
}
puts "scan: $spare_flops spare flops left off the chains"

# Buffer tree for scan_en and the rest of the electrical repair
read_constraints $::env(FLOW_SDC)
source $::env(FLOW_DIR)/parasitics.tcl
estimate_parasitics -placement
repair_design
set enable [[$block findBTerm scan_en] getNet]
puts "scan: scan_en drives [llength [$enable getITerms]] pins after repair"

write_db $::env(FLOW_BUILD)/6_stitch.odb
write_def $::env(FLOW_BUILD)/6_stitch.def
puts [format "scan stitch: %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
