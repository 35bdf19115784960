source $::env(FLOW_DIR)/common/platform.tcl
set level $::env(FLOW_LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl

read_libraries
read_db $::env(FLOW_IN)/$level.odb
set_dont_use $dont_use_cells
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set out $::env(FLOW_OUT)

# Nets kept unbuffered
# A port that meets a partition pin at the south edge keeps its direct net,
# because the partition buffers that pin itself.
set die_bottom [[$block getDieArea] yMin]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [[$bterm getBBox] yMin] != $die_bottom} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] isBlock]} {
    $net setDoNotTouch 1
  }
}

# The scan enable keeps its one net until the chains are stitched, and then
# gets a tree by location.
[[$block findBTerm scan_en] getNet] setDoNotTouch 1

# Global placement
global_placement -timing_driven -virtual_cts -density $place_density

# Density caps steer global placement alone. The placement check counts the
# taps under a cap as misplaced, so the caps go before legalization.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Port buffers
buffer_ports -buffer_cell $port_buffer
foreach script $place_extra {
  source $::env(FLOW_DIR)/$level/$script
}

# Scan chains by location
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Spare cells beside the placed registers, off the chains
source $::env(FLOW_DIR)/common/spares.tcl

# Test mode tree
# test_mode is held by case analysis in both modes, so repair sees no slew on it,
# and it once left a weak inverter on a 95 um wire of this net (0.57 ns at sign-off,
# limit 0.32). A level can give it a tree by location whose cells and nets are kept.
if {[info exists test_mode_buffer]} {
  set test_net [scan_input_net $block test_mode]
  set test_master [[ord::get_db] findMaster $test_mode_buffer]
  buffer_tree $block $test_net $test_master $test_mode_fanout $test_master
  set test_prefix "[$test_net getName]_tree_"
  $test_net setDoNotTouch 1
  foreach inst [$block getInsts] {
    if {[string match ${test_prefix}* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
  global_connect
}

# Cells that a level's script fixed keep their masters
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![$inst isBlock]} {
    $inst setDoNotTouch 1
  }
}

# Repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_cell_usage > $out/cell_usage.rpt
report_tns
report_wns
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  report_checks -path_group $name -format full_clock -fields {slew capacitance fanout} \
    -group_path_count 5 -digits 1 > $out/timing_$name.rpt
  foreach path [find_timing_paths -path_group $name -group_path_count 1] {
    puts "worst setup slack $name [format %.1f [get_property $path slack]]"
  }
}
report_checks -path_delay max -group_path_count 1 -digits 1 > $out/worst_paths.rpt
report_worst_slack -max
report_worst_slack -min

write_db $out/$level.odb
write_def $out/$level.def
write_verilog -remove_cells $tap_master $out/$level.v
