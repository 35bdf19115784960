# Port partition, hardened once and placed four times
include = "signoff/tm_port.limits.toml"
design = "designs/tm_port.json"

[files]
synth = "build/tm_port/synth/tm_port.synth.v"
def = "build/tm_port/final/tm_port.def"
gds = "build/tm_port/final/tm_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/tm_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tm_port_shift.sdc"]

# Core-side link to the top's distribution band, in both modes: the top's
# link inputs arrive no sooner than 25 ps and no later than 350 ps after
# the partition's mean clock arrival, and the partition's outputs are captured
# in the band, with 600 ps for the wire and logic in front of those registers
[[timing.port]]
name = ["link_valid", "link_data*", "link_last", "link_tag*", "credit_take", "credit_take_dest*", "cfg_link_enable"]
modes = ["func", "shift"]
input_ns = [0.025, 0.35]

[[timing.port]]
name = ["link_ready", "link_free", "credit_level*", "stat_*"]
modes = ["func", "shift"]
output_ns = [-0.03, 0.6]

# The scan chains and the raw core reset in shift mode come from the top's
# own pins on wires, and keep those pins' budget
[[timing.port]]
name = ["scan_in*", "core_rst_n"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Models of the top's macros, which the top's testbench needs around the partition
[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "raw core reset into its synchronizer, asserted at once and released on the second edge"

[[crossing]]
scheme = "reset"
from = ["fab_tx_rst_n"]
to = ["u_tx_reset_sync.stage1", "u_tx_reset_sync.stage2"]
modes = ["func"]
reason = "raw transmit reset into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rx_rst_n"]
to = ["u_rx_reset_sync.stage1", "u_rx_reset_sync.stage2"]
modes = ["func"]
reason = "raw receive reset into its synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_tx_rst_n", "fab_rx_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers so that the tester drives each reset from its pin; the resets are static while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_credit_rx.u_message_fifo.write_gray", "u_credit_rx.u_message_fifo.read_gray", "u_fifo.u_reset_bridge.a_request_n", "u_fifo.u_reset_bridge.b_request_n", "u_fifo.u_reset_bridge.a_report_n", "u_fifo.u_reset_bridge.b_report_n", "u_credit_rx.u_message_fifo.u_reset_bridge.a_request_n", "u_credit_rx.u_message_fifo.u_reset_bridge.b_request_n", "u_credit_rx.u_message_fifo.u_reset_bridge.a_report_n", "u_credit_rx.u_message_fifo.u_reset_bridge.b_report_n", "u_credit_rx.u_link_control.init_request", "u_credit_rx.u_link_control.session"]
reason = "Gray-coded FIFO pointers, the FIFOs' two-sided reset handshakes, and the link's init request with its session, which is held while the request is up"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_slot[*].slot_value", "u_credit_rx.u_message_fifo.entry"]
reason = "FIFO words, read only once the synchronized Gray write pointer shows them written"
