# Port partition sign-off
include = "signoff/port.limits.toml"
design = "designs/port.json"

[files]
synth = "build/port/synth/xbar_port.v"
def = "build/port/final.def"
gds = "build/port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port.shift.sdc"]

# Transmit lane pins: the core clock as the top delivers it to each lane's flops, one clock a pin
[[timing.clock]]
name = ["core_clk_tx_*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Receive lanes against the lane clock at the pins
[[timing.port]]
name = ["rx_data*", "rx_ctl*"]
modes = ["func"]
input_ns = [0.3, 0.7]
against = "pin"

# Transmit lanes against the forwarded clock at the pins
[[timing.port]]
name = ["tx_data*", "tx_ctl*"]
modes = ["func"]
output_ns = [0.04, -0.04]
against = "pin"

# Fabric-manager status
[[timing.port]]
name = ["fm_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

# Register ring
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]

# Port number, tied at the top
[[timing.port]]
name = ["port_id*"]
modes = ["func"]
input_ns = [0.0, 0.0]

# Inner ports: the top keeps 550 ps of each boundary-to-boundary path for its wires
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# The crosspoint model that the top's bench instantiates
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that placement inserts wherever a scan chain passes from one clock domain to another"
