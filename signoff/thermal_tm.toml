# Top level with its ten link and queue-table macros and four port partitions
include = "signoff/thermal_tm.limits.toml"
design = "design.json"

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

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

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
