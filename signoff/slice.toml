include = "signoff/slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/slice/1_synth.v"
odb = "build/slice/6_final.odb"
gds = "build/slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice/shift.sdc"]

[[macro]]
name = "scan_lane"
lef = "build/lane/handoff/scan_lane.lef"
gds = "build/lane/6_final.gds"
lib = { slow = "build/lane/handoff/scan_lane_ss.lib", fast = "build/lane/handoff/scan_lane_ff.lib", typical = "build/lane/handoff/scan_lane_tt.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["macros/model/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/model/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/model/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/model/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
