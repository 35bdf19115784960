# Top with the partitions read flat, for the flat timing of both levels
source [file join [file dirname [info script]] thermal_tm_func.sdc]

# Crossings inside the partitions
# Each port's fabric clocks are asynchronous to the core clock, and every crossing goes through a
# synchronizer or a FIFO with Gray-coded pointers, so each path is bounded by the shorter period.
foreach port {0 1 2 3} {
    foreach {launch capture} [list core_clk fab_tx_clk_$port fab_tx_clk_$port core_clk \
        core_clk fab_rx_clk_$port fab_rx_clk_$port core_clk] {
        set_max_delay 800 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
# Asynchronous clocks have no hold relation
foreach port {0 1 2 3} {
    foreach {launch capture} [list core_clk fab_tx_clk_$port fab_tx_clk_$port core_clk \
        core_clk fab_rx_clk_$port fab_rx_clk_$port core_clk] {
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
