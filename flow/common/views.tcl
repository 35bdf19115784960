source $::env(FLOW_DIR)/common/platform.tcl
set level $::env(FLOW_LEVEL)
set view [dict get {SS slow FF fast TT typical} $corner]

# One corner a session: with several loaded, every view would take the slow
# clock-to-output and hide hold misses at the top.
read_libraries
read_db $::env(FLOW_IN)/$level.final.odb
set_dont_use $dont_use_cells
read_sdc $::env(FLOW_VIEWS_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_IN)/$level.spef

# Port budgets against the tree
# The views' constraints leave out the port drivers, which the model would
# count into every arc.
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEWS_SDC)
set_propagated_clock [all_clocks]

set out $::env(FLOW_OUT)
write_timing_model -library_name ${level}_$view -cell_name $level $out/${level}_$view.lib

# Outline and pins, from the slow session alone
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
