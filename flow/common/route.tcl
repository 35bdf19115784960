source $::env(FLOW_DIR)/common/platform.tcl
set level $::env(FLOW_LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/$level/backend.tcl
source $::env(FLOW_DIR)/common/corners.tcl

read_corner_libraries {SS FF}
read_db $::env(FLOW_IN)/$level.odb
set_dont_use $dont_use_cells
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Constraints after the tree
set scenes [read_constraints_after_tree $repair_skip_ports]

set out $::env(FLOW_OUT)

# Global routing
# Without -allow_congestion a route that runs out of tracks stops the stage
# here. Edges over the capacity that the adjustment leaves are only counted,
# and the report shows where they are.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
file delete $out/congestion.rpt
global_route -congestion_report_file $out/congestion.rpt -verbose
set overflow 0
if {[file exists $out/congestion.rpt]} {
  set report [open $out/congestion.rpt]
  set overflow [regexp -all {violation type:} [read $report]]
  close $report
}
puts "global routing overflow: $overflow gcell edges"
estimate_parasitics -global_routing
report_scene_slacks $scenes

# Repair on the global routes
global_route -start_incremental
if {[info exists route_repair_setup] && $route_repair_setup} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
if {$route_repair_design} {
  repair_design
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scene_slacks $scenes

# Antennas
# The kit has no diode cell, so faults are cured with metal bridges.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only -ratio_margin $antenna_margin
}

# Detailed routing
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1
set report [open $out/drc.rpt]
set router_violations [regexp -all {violation type:} [read $report]]
close $report
set antenna_faults [check_antennas -report_file $out/antenna.rpt]
puts "router violations: $router_violations"
puts "antenna faults: $antenna_faults"
if {$router_violations > 0 || $antenna_faults > 0} {
  error "$router_violations router violations and $antenna_faults antenna faults left, see $out/drc.rpt"
}

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out/$level.odb
