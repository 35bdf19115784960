# Worst data-to-clock skew of each transmit lane at one corner
#
# Run by make checks-tm_port on the routed partition (CHECK_DEF, CHECK_SPEF),
# once for each corner in FLOW_CORNER. Skew is a data pin's arrival less its
# lane clock's rising arrival, on both data edges, each arrival midway between
# early and late, without derates or uncertainty. It is read at the port
# buffers' outputs, whose short wires to the pins are alike. The fabric's
# window is 25 ps either way, and the lane clocks of a port must lie within
# 150 ps of each other.
#
# With CHECK_LEVEL flat, the top and its partitions are read from their
# netlists (CHECK_NETLISTS, top CHECK_TOP, and CHECK_SPEF as FILE or
# INSTANCE=FILE), and every port's lanes are measured at the top's pins.
# There the early and the late arrivals are compared apart, each data pin
# against its lane clock of the same side, so that the path they share
# inside the partition cancels.
source $::env(FLOW_DIR)/common/platform.tcl
if {[info exists ::env(CHECK_THREADS)]} {
  set_thread_count $::env(CHECK_THREADS)
}
set window 25.0
set lane_spread_limit 150.0
set lane_count 4
set source_clock fab_tx_clk
set flat [expr {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) eq "flat"}]

read_libraries
read_physical
if {$flat} {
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

# Early and late arrival of both edges at a pin, from a clock's rising edge
proc edge_arrivals {pin clock} {
  with_output_to_variable text {
    report_arrival -digits 4 $pin
  }
  set head "($clock ^) "
  foreach line [split $text "\n"] {
    if {[string first $head $line] == 0 && [regexp {r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
      return [list $rise_early $rise_late $fall_early $fall_late]
    }
  }
  error "no arrival from $clock at [get_full_name $pin]"
}

# Rise and fall arrival at a pin from the source clock's rising edge
proc arrivals {pin} {
  lassign [edge_arrivals $pin $::source_clock] rise_early rise_late fall_early fall_late
  set rise [expr {[string is double -strict $rise_early] ? ($rise_early + $rise_late) / 2 : ""}]
  set fall [expr {[string is double -strict $fall_early] ? ($fall_early + $fall_late) / 2 : ""}]
  return [list $rise $fall]
}

proc signed_worst {values} {
  set worst 0.0
  foreach value $values {
    if {abs($value) > abs($worst)} {
      set worst $value
    }
  }
  return $worst
}

# Data pins of one lane: 16 bits, the frame marker and the parity
proc lane_ports {lane suffix} {
  set low [expr {16 * $lane}]
  set ports [get_ports [list "fab_tx_data$suffix\[[expr {$low + 15}]:$low\]" \
    "fab_tx_frame$suffix\[$lane\]" "fab_tx_parity$suffix\[$lane\]"]]
  if {[llength $ports] != 18} {
    error "lane $lane has [llength $ports] data pins, not 18"
  }
  return $ports
}

# The port's net carries the port's name
proc port_driver {port} {
  return [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == output"]
}

set failures 0
if {$flat} {
  set lines [list "Lane skew of $::env(CHECK_TOP) at $corner, ps (data less lane clock at the top's pins, early and late apart)" ""]
  lappend lines [format "%-5s %-5s %8s %9s %9s %9s %9s %8s  %s" \
    port lane clock early_min early_max late_min late_max worst result]
  set spread_lines {}
  for {set port 0} {$port < 4} {incr port} {
    set clocks {early {} late {}}
    for {set lane 0} {$lane < $lane_count} {incr lane} {
      set clock_pin [get_ports "fab_tx_lane_clk_$port\[$lane\]"]
      lassign [edge_arrivals $clock_pin fab_tx_lane_clk_${port}_$lane] clock_early clock_late
      set skews {early {} late {}}
      foreach pin [lane_ports $lane _$port] {
        set edges [edge_arrivals $pin fab_tx_clk_$port]
        foreach value [concat $edges $clock_early $clock_late] {
          if {![string is double -strict $value]} {
            error "[get_full_name $pin] or its lane clock is not timed on both edges at $corner"
          }
        }
        lassign $edges rise_early rise_late fall_early fall_late
        dict lappend skews early [expr {$rise_early - $clock_early}] [expr {$fall_early - $clock_early}]
        dict lappend skews late [expr {$rise_late - $clock_late}] [expr {$fall_late - $clock_late}]
      }
      dict lappend clocks early $clock_early
      dict lappend clocks late $clock_late
      set worst [signed_worst [concat [dict get $skews early] [dict get $skews late]]]
      set result [expr {abs($worst) <= $window ? "pass" : "FAIL"}]
      if {$result ne "pass"} {
        incr failures
      }
      lappend lines [format "%-5d %-5d %8.1f %9.1f %9.1f %9.1f %9.1f %8.1f  %s" $port $lane \
        [expr {($clock_early + $clock_late) / 2}] \
        [tcl::mathfunc::min {*}[dict get $skews early]] [tcl::mathfunc::max {*}[dict get $skews early]] \
        [tcl::mathfunc::min {*}[dict get $skews late]] [tcl::mathfunc::max {*}[dict get $skews late]] \
        $worst $result]
    }
    set spread 0.0
    foreach side {early late} {
      set arrivals [dict get $clocks $side]
      set spread [expr {max($spread, [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}]
    }
    set result [expr {$spread <= $lane_spread_limit ? "pass" : "FAIL"}]
    if {$result ne "pass"} {
      incr failures
    }
    lappend spread_lines [format "lane to lane of port %d at %s: %.1f ps (limit %.0f)  %s" \
      $port $corner $spread $lane_spread_limit $result]
  }
  lappend lines "" {*}$spread_lines
} else {
  set lines [list "Lane skew at $corner, ps (data less lane clock at the port buffers)" ""]
  lappend lines [format "%-5s %8s %8s %8s %8s %8s %8s  %s" \
    lane clock rise_min rise_max fall_min fall_max worst result]
  set clocks {}
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set clock_at [lindex [arrivals [port_driver [get_ports "fab_tx_lane_clk\[$lane\]"]]] 0]
    lappend clocks $clock_at
    set skews {rise {} fall {}}
    foreach port [lane_ports $lane ""] {
      lassign [arrivals [port_driver $port]] rise fall
      dict lappend skews rise [expr {$rise - $clock_at}]
      dict lappend skews fall [expr {$fall - $clock_at}]
    }
    set worst [signed_worst [concat [dict get $skews rise] [dict get $skews fall]]]
    set result [expr {abs($worst) <= $window ? "pass" : "FAIL"}]
    if {$result ne "pass"} {
      incr failures
    }
    lappend lines [format "%-5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $lane $clock_at \
      [tcl::mathfunc::min {*}[dict get $skews rise]] [tcl::mathfunc::max {*}[dict get $skews rise]] \
      [tcl::mathfunc::min {*}[dict get $skews fall]] [tcl::mathfunc::max {*}[dict get $skews fall]] \
      $worst $result]
  }

  set spread [expr {[tcl::mathfunc::max {*}$clocks] - [tcl::mathfunc::min {*}$clocks]}]
  set result [expr {$spread <= $lane_spread_limit ? "pass" : "FAIL"}]
  if {$result ne "pass"} {
    incr failures
  }
  lappend lines "" [format "lane to lane at %s: %.1f ps (limit %.0f)  %s" $corner $spread $lane_spread_limit $result]
}

set text [join $lines "\n"]
puts $text
if {[info exists ::env(CHECK_REPORT)]} {
  set file [open $::env(CHECK_REPORT) w]
  puts $file $text
  close $file
}
if {$failures > 0} {
  error "lane skew at $corner: $failures limits missed"
}
