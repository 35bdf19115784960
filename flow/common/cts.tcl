source $::env(FLOW_DIR)/common/platform.tcl
set level $::env(FLOW_LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/$level/backend.tcl

# One corner: forwarded clocks are sized against their data here, and a
# generated clock's latency mixes corners in a session that holds several.
read_libraries
read_db $::env(FLOW_IN)/$level.odb
set_dont_use $dont_use_cells
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set out $::env(FLOW_OUT)

# Level's own steps ahead of the tree
foreach script $cts_before_tree {
  source $::env(FLOW_DIR)/$level/$script
}
source $::env(FLOW_DIR)/common/clock_trace.tcl
source $::env(FLOW_DIR)/common/spare_clocks.tcl
set spare_flops [spare_clock_release $block]

# Clock trees
# The tree command, with its bound on skew, is the tool's own and stands in a hook.
source $::env(FLOW_HOOKS)/clock_tree.tcl
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_cts -out_file $out/cts.rpt
report_clock_latency
report_clock_skew

# Level's own steps behind the tree
foreach script $cts_after_tree {
  source $::env(FLOW_DIR)/$level/$script
}

# Spare flops onto the finished tree
spare_clock_attach $block $spare_flops
estimate_parasitics -placement
check_placement -verbose

write_db $out/$level.tree.odb
