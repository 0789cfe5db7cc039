include = "signoff/soa_lane.limits.toml"
design = "designs/soa_lane.json"

[files]
synth = "build/flow/soa_lane/synth.v"
odb = "build/flow/soa_lane/final.odb"
gds = "build/flow/soa_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/soa_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/soa_lane.shift.sdc"]

# the lane's side of every port path is at most 40% of the clk_core period
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5333]
output_ns = [0.0, 0.5333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# lockup latches where a chain passes from one clock's branch to another's
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, transparent while the launching clock is low, hold each chain across a change of clock branch"

# the memories of the top, which the lane's bench instantiates around it
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]
