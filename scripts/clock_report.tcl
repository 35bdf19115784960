# Insertion delay and skew of each clock at one corner
#
# Run by make checks-LEVEL, once for each corner in FLOW_CORNER. CHECK_LEVEL
# names the budgets below. A level is read from its routed DEF (CHECK_DEF),
# the flat design from its netlists (CHECK_NETLISTS, top CHECK_TOP), and
# CHECK_SPEF lists the parasitics, each as FILE or INSTANCE=FILE.
#
# Insertion delay is the latest rising arrival at a sink, counted from the
# clock's source pin, and skew is the spread of those arrivals. Each arrival is
# midway between early and late, without derates or uncertainty. Sinks are the
# registers clocked on the rising edge, the memories' clock pins, or a
# partition's clock pins (partition:PIN).
source $::env(FLOW_DIR)/common/platform.tcl
set level $::env(CHECK_LEVEL)

# Budgets in ps: clock, sinks, insertion and skew ("-" where none applies)
set budgets {
  tm_port {
    core_clk registers 250 50
    fab_tx_clk registers 350 80
    fab_rx_clk registers 150 -
  }
  thermal_tm {
    core_clk partition:core_clk 330 50
    core_clk registers - 50
    core_clk memories - -
    apb_clk registers - -
    fab_tx_clk_* partition:fab_tx_clk - -
    fab_rx_clk_* partition:fab_rx_clk - -
  }
  flat {
    core_clk registers 600 100
    apb_clk registers - -
    fab_tx_clk_* registers 350 80
    fab_rx_clk_* registers 150 -
  }
}
set partition_cell tm_port
set memory_cells {fakeram7_2048x39 fakeregfile_64x64}

read_libraries
read_physical
if {[info exists ::env(CHECK_NETLISTS)]} {
  foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $::env(CHECK_TOP)
} else {
  read_def $::env(CHECK_DEF)
}
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
set_propagated_clock [all_clocks]
foreach entry $::env(CHECK_SPEF) {
  if {[regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
    read_spef -path $instance $file
  } else {
    read_spef $entry
  }
}
unset_timing_derate

# Rising arrival at a clock pin, midway between early and late
proc rise_arrival {pin clock} {
  with_output_to_variable text {
    report_arrival -digits 4 $pin
  }
  set head "($clock ^) r "
  foreach line [split $text "\n"] {
    if {[string first $head $line] == 0 && [scan [string range $line [string length $head] end] %f:%f early late] == 2} {
      return [expr {($early + $late) / 2}]
    }
  }
  return ""
}

proc sink_pins {clock sinks} {
  if {$sinks eq "registers"} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ne $::partition_cell} {
        lappend pins $pin
      }
    }
    return $pins
  }
  if {$sinks eq "memories"} {
    set cells {}
    foreach memory $::memory_cells {
      lappend cells {*}[get_cells -quiet -hierarchical -filter "ref_name == $memory"]
    }
    set pin_names {}
  } else {
    set cells [get_cells -quiet -filter "ref_name == $::partition_cell"]
    set pin_names [list [lindex [split $sinks :] 1]]
  }
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      set wanted [expr {[llength $pin_names] > 0 ? [lsearch -exact $pin_names [get_property $pin lib_pin_name]] >= 0 : [get_property $pin is_clock]}]
      if {$wanted && [rise_arrival $pin $clock] ne ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set lines [list "Clock trees of $level at $corner, ps" ""]
lappend lines [format "%-14s %-22s %6s %8s %8s %8s %9s %6s  %s" \
  clock sinks count earliest latest skew insertion skew result]
lappend lines [format "%-14s %-22s %6s %8s %8s %8s %9s %6s" "" "" "" "" "" "" limit limit]
set failures 0
foreach {pattern sinks insertion_limit skew_limit} [dict get $budgets $level] {
  set clocks [get_clocks -quiet $pattern]
  if {[llength $clocks] == 0} {
    lappend lines "$pattern: no such clock  FAIL"
    incr failures
    continue
  }
  foreach clock $clocks {
    set name [get_full_name $clock]
    set arrivals {}
    foreach pin [sink_pins $name $sinks] {
      set arrival [rise_arrival $pin $name]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      lappend lines "$name: no $sinks reached  FAIL"
      incr failures
      continue
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {$latest - $earliest}]
    set result pass
    if {($insertion_limit ne "-" && $latest > $insertion_limit)
        || ($skew_limit ne "-" && $skew > $skew_limit)} {
      set result FAIL
      incr failures
    }
    lappend lines [format "%-14s %-22s %6d %8.1f %8.1f %8.1f %9s %6s  %s" $name $sinks \
      [llength $arrivals] $earliest $latest $skew $insertion_limit $skew_limit $result]
  }
}

set text [join $lines "\n"]
puts $text
if {[info exists ::env(CHECK_REPORT)]} {
  set file [open $::env(CHECK_REPORT) w]
  puts $file $text
  close $file
}
if {$failures > 0} {
  error "clock trees of $level at $corner: $failures budgets missed"
}
