include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/1_synth.v"
odb = "build/lane/6_final.odb"
gds = "build/lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc"]

# first port budgets: every link is registered in the top, at most 215 um from the lane pins
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# the one rebudget, from flat run flat-2: each link moved by the worst optimism of its ports, rounded up to 10 ps
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.910]
output_ns = [0.0, 0.830]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [-0.040, 0.350]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [-0.040, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [-0.080, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["stat_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.310]
output_ns = [0.0, 4.290]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["cmd_*", "fill_*"]
modes = ["shift"]
input_ns = [-0.040, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["hit_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.080, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# the top's staging memory, for the slice bench that tests the lanes where they stand
[[macro]]
name = "fakeram7_256x256"
model = ["macros/model/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/model/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/model/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/model/fakeregfile_64x64.v"]

# the lane alone, for the command queue and the fill link cases that the top never sends
[[extra_bench]]
top = "scan_lane_tb"
files = ["tb/scan_lane_tb.sv"]
plusargs = [
  "+case=small +seed=1",
  "+case=straddle +seed=2 +hit_stall=60 +fill_gap=40",
  "+case=malformed +seed=3",
  "+case=malformed +segments=6 +reset_segment=3 +seed=4",
  "+case=copies +seed=5 +cmd_gap=50",
  "+case=dense +seed=6 +hit_stall=70",
  "+case=members +seed=7 +fill_gap=0 +cmd_gap=0 +hit_stall=0",
  "+case=flush +seed=9",
  "+case=late_error +seed=10",
  "+case=reserved_flags +seed=11",
  "+case=end_address +seed=8"
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
