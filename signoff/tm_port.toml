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

# Core-side link to the top's distribution band: the top's link registers
# launch within 300 ps, and the partition's outputs are captured in the band
[[timing.port]]
name = ["link_valid", "link_data*", "link_last", "link_tag*", "credit_take", "credit_take_dest*", "cfg_link_enable"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["link_ready", "link_free", "credit_level*", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.6]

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
