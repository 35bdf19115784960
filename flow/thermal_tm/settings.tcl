# Top settings by stage

# Floorplan
# Partitions abut the south edge at R0. Their origins stay on a 0.432 um step
# (nine M5 tracks, eight sites), so their tracks line up with the top's.
set partition_cell tm_port
set partition_pattern {u_port(\d)}
set partition_channel 10.0
set outline_step_x 0.432

# Link macros in one row, mirrored pairs facing across a channel for their pins
set link_macro fakeram7_2048x39
set queue_macro fakeregfile_64x64
set head_pattern {u_head}
set tail_pattern {u_tail}
set pair_channel 12.0
set pair_gap 4.0
set central_column 40.0
set distribution_band 20.0
# Cell density cap (percent) on the rows below the macro row in global placement.
# At the placement density the band runs out of horizontal tracks.
set band_density 25
set north_band 26.0
set side_margin 14.0

# Rows stop this far from every macro and partition. The 12 um channels keep
# 8 um of rows at the macro pins, room for about five hold buffers on each of
# the 106 inputs of a pair.
set macro_halo 2.0

set core_margin 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_depth 0.384
set edge_pin_layer M5
set side_pin_layer M6

# Power grid
# M8 and M9 repeat every 50/7 um, so a 16 um bump pad covers three straps of
# its net.
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 4.32
set strap_m5_offset 1.08
set strap_m6_width 0.288
set strap_m6_pitch 4.32
set strap_m6_offset 1.08
set strap_m7_width 0.544
set strap_m7_pitch 8.64
set strap_m8_width 1.6
set strap_m9_width 1.6
set strap_m89_pitch 7.143
set bump_pitch 50.0
set bump_pad 16.0

# Scan
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_R
set test_mode_buffer BUFx12f_ASAP7_75t_R
set test_mode_fanout 2
set scan_chains {
  12 core_clk
  13 core_clk
  14 core_clk
  15 apb_clk
}

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.65
set port_buffer BUFx3_ASAP7_75t_R
set place_extra capture.tcl
set capture_pattern {^u_read_path\.capture_}

# Spare cells (plan: Spare cells and metal revisions)
# One group in each 32.4 um tile that holds registers: twelve function cells whose
# families follow the shares of the top's control logic (make spare-mix), in the
# regular threshold, which nine in ten of its cells use.
set spare_pitch 32.4
# Any register lies within two pitches of its tile's group, and 5 um covers the
# legalizer's moves of register and group.
set spare_distance_bound 69.8
set spare_cells {
  SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R
  AO32x1_ASAP7_75t_R AO21x1_ASAP7_75t_R AO332x1_ASAP7_75t_R
  OA21x2_ASAP7_75t_R AND2x2_ASAP7_75t_R NOR2x1_ASAP7_75t_R
}
set spare_tie_fanout 12
# Each clock has at least this many spare flops in all.
set spare_clock_flops 4
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
