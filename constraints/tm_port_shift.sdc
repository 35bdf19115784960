# Port partition, scan shift mode (times in ps, loads in fF)

# Clocks, each from its own pin at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_tx_clk -period 10000 [get_ports fab_tx_clk]
create_clock -name fab_rx_clk -period 10000 [get_ports fab_rx_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 25 [get_clocks {fab_tx_clk fab_rx_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fab_tx_clk fab_rx_clk}]

# Forwarded lane clocks
foreach lane {0 1 2 3} {
    create_generated_clock -name fab_tx_lane_clk_$lane -source [get_ports fab_tx_clk] -divide_by 1 \
        [get_ports "fab_tx_lane_clk\[$lane\]"]
}
# Lane data is checked against the very edge that it leaves with, so the fabric
# PLL's period jitter (the 25 ps of the transmit clock) is common to both sides.
# The 10 ps cover noise that reaches the data and the lane clock paths apart.
set_clock_uncertainty 10 [get_clocks fab_tx_lane_clk_*]

# Chains shift through the scan multiplexers
set_case_analysis 1 [get_ports scan_en]
# Reset pins bypass their synchronizers and clock gates stay open
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] tm_port_common.sdc]

# Core side
# The same registers of the top as in the functional mode launch and capture these, with the same
# clock tree and wires, so the budgets are the functional ones (plan, Partition port budgets).
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {link_valid link_data* link_last link_tag* credit_take credit_take_dest* cfg_link_enable}]
set core_outputs [get_ports {link_ready link_free credit_level* stat_*}]
set_input_delay {*}$core -max 350 $core_inputs
set_input_delay {*}$core -min 25 $core_inputs
set_output_delay {*}$core -max 600 $core_outputs
set_output_delay {*}$core -min -30 $core_outputs

# The core chain and the raw core reset come from the top's pins on wires, and keep their budget
set core_pins [get_ports {core_rst_n scan_in[0]}]
set_input_delay {*}$core -max 3000 $core_pins
set_input_delay {*}$core -min 0 $core_pins
set_output_delay {*}$core -max 3000 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]

# Transmit lanes and the transmit chain
set transmit [at_mean_arrival fab_tx_clk]
set transmit_inputs [get_ports {fab_tx_rst_n scan_in[1]}]
set transmit_outputs [get_ports {fab_tx_data* fab_tx_frame* fab_tx_parity* scan_out[1]}]
set_input_delay {*}$transmit -max 3000 $transmit_inputs
set_input_delay {*}$transmit -min 0 $transmit_inputs
set_output_delay {*}$transmit -max 3000 $transmit_outputs
set_output_delay {*}$transmit -min 0 $transmit_outputs

# Receive lane and the receive chain
set receive [at_mean_arrival fab_rx_clk]
set receive_inputs [get_ports {fab_rx_rst_n scan_in[2]}]
set_input_delay {*}$receive -max 3000 $receive_inputs
set_input_delay {*}$receive -min 0 $receive_inputs
set_output_delay {*}$receive -max 3000 [get_ports {scan_out[2]}]
set_output_delay {*}$receive -min 0 [get_ports {scan_out[2]}]

set lane_inputs [get_ports {fab_rx_data* fab_rx_valid}]
set_input_delay {*}$receive -max 3000 $lane_inputs
# The top carries the lane and its clock to these pins on bare nets, so the data can come with
# the clock at the pin, a whole receive tree (38 ps at FF) ahead of the registers' mean arrival.
# The early arrival of -50 ps makes hold repair add that delay inside the partition.
set_input_delay {*}$receive -min -50 $lane_inputs

# Clock domain crossings
# Shift mode keeps the functional crossings, which stay asynchronous, so they are bounded by one period.
foreach {launch capture} {core_clk fab_tx_clk fab_tx_clk core_clk core_clk fab_rx_clk fab_rx_clk core_clk} {
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
}
# Asynchronous clocks have no hold relation
foreach {launch capture} {core_clk fab_tx_clk fab_tx_clk core_clk core_clk fab_rx_clk fab_rx_clk core_clk} {
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
