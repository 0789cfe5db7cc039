include = "signoff/icterine_soa.limits.toml"
design = "designs/icterine_soa.json"

[files]
synth = "build/flow/icterine_soa/synth.v"
odb = "build/flow/icterine_soa/final.odb"
gds = "build/flow/icterine_soa/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/icterine_soa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icterine_soa.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "soa_lane"
lef = "build/flow/soa_lane/soa_lane.lef"
gds = "build/flow/soa_lane/final.gds"
lib = { slow = "build/flow/soa_lane/soa_lane_slow.lib", typical = "build/flow/soa_lane/soa_lane_typical.lib", fast = "build/flow/soa_lane/soa_lane_fast.lib" }

# div_start comes from the chip's clock controller on clk_core; the block owns 60% of the period
[[timing.port]]
name = "div_start"
modes = ["func"]
input_ns = [0.0, 0.3556]

# scan ports in functional mode: held still by the tester, timed against their chain's clock with 10% of
# the clk_core period outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0889]
output_ns = [0.0, 0.0889]

# every port in shift mode is timed against scan_clk with 60% of its period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
