source $::env(FLOW_DIR)/common/platform.tcl
set level $::env(FLOW_LEVEL)
read_libraries
read_db $::env(FLOW_IN)/$level.odb
set_dont_use $dont_use_cells

set failed 0
proc report_check {name faults {detail ""}} {
  global failed
  if {$faults == 0} {
    puts "check $name: pass"
  } else {
    puts "check $name: FAIL ($faults) $detail"
    incr failed
  }
}

# Constraints that name nothing
with_output_to_variable sdc_log {
  read_sdc $::env(FLOW_SDC)
}
puts $sdc_log
set unmatched [regexp -all -nocase -line {not found} $sdc_log]
report_check constraints_match $unmatched "names not found in $::env(FLOW_SDC)"

source $::env(FLOW_DIR)/common/rc.tcl
estimate_parasitics -placement

# Unconstrained endpoints, other than the ports that forward a clock
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable endpoint_log {
  check_setup -unconstrained_endpoints -verbose
}
set unconstrained {}
foreach line [split $endpoint_log "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name] && $name ni $clock_ports} {
    lappend unconstrained $name
  }
}
report_check endpoints_constrained [llength $unconstrained] [lrange $unconstrained 0 9]

# Unclocked registers, loops, clocks without a master
with_output_to_variable clock_log {
  check_setup -no_clock -multiple_clock -loops -generated_clocks -verbose
}
puts $clock_log
report_check clocks_complete [regexp -all -nocase -line {^\W*warning} $clock_log] "check_setup findings"

# Legal placement
set placement_faults [catch {check_placement -verbose} message]
report_check placement_legal $placement_faults $message

# Macros and partitions inside the die, fixed, on the grid and apart
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set blocks {}
set macro_faults 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] \
      || $x % $grid != 0 || $y % $grid != 0} {
    puts "illegal macro [$inst getName] at $x $y"
    incr macro_faults
  }
  foreach other $blocks {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macros overlap: [$inst getName] [$other getName]"
      incr macro_faults
    }
  }
  lappend blocks $inst
}
report_check macros_legal $macro_faults "[llength $blocks] macros"

# Supply pins joined to their nets, and each supply net in one piece
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
report_check supplies_connected $open_supplies
foreach net {VDD VSS} {
  set grid_faults [catch {check_power_grid -net $net} message]
  report_check grid_$net $grid_faults $message
}

if {$failed > 0} {
  error "$failed checks failed"
}
