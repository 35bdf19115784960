# Top, functional mode (times in ps, loads in fF)

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# Fabric clocks of the four ports
foreach port {0 1 2 3} {
    create_clock -name fab_tx_clk_$port -period 800 [get_ports fab_tx_clk_$port]
    create_clock -name fab_rx_clk_$port -period 800 [get_ports fab_rx_clk_$port]
}
set_clock_uncertainty -setup 25 [get_clocks {fab_tx_clk_* fab_rx_clk_*}]
set_clock_uncertainty -hold 10 [get_clocks {fab_tx_clk_* fab_rx_clk_*}]

# Forwarded lane clocks
foreach port {0 1 2 3} {
    foreach lane {0 1 2 3} {
        create_generated_clock -name fab_tx_lane_clk_${port}_$lane -source [get_ports fab_tx_clk_$port] \
            -divide_by 1 [get_ports "fab_tx_lane_clk_$port\[$lane\]"]
    }
}
# Lane data is checked against the very edge that it leaves with, so the fabric
# PLL's period jitter (the 25 ps of the transmit clock) is common to both sides.
# The 10 ps cover noise that reaches the data and the lane clock paths apart.
set_clock_uncertainty 10 [get_clocks fab_tx_lane_clk_*]

# Scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers and clock gates work normally
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] thermal_tm_common.sdc]

# Memory controller, at the far side of the die
set core [at_mean_arrival core_clk]
set mc_inputs [get_ports mc_rd_resp_*]
set mc_outputs [get_ports {mc_wr_* mc_rd_valid mc_rd_addr* mc_rd_tag*}]
set_input_delay {*}$core -max 650 $mc_inputs
set_input_delay {*}$core -min 0 $mc_inputs
set_output_delay {*}$core -max 650 $mc_outputs
set_output_delay {*}$core -min 0 $mc_outputs

# Network processor stream
set np_inputs [get_ports {np_tdata* np_tkeep* np_tuser* np_tlast np_tvalid}]
set_input_delay {*}$core -max 450 $np_inputs
set_input_delay {*}$core -min 0 $np_inputs
set_output_delay {*}$core -max 500 [get_ports np_tready]
set_output_delay {*}$core -min 0 [get_ports np_tready]

# APB
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Fabric transmit lanes, each timed against its own forwarded clock at the pins
foreach port {0 1 2 3} {
    foreach lane {0 1 2 3} {
        set lane_ports [get_ports [list "fab_tx_data_$port\[[expr {16 * $lane + 15}]:[expr {16 * $lane}]\]" \
            "fab_tx_frame_$port\[$lane\]" "fab_tx_parity_$port\[$lane\]"]]
        set_output_delay -clock fab_tx_lane_clk_${port}_$lane -max -25 $lane_ports
        set_output_delay -clock fab_tx_lane_clk_${port}_$lane -min 25 $lane_ports
        # Data and its lane clock leave on the same edge, so setup is checked against that edge
        set_multicycle_path 0 -setup -to $lane_ports
        # Hold is checked against the same edge as setup
        set_multicycle_path -1 -hold -to $lane_ports
    }
}

# Fabric receive lanes, stable 250 ps either side of the forwarded edge
foreach port {0 1 2 3} {
    set rx_inputs [get_ports [list "fab_rx_data_$port*" fab_rx_valid_$port]]
    set_input_delay -clock fab_rx_clk_$port -max 550 $rx_inputs
    set_input_delay -clock fab_rx_clk_$port -min 250 $rx_inputs
}

# Scan chains, three in each port and four of the top's own
# In this mode scan_en is held at 0 and the scan pins are static, so their budgets only keep
# the pins constrained. They are kept at 100 ps, because the chains of the outer ports run
# about 250 um from the east edge.
set chain_clocks {}
foreach port {0 1 2 3} {
    lappend chain_clocks core_clk fab_tx_clk_$port fab_rx_clk_$port
}
lappend chain_clocks core_clk core_clk core_clk apb_clk
set chain 0
foreach clock $chain_clocks {
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -max 100 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max 100 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
    incr chain
}

# Raw resets
# Reset pins are asynchronous and enter through their synchronizers, so they get a bound of one period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports {fab_tx_rst_n_* fab_rx_rst_n_*}]
# No hold relation exists to an asynchronous pin
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n fab_tx_rst_n_* fab_rx_rst_n_*}]

# Clock domain crossings
# The APB bridge crosses through synchronizers both ways, so its paths are bounded by the core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
