# Port partition settings by stage

# Floorplan
# The outline was sized at RTL freeze from the netlist with scan flops, for 58% at
# placement with taps, port buffers and repair buffers, and is frozen since.
set die_width 60.048
set die_height 86.130
set core_margin 0.54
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
# The trunk keeps its cells. With the small sizes free, repair once turned its root
# into a delay cell, and the slew at the next level went 1 ps over the limit.
set scan_enable_trunk_buffer BUFx4_ASAP7_75t_R
set test_mode_buffer BUFx4_ASAP7_75t_R
set test_mode_fanout 6
set scan_chains {
  0 core_clk
  1 fab_tx_clk
  2 fab_rx_clk
}

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.68
# The partition takes the sizes below x1 and the x1p5 sizes from synthesis on, with
# the delay cells HB1xp67 to HB4xp67 for hold repair. The area they save makes room
# for the spare cells inside the frozen outline (plan: Spare cells and metal revisions).
set dont_use_cells [lsearch -all -inline -not -regexp $dont_use_cells {x1?p}]
set port_buffer BUFx3_ASAP7_75t_R
set place_extra lanes.tcl
# The lanes' unshared clock and data paths each lose 5% to derates out of a
# window of 25 ps. SLVT makes each about 20 ps shorter than LVT, with which the
# window at SS kept under 1 ps either side after routing.
set lane_flavor SL

# Spare cells (plan: Spare cells and metal revisions)
# One group in each 21.6 um tile that holds registers: thirteen function cells whose
# families follow the shares of the partition's control logic (make spare-mix), in
# the regular threshold, which nine in ten of its cells use.
set spare_pitch 21.6
# Any register lies within two pitches of its tile's group, and 5 um covers the
# legalizer's moves of register and group.
set spare_distance_bound 48.2
set spare_cells {
  OA332x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R OA331x1_ASAP7_75t_R
  SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R
  AO32x1_ASAP7_75t_R AO21x1_ASAP7_75t_R AND5x1_ASAP7_75t_R OR2x2_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R FAx1_ASAP7_75t_R
}
set spare_tie_fanout 12
# Each clock has at least this many spare flops in all.
set spare_clock_flops 4
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
