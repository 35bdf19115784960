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
set block [ord::get_db_block]

# Pins onto the tracks
# A pin that misses its layer's tracks breaks the layer's on-grid rule wherever
# a wire reaches it. Each signal pin shape moves along its edge to the nearest
# track. Supply pins stay on their straps.
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "VERTICAL"} {
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
      } else {
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
      }
      set nearest [lindex $tracks 0]
      foreach track $tracks {
        if {abs($track - $center) < abs($nearest - $center)} {
          set nearest $track
        }
      }
      set offset [expr {$nearest - $center}]
      if {$offset == 0} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      odb::dbBox_destroy $box
      if {[$layer getDirection] eq "VERTICAL"} {
        odb::dbBox_create $bpin $layer [expr {$x0 + $offset}] $y0 [expr {$x1 + $offset}] $y1
      } else {
        odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $offset}] $x1 [expr {$y1 + $offset}]
      }
      incr moved
    }
  }
}
puts "pins moved onto tracks: $moved"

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

# Hold repair on the global routes
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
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
