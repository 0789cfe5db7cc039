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

# bits 63:36 of a TBL entry are zero by the register map, so the corrector reads bits 35:0 only
[[allow]]
what = "unread_input"
names = ["seq_corr_data[36]", "seq_corr_data[37]", "seq_corr_data[38]", "seq_corr_data[39]", "seq_corr_data[40]", "seq_corr_data[41]", "seq_corr_data[42]", "seq_corr_data[43]", "seq_corr_data[44]", "seq_corr_data[45]", "seq_corr_data[46]", "seq_corr_data[47]", "seq_corr_data[48]", "seq_corr_data[49]", "seq_corr_data[50]", "seq_corr_data[51]", "seq_corr_data[52]", "seq_corr_data[53]", "seq_corr_data[54]", "seq_corr_data[55]", "seq_corr_data[56]", "seq_corr_data[57]", "seq_corr_data[58]", "seq_corr_data[59]", "seq_corr_data[60]", "seq_corr_data[61]", "seq_corr_data[62]", "seq_corr_data[63]"]
reason = "bits 63:36 of every TBL entry are zero (interface, TBL entry format); the lane reads bits 35:0"

# the lane alone, with its memories and the top's side of its pins in the bench
[[extra_bench]]
top = "soa_lane_tb"
files = ["tb/soa_lane_tb.sv"]
plusargs = ["+test=reset", "+test=early", "+test=rst_mid", "+test=model", "+test=backpressure"]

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
