# Top, scan shift mode (times in ps, loads in fF)

# Clocks, each from its own pin at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
foreach port {0 1 2 3} {
    create_clock -name fab_tx_clk_$port -period 10000 [get_ports fab_tx_clk_$port]
    create_clock -name fab_rx_clk_$port -period 10000 [get_ports fab_rx_clk_$port]
}
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -setup 25 [get_clocks {fab_tx_clk_* fab_rx_clk_*}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk apb_clk fab_tx_clk_* fab_rx_clk_*}]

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

# Chains shift through the scan multiplexers
set_case_analysis 1 [get_ports scan_en]
# Reset pins bypass their synchronizers and clock gates stay open
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] thermal_tm_common.sdc]

# Ports of each clock, with the scan chains on it
set chain_clocks {}
foreach port {0 1 2 3} {
    lappend chain_clocks core_clk fab_tx_clk_$port fab_rx_clk_$port
}
lappend chain_clocks core_clk core_clk core_clk apb_clk

set inputs(core_clk) [get_ports {core_rst_n mc_rd_resp_* np_tdata* np_tkeep* np_tuser* np_tlast np_tvalid}]
set outputs(core_clk) [get_ports {mc_wr_* mc_rd_valid mc_rd_addr* mc_rd_tag* np_tready}]
set inputs(apb_clk) [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set outputs(apb_clk) [get_ports {apb_prdata* apb_pready apb_pslverr}]
foreach port {0 1 2 3} {
    set inputs(fab_tx_clk_$port) [get_ports fab_tx_rst_n_$port]
    set outputs(fab_tx_clk_$port) [get_ports [list "fab_tx_data_$port*" "fab_tx_frame_$port*" "fab_tx_parity_$port*"]]
    set inputs(fab_rx_clk_$port) [get_ports [list fab_rx_rst_n_$port "fab_rx_data_$port*" fab_rx_valid_$port]]
    set outputs(fab_rx_clk_$port) {}
}
set chain 0
foreach clock $chain_clocks {
    lappend inputs($clock) {*}[get_ports "scan_in\[$chain\]"]
    lappend outputs($clock) {*}[get_ports "scan_out\[$chain\]"]
    incr chain
}

foreach clock [array names inputs] {
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -max 3000 $inputs($clock)
    set_input_delay {*}$reference -min 0 $inputs($clock)
    set_output_delay {*}$reference -max 3000 $outputs($clock)
    set_output_delay {*}$reference -min 0 $outputs($clock)
}

# Clock domain crossings
# The APB bridge keeps its synchronizers in shift mode, so its paths are bounded by one period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
