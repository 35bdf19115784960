# Top settings from the clock tree to the final database

# Clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 25
set cts_before_tree {}
set cts_after_tree {}

# Timing repair
# The top takes the sizes below x1 and the x1p5 sizes, which include the delay
# cells HB1xp67 to HB4xp67. Those give hold repair about twice the delay of a
# BUFx2 for their area.
set dont_use_cells [lsearch -all -inline -not -regexp $dont_use_cells {x1?p}]
set setup_margin 10
# The repair after the tree adds about 1,600 hold cells and rebuilds about a
# hundred cones of logic, most of them in the central column between the link
# macros, where run r21 then had one M3 edge of global routing a track over its
# capacity. The repaired logic is annealed for room to route, each cell within
# one row of where it stood; registers and clock cells stay, since moving them
# shifted the clock arrivals and cost 157 more hold cells on the MC inputs.
set cts_repair_anneal_rows 1
# The flow's global-route estimate reads hold up to 5 ps better than sign-off
# at 99% of the near ends, and its extraction up to 3 ps better at all of them.
set hold_margin 5
# The raw core reset runs from the east edge to the synchronizer and the four
# partitions, and the hold repair left its driver too weak for the slew limit
# at sign-off. Slew is repaired once more on the global routes.
set route_repair_design 1
# The global routes read setup of the dequeue logic up to 6 ps worse than the
# placement did, so setup is repaired there too before the hold repair.
set route_repair_setup 1
# The lane ports are timed against generated clocks, whose latency mixes the
# corners in a session that holds both. Their nets run straight to the
# partitions' pins, so the repair at both corners leaves them to the
# one-corner checks.
set repair_skip_ports {fab_tx_data_* fab_tx_frame_* fab_tx_parity_*}

# ECO on the routed database
# Endpoints below these slacks, in ps, are repaired after routing.
set eco_setup_margin 0
set eco_hold_margin 3
# The ECO's hold repair mends the endpoints below that margin and pads no
# others: with one endpoint at 1.6 ps the repair otherwise added 284 delay
# cells at endpoints that met it. The partition keeps the repair that built
# its layout of release 1.3.
set eco_hold_misses_only 1
# The port budgets count from the mean clock arrival of the registers that a
# session sees. The top's sessions see only its own registers, the chip and the
# flat timing of both levels the partitions' too. On run r21's first layout that
# mean came 10.6 ps earlier flat at FF, and two MC inputs missed hold there by
# 0.2 ps while the top's own timing gave them 10.4 ps. The ECO keeps the
# core-clock inputs 13 ps above zero hold in the top's own timing, which leaves
# them at least 2.4 ps flat.
set eco_input_ports {mc_rd_resp_* np_t*}
set eco_input_hold_margin 13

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
