# Timing views of the routed partition written with derates of 0, 5 and 20%
#
# Run by make lane-bound at SS. The view is written as flow/common/views.tcl
# writes it, three times in one session with the derates replaced, and the
# script reports the largest difference between the three in any delay table
# of the transmit lane pins. The top reads the lane arcs from this view, so
# the derates of the partition's own session do not reach it.
source $::env(FLOW_DIR)/common/platform.tcl
set out_dir $::env(BOUND_OUT)
file mkdir $out_dir

read_libraries
read_db $::env(CHECK_ODB)
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEWS_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Values of every table under the lane pins, in file order
proc lane_tables {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set values {}
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    }
    if {[regexp {^fab_tx_(data|frame|parity|lane_clk)\[} $pin] && [regexp {^\s*"?values\("?(.*)$} $line -> row]} {
      lappend values {*}[regexp -all -inline {[-0-9.]+} $row]
    } elseif {[regexp {^fab_tx_(data|frame|parity|lane_clk)\[} $pin] && [regexp {^\s*"([-0-9.,]+)"} $line -> row]} {
      lappend values {*}[regexp -all -inline {[-0-9.]+} $row]
    }
  }
  return $values
}

set views {}
foreach derate {0 5 20} {
  set early [expr {1.0 - $derate / 100.0}]
  set late [expr {1.0 + $derate / 100.0}]
  set_timing_derate -early -cell_delay $early
  set_timing_derate -late -cell_delay $late
  set_timing_derate -early -net_delay $early
  set_timing_derate -late -net_delay $late
  set file $out_dir/tm_port_slow_derate$derate.lib
  write_timing_model -library_name tm_port_slow -cell_name tm_port $file
  lappend views $derate $file
}

set report [open $out_dir/view_derates.rpt w]
set reference [lane_tables [lindex $views 3]]
puts $report "Lane pin tables of the partition's slow view, written with three derates"
foreach {derate file} $views {
  set values [lane_tables $file]
  if {[llength $values] == 0 || [llength $values] != [llength $reference]} {
    error "$file: [llength $values] table values against [llength $reference] at 5%"
  }
  set largest 0.0
  foreach value $values base $reference {
    set largest [expr {max($largest, abs($value - $base))}]
  }
  puts $report [format "derate %2d%%: %d values, largest difference from the 5%% view %.3f ps" $derate [llength $values] $largest]
}
# A view with 2 fF more on lane 0's leaf net must differ, or the comparison sees nothing.
# Any set_load on that net adds arcs to the view, so the contrast is taken against a
# view written with a load of 0 on the same net.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set leaf_net [get_nets -of [get_pins -of [get_cells u_lane0_clock_leaf] -filter "direction == output"]]
set contrast {}
foreach load {0 2} {
  set_load $load $leaf_net
  set file $out_dir/tm_port_slow_leaf_load$load.lib
  write_timing_model -library_name tm_port_slow -cell_name tm_port $file
  lappend contrast [lane_tables $file]
}
lassign $contrast unloaded loaded
if {[llength $loaded] == 0 || [llength $loaded] != [llength $unloaded]} {
  error "contrast views: [llength $loaded] table values with 2 fF against [llength $unloaded] with none"
}
set largest 0.0
foreach value $loaded base $unloaded {
  set largest [expr {max($largest, abs($value - $base))}]
}
puts $report [format "contrast, 2 fF more on lane 0's leaf net: %d values, largest difference %.3f ps" \
  [llength $loaded] $largest]
close $report
if {$largest == 0.0} {
  error "the contrast view does not differ as a change of load must"
}
puts "view derate comparison written"
