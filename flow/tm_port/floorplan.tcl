source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/tm_port/settings.tcl

read_libraries
read_physical
read_verilog $::env(FLOW_NETLIST)
link_design tm_port
set_dont_use $dont_use_cells
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Frozen outline, with the netlist's cell area for the record
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
puts [format "outline: die %.3f x %.3f um, cells %.1f um2 before scan, %.1f%% of the core" \
  $die_width $die_height $cell_area [expr {100 * $cell_area / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Taps, also at every row end
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master

source $::env(FLOW_DIR)/common/pins.tcl

# South edge: the four transmit lanes west to east, the receive lane east of them.
# Each lane's clock sits among its data bits, where its data flops stand.
set tx_data [bus_ports fab_tx_data]
set tx_frame [bus_ports fab_tx_frame]
set tx_parity [bus_ports fab_tx_parity]
set tx_lane_clk [bus_ports fab_tx_lane_clk]
set south_ports {}
for {set lane 0} {$lane < 4} {incr lane} {
  set low [expr {16 * $lane}]
  lappend south_ports {*}[lrange $tx_data $low [expr {$low + 7}]]
  lappend south_ports [lindex $tx_frame $lane] [lindex $tx_lane_clk $lane] [lindex $tx_parity $lane]
  lappend south_ports {*}[lrange $tx_data [expr {$low + 8}] [expr {$low + 15}]]
  if {$lane == 1} {
    lappend south_ports {*}[bus_ports fab_tx_clk]
  }
}
lappend south_ports {*}[bus_ports fab_rx_clk] {*}[bus_ports fab_rx_valid] {*}[bus_ports fab_rx_data]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
place_pin_row $south_ports south $edge_pin_inset [expr {$width - $edge_pin_inset}] $edge_pin_layer

# North edge: the link from the read path, then credits and status to the schedulers
set north_ports {}
foreach name {link_valid link_ready link_last link_tag link_data link_free
              credit_take credit_take_dest credit_level cfg_link_enable
              stat_link_up stat_session stat_credit_messages} {
  lappend north_ports {*}[bus_ports $name]
}
place_pin_row $north_ports north $edge_pin_inset [expr {$width - $edge_pin_inset}] $edge_pin_layer

# East edge, upper half: core clock, resets and scan
set east_ports {}
foreach name {core_clk core_rst_n fab_tx_rst_n fab_rx_rst_n test_mode scan_en scan_in scan_out} {
  lappend east_ports {*}[bus_ports $name]
}
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
place_pin_row $east_ports east [expr {$height * 0.55}] [expr {$height - $edge_pin_inset}] $side_pin_layer

check_ports_placed

write_db $::env(FLOW_OUT)/tm_port.odb
