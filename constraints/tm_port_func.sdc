# Port partition, functional mode (times in ps, loads in fF)

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Fabric clocks
create_clock -name fab_tx_clk -period 800 [get_ports fab_tx_clk]
create_clock -name fab_rx_clk -period 800 [get_ports fab_rx_clk]
set_clock_uncertainty -setup 25 [get_clocks {fab_tx_clk fab_rx_clk}]
set_clock_uncertainty -hold 10 [get_clocks {fab_tx_clk fab_rx_clk}]

# Forwarded lane clocks
foreach lane {0 1 2 3} {
    create_generated_clock -name fab_tx_lane_clk_$lane -source [get_ports fab_tx_clk] -divide_by 1 \
        [get_ports "fab_tx_lane_clk\[$lane\]"]
}
# Lane data is checked against the very edge that it leaves with, so the fabric
# PLL's period jitter (the 25 ps of the transmit clock) is common to both sides.
# The 10 ps cover noise that reaches the data and the lane clock paths apart.
set_clock_uncertainty 10 [get_clocks fab_tx_lane_clk_*]

# Scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers and clock gates work normally
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] tm_port_common.sdc]

# Core side, towards the top's schedulers and read path
# Budgets from the top's registers in the distribution band, derived in the plan. The earliest
# input reaches the pin no sooner than 25 ps after the partition's mean clock at FF.
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {link_valid link_data* link_last link_tag* credit_take credit_take_dest* cfg_link_enable}]
set core_outputs [get_ports {link_ready link_free credit_level* stat_*}]
set_input_delay {*}$core -max 350 $core_inputs
set_input_delay {*}$core -min 25 $core_inputs
set_output_delay {*}$core -max 600 $core_outputs
set_output_delay {*}$core -min -30 $core_outputs

# Fabric transmit lanes, each timed against its own forwarded clock at the pins
foreach lane {0 1 2 3} {
    set lane_ports [get_ports [list "fab_tx_data\[[expr {16 * $lane + 15}]:[expr {16 * $lane}]\]" \
        "fab_tx_frame\[$lane\]" "fab_tx_parity\[$lane\]"]]
    set_output_delay -clock fab_tx_lane_clk_$lane -max -25 $lane_ports
    set_output_delay -clock fab_tx_lane_clk_$lane -min 25 $lane_ports
    # Data and its lane clock leave on the same edge, so setup is checked against that edge
    set_multicycle_path 0 -setup -to $lane_ports
    # Hold is checked against the same edge as setup
    set_multicycle_path -1 -hold -to $lane_ports
}

# Fabric receive lane, stable 250 ps either side of the forwarded edge
set rx_inputs [get_ports {fab_rx_data* fab_rx_valid}]
set_input_delay -clock fab_rx_clk -max 550 $rx_inputs
set_input_delay -clock fab_rx_clk -min 250 $rx_inputs

# Scan chains, one for each clock
foreach {chain clock} {0 core_clk 1 fab_tx_clk 2 fab_rx_clk} {
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -max 300 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max 300 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
}

# Raw resets
# Reset pins are asynchronous and enter through their synchronizers, so they get a bound of one period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports {fab_tx_rst_n fab_rx_rst_n}]
# No hold relation exists to an asynchronous pin
set_false_path -hold -from [get_ports {core_rst_n fab_tx_rst_n fab_rx_rst_n}]

# Clock domain crossings
# The three clocks are asynchronous, and every crossing goes through a synchronizer or a FIFO with
# Gray-coded pointers, so each path is bounded by the shorter period instead of timed.
foreach {launch capture} {core_clk fab_tx_clk fab_tx_clk core_clk core_clk fab_rx_clk fab_rx_clk core_clk} {
    set_max_delay 800 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
}
# Asynchronous clocks have no hold relation
foreach {launch capture} {core_clk fab_tx_clk fab_tx_clk core_clk core_clk fab_rx_clk fab_rx_clk core_clk} {
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
