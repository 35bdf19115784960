# Top level with its ten link and queue-table macros and four port partitions
include = ["signoff/thermal_tm.limits.toml", "signoff/thermal_tm.bumps.toml"]
design = "design.json"
# The top's timing audit took 56 to 58 minutes, against the 60 that a
# patience of 3 allowed, and timed out once under load
patience = 5

[files]
synth = "build/thermal_tm/synth/thermal_tm.synth.v"
def = "build/thermal_tm/final/thermal_tm.def"
gds = "build/thermal_tm/final/thermal_tm.gds"

[[mode]]
name = "func"
sdc = ["constraints/thermal_tm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thermal_tm_shift.sdc"]

# Run-time copies of the kit's memory views without power groups (make macro-views), so that
# power counts each memory once, at the specification's figure (review R10)
[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]
lib = "build/views/fakeram7_2048x39.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]
lib = "build/views/fakeregfile_64x64.lib"

[[macro]]
name = "tm_port"
lef = "build/tm_port/views/tm_port.lef"
gds = "build/tm_port/final/tm_port.gds"
lib = { slow = "build/tm_port/views/tm_port_slow.lib", fast = "build/tm_port/views/tm_port_fast.lib", typical = "build/tm_port/views/tm_port_typical.lib" }

# Scan pins are static in functional mode, held by scan_en; the small budget only keeps them constrained
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[12]", "apb_pwdata[13]",
  "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "the registers take CONTROL's port enables from bits 11:8 and TRC from bits 3:0; writes ignore the other bits, as the register map gives them no field"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "raw core reset into its synchronizer, asserted at once and released on the second edge"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes = ["func"]
reason = "raw APB reset into its synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_tx_rst_n_*", "fab_rx_rst_n_*"]
to = ["u_port*.core_rst_n", "u_port*.fab_tx_rst_n", "u_port*.fab_rx_rst_n"]
reason = "each raw reset goes on to the partition's own synchronizer, whose crossing the partition's run checks"

# APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge", "u_apb_regs.apb_reset_held", "u_apb_regs.core_reset_held"]
reason = "the bridge's request and acknowledge levels and each side's reset report, all held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_write", "u_apb_regs.request_trc", "u_apb_regs.request_select", "u_apb_regs.request_port_enable", "u_apb_regs.request_addr"]
reason = "the held access, taken by the core side once the synchronized request level changes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_error", "u_apb_regs.response_rdata"]
reason = "the held answer, taken by the APB side once the synchronized acknowledge level changes"
