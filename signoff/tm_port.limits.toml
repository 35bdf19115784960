# Port partition of Thermal-TM: one hardened block, placed four times along the south edge.
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
name = ["fab_tx_clk", "fab_rx_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.025]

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
name = ["fab_tx_clk", "fab_rx_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Fabric transmit lanes: data edge-aligned with the lane's forwarded clock at the pins
[[timing.port]]
name = ["fab_tx_data*", "fab_tx_frame*", "fab_tx_parity*"]
modes = ["func"]
output_ns = [0.025, -0.025]
against = "pin"

# Fabric receive lane: data stable 250 ps either side of the forwarded edge
[[timing.port]]
name = ["fab_rx_data*", "fab_rx_valid*"]
modes = ["func"]
input_ns = [0.25, 0.55]
against = "pin"

# Scan shift mode at the die edge. The core-side ports (link, credit, configuration,
# status, scan) face the top's own registers and are budgeted from the top's timing.
[[timing.port]]
name = ["fab_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Outline at RTL freeze: 60.048 x 86.130 um, from 58% utilization at placement
[[goal]]
figure = "die_area_um2"
max = 5172.0
