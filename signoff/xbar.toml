# Top-level sign-off
include = "signoff/xbar.limits.toml"
design = "designs/xbar.json"

[files]
synth = "build/xbar/synth/fragaria_xbar.v"
def = "build/xbar/final.def"
gds = "build/xbar/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "xbar_port"
lef = "build/port/views/xbar_port.lef"
gds = "build/port/final.gds"
lib = { slow = "build/port/views/xbar_port_slow.lib", typical = "build/port/views/xbar_port_typical.lib", fast = "build/port/views/xbar_port_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
