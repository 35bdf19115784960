source $::env(FLOW_DIR)/common/platform.tcl
set level $::env(FLOW_LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/$level/backend.tcl
source $::env(FLOW_DIR)/common/corners.tcl

read_corner_libraries {SS FF}
read_db $::env(FLOW_IN)/$level.odb
set_dont_use $dont_use_cells
set out $::env(FLOW_OUT)

# Database, layout and netlist
# Written ahead of extraction, which drops the router's patches.
write_db $out/$level.final.odb
write_def $out/$level.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $out/$level.v

# Extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$level.spef

# Constraints, with port budgets against the tree
# The parasitics are read again once the shift scenes exist.
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
set_propagated_clock [all_clocks]
read_spef $out/$level.spef
set scenes [read_constraints_after_tree $repair_skip_ports]
read_spef $out/$level.spef

# Reports
report_design_area
report_cell_usage > $out/cell_usage.rpt
report_scene_slacks $scenes
report_checks -path_delay max -group_path_count 1 -digits 1 -format full_clock_expanded > $out/worst_setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 -format full_clock_expanded > $out/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
