# Port partition settings from the clock tree to the hand-off views

# Clock tree
# LVT buffers keep the core clock within the partition's 250 ps.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 25
set cts_before_tree lane_registers.tcl
set cts_after_tree {lane_root.tcl lane_data.tcl lane_delays.tcl}

# Lane clocks
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}
set lane_gate u_clock_gate.u_icg
set lane_leaf_buffer BUFx12_ASAP7_75t_SL
# The pin buffer drives the lane leaves and the top level of the transmit tree,
# whose branch count varies from build to build (four in release 1.2, six with the
# spares). BUFx16f keeps the lane arcs through the view at least as short as BUFx12
# gave with four branches, for 1.1 fF more on the pin.
set lane_pin_buffer BUFx16f_ASAP7_75t_SL
set lane_scan_buffer BUFx2_ASAP7_75t_L
# Masters tried behind each lane's data pins
set lane_data_inverters {}
set lane_data_buffers {}
foreach flavor {L SL} {
  foreach size {2 3 4 5} {
    lappend lane_data_inverters INVx${size}_ASAP7_75t_$flavor
  }
  foreach size {2 3 4 5} {
    lappend lane_data_buffers BUFx${size}_ASAP7_75t_$flavor
  }
}
# Each lane clock delay element is a chain of one or two of these cells.
set lane_delay_cells {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
}

# Timing repair
set setup_margin 0
set hold_margin 5
set route_repair_design 0
# The lane ports are timed against generated clocks, whose latency mixes the
# corners in a session that holds both. Their cells and nets are fixed, so the
# repair at both corners leaves them to the one-corner checks.
set repair_skip_ports {fab_tx_data* fab_tx_frame* fab_tx_parity*}

# ECO on the routed database
# Endpoints below these slacks, in ps, are repaired after routing.
set eco_setup_margin 0
set eco_hold_margin 0

# Routing
set route_layer_adjustment 0.25
set route_bottom_layer M2
set route_top_layer M6
set antenna_margin 10

# Fill
# Spacers alone, which bring no metal beside the rails, in each threshold
# flavour so that every gap matches its neighbours' implant.
set fill_cells {}
foreach flavor {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
