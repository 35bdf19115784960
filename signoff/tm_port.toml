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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
