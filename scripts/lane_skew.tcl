# Worst data-to-clock skew of each transmit lane at one corner
#
# Run by make checks-tm_port on the routed partition (CHECK_DEF, CHECK_SPEF),
# once for each corner in FLOW_CORNER. Skew is a data pin's arrival less its
# lane clock's rising arrival, on both data edges, each arrival midway between
# early and late, without derates or uncertainty. It is read at the port
# buffers' outputs, whose short wires to the pins are alike. The fabric's
# window is 25 ps either way, and the lane clocks of a port must lie within
# 150 ps of each other.
source $::env(FLOW_DIR)/common/platform.tcl
set window 25.0
set lane_spread_limit 150.0
set lane_count 4
set source_clock fab_tx_clk

read_libraries
read_physical
read_def $::env(CHECK_DEF)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
unset_timing_derate

# Rise and fall arrival at a pin from the source clock's rising edge
proc arrivals {pin} {
  with_output_to_variable text {
    report_arrival -digits 4 $pin
  }
  set head "($::source_clock ^) "
  foreach line [split $text "\n"] {
    if {[string first $head $line] == 0 && [regexp {r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
      set rise [expr {[string is double -strict $rise_early] ? ($rise_early + $rise_late) / 2 : ""}]
      set fall [expr {[string is double -strict $fall_early] ? ($fall_early + $fall_late) / 2 : ""}]
      return [list $rise $fall]
    }
  }
  error "no arrival from $::source_clock at [get_full_name $pin]"
}

# The port's net carries the port's name
proc port_driver {port} {
  return [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == output"]
}

set lines [list "Lane skew at $corner, ps (data less lane clock at the port buffers)" ""]
lappend lines [format "%-5s %8s %8s %8s %8s %8s %8s  %s" \
  lane clock rise_min rise_max fall_min fall_max worst result]
set failures 0
set clocks {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set clock_at [lindex [arrivals [port_driver [get_ports "fab_tx_lane_clk\[$lane\]"]]] 0]
  lappend clocks $clock_at
  set low [expr {16 * $lane}]
  set ports [get_ports [list "fab_tx_data\[[expr {$low + 15}]:$low\]" \
    "fab_tx_frame\[$lane\]" "fab_tx_parity\[$lane\]"]]
  if {[llength $ports] != 18} {
    error "lane $lane has [llength $ports] data pins, not 18"
  }
  set skews {rise {} fall {}}
  foreach port $ports {
    lassign [arrivals [port_driver $port]] rise fall
    dict lappend skews rise [expr {$rise - $clock_at}]
    dict lappend skews fall [expr {$fall - $clock_at}]
  }
  set worst 0.0
  foreach skew [concat [dict get $skews rise] [dict get $skews fall]] {
    if {abs($skew) > abs($worst)} {
      set worst $skew
    }
  }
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
