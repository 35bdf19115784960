# Top settings from the clock tree to the final database

# Clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 25
set cts_before_tree {}
set cts_after_tree {}

# Timing repair
set setup_margin 10
set hold_margin 10
# The raw core reset runs from the east edge to the synchronizer and the four
# partitions, and the hold repair left its driver too weak for the slew limit
# at sign-off. Slew is repaired once more on the global routes.
set route_repair_design 1
# The lane ports are timed against generated clocks, whose latency mixes the
# corners in a session that holds both. Their nets run straight to the
# partitions' pins, so the repair at both corners leaves them to the
# one-corner checks.
set repair_skip_ports {fab_tx_data_* fab_tx_frame_* fab_tx_parity_*}

# ECO on the routed database
# Endpoints below these slacks, in ps, are repaired after routing.
set eco_setup_margin 0
set eco_hold_margin 0

# Routing
set route_layer_adjustment 0.25
set route_bottom_layer M2
set route_top_layer M7
set antenna_margin 10

# Fill
set fill_cells {}
foreach flavor {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
