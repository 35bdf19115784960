source $::env(FLOW_DIR)/common/platform.tcl
read_libraries

read_db $::env(FLOW_IN)/tm_port.odb
set_dont_use $dont_use_cells
set out $::env(FLOW_OUT)

# The views' constraints leave out the port drivers, which the model would
# count into every arc.
read_sdc $::env(FLOW_VIEWS_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
estimate_parasitics -placement

# One corner a session, so that each view keeps its own clock-to-output
write_timing_model -library_name tm_port_$corner -cell_name tm_port $out/tm_port_$corner.lib

# The outline and pins, written once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/tm_port.lef
}
