# Checks that stop a stage: constraints that match nothing, untimed endpoints, illegal macros, open supplies

# Reads an SDC and stops on any warning of the timer while it is read, such as an object that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} { error "constraints: $sdc stopped: $message" }
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $text]
  if {[llength $warnings] > 0} {
    error "constraints: [llength $warnings] warnings while reading $sdc:\n[join $warnings \n]"
  }
  puts "constraints: $sdc read without warnings"
}

# Every endpoint is timed, every register clocked by one clock, and no loop is cut by the timer's choice.
# Ports without an input delay are listed but pass: the resets carry a bound of their own.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [utl::teeStringEnd]

  # Spare flops have their clock pins tied, so they are the only unclocked registers allowed
  set unclocked {Warning: There are (\d+) unclocked register/latch pins\.\n((?:  \S+\n?)*)}
  if {[regexp $unclocked $text block count pins]} {
    set spares [llength [lsearch -all -regexp $pins {^spare_[^/]+/CLK$}]]
    if {$spares == $count && [llength $pins] == $count} {
      set text [string map [list $block ""] $text]
      puts "constraints: $spares spare flops without a clock"
    }
  }
  if {[regexp -nocase {warning} $text]} { error "constraints: check_setup found gaps:\n$text" }
  check_setup -verbose -no_input_delay -no_output_delay
  puts "constraints: every endpoint timed"
}

# Macros lie inside the core on the manufacturing grid, fixed, and overlap no other macro
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} { lappend faults "$name at $x $y is off the manufacturing grid" }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} { error "macros: [join $faults {; }]" }
  puts "macros: [llength $macros] fixed inside the core, on the grid, apart"
}

# Every supply pin of every cell and macro is on VDD or VSS, and each net's shapes reach its block pins
proc check_supplies {} {
  set block [ord::get_db_block]
  set pins 0
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} { continue }
      incr pins
      set net [$iterm getNet]
      set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "supplies: [llength $faults] supply pins off their net: [join [lrange $faults 0 19] { }]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(FLOW_BUILD)/power_grid_$net.rpt
  }
  puts "supplies: $pins supply pins on VDD and VSS, both grids connected"
}
