# Thermal-TM top level: the traffic manager slice with its four port partitions.
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_2048x39 = 6.0
fakeregfile_64x64 = 1.5

# Functional mode
[[timing.clock]]
name = ["fab_tx_lane_clk*"]
modes = ["func"]
uncertainty_ns = [0.010, 0.010]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fab_tx_clk*", "fab_rx_clk*"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Scan shift mode
[[timing.clock]]
name = ["fab_tx_lane_clk*"]
modes = ["shift"]
uncertainty_ns = [0.010, 0.010]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fab_tx_clk*", "fab_rx_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["apb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Memory controller, at the far side of the die
[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# Network processor stream
[[timing.port]]
name = ["np_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Fabric transmit lanes: data edge-aligned with the lane's forwarded clock at the pins
[[timing.port]]
name = ["fab_tx_data*", "fab_tx_frame*", "fab_tx_parity*"]
modes = ["func"]
output_ns = [0.025, -0.025]
against = "pin"

# Fabric receive lanes: data stable 250 ps either side of the forwarded edge
[[timing.port]]
name = ["fab_rx_data*", "fab_rx_valid*"]
modes = ["func"]
input_ns = [0.25, 0.55]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained 65-byte packets, as line rate with 20 bytes of preamble and gap each
[[goal]]
figure = "bench_line_rate_gbps"
min = 200.0

# Outline at RTL freeze: 298.080 x 302.400 um
[[goal]]
figure = "die_area_um2"
max = 90140.0
