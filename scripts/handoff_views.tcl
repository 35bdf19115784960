# Timing view of the routed top at one corner, and its LEF from the slow session
source $::env(FLOW_DIR)/common/platform.tcl
set_thread_count $::env(HANDOFF_THREADS)
set level thermal_tm
set view [dict get {SS slow FF fast TT typical} $corner]
set sdc $::env(HANDOFF_VIEWS_SDC)

# Kit cells and the partition's own view at this corner only. With several
# corners loaded, the fast view would take the slow delays.
read_libraries
read_db $::env(HANDOFF_DB)
read_sdc $sdc
source $::env(FLOW_DIR)/common/rc.tcl
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Port budgets against the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set out $::env(HANDOFF_OUT)
write_timing_model -library_name ${level}_$view -cell_name $level $out/${level}_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
