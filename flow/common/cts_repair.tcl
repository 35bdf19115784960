source $::env(FLOW_DIR)/common/platform.tcl
set level $::env(FLOW_LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/$level/backend.tcl
source $::env(FLOW_DIR)/common/corners.tcl

read_corner_libraries {SS FF}
read_db $::env(FLOW_IN)/$level.tree.odb
set_dont_use $dont_use_cells
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set out $::env(FLOW_OUT)

# Constraints after the tree
set scenes [read_constraints_after_tree $repair_skip_ports]
estimate_parasitics -placement
report_scene_slacks $scenes

# Timing repair at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
# A level can anneal the repaired logic for room to route, each cell within a
# reach of rows. Registers and the cells on clock nets stay where the tree was
# built, so the clock arrivals stay those that the repair timed.
if {[info exists cts_repair_anneal_rows]} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set hold [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set hold 1
      }
    }
    if {$hold} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  improve_placement -max_displacement $cts_repair_anneal_rows
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "anneal after the repair: [llength $held] registers and clock cells held"
}
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_cell_usage > $out/cell_usage.rpt
report_scene_slacks $scenes
report_checks -path_delay max -group_path_count 1 -digits 1 > $out/worst_setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 > $out/worst_hold.rpt

write_db $out/$level.odb
write_def $out/$level.def
