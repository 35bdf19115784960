# Port partition settings by stage

# Floorplan
# The outline is sized from the netlist once its flops carry scan, so that the
# placed partition (taps, port buffers and repair buffers included) sits at 58%.
set target_utilization 0.58
set placement_growth 1.04
set core_aspect 1.45
set core_margin 0.54
set outline_step_x 0.432
set pin_depth 0.384

set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

set edge_pin_layer M5
set side_pin_layer M6
set edge_pin_inset 1.0

# Power grid
# Pitches are whole multiples of the row pair (0.54 um) and of the M5 track step.
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 4.32
set strap_m5_offset 1.08
set strap_m6_width 0.288
set strap_m6_pitch 4.32
set strap_m6_offset 1.08

# Scan
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 48
set scan_chains {
  0 core_clk
  1 fab_tx_clk
  2 fab_rx_clk
}

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.68
set port_buffer BUFx3_ASAP7_75t_R
set place_extra lanes.tcl
# The lanes' unshared clock and data paths each lose 5% to derates out of a
# window of 25 ps. SLVT makes each about 20 ps shorter than LVT, with which the
# window at SS kept under 1 ps either side after routing.
set lane_flavor SL
