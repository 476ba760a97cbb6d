include = ["signoff/slice.limits.toml", "signoff/slice.bumps.toml"]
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

[[allow]]
what = "constant_output"
names = ["hit_tlast"]
reason = "every hit record is a packet of its own, so hit_tlast is tied high"

[[allow]]
what = "constant_output"
names = ["req_tdata[0]", "req_tdata[1]", "req_tdata[2]", "req_tdata[3]", "req_tdata[4]"]
reason = "fetch addresses are multiples of 32 bytes, one ingress beat"

[[allow]]
what = "constant_output"
names = ["req_tdata[58]", "req_tdata[59]", "req_tdata[61]"]
reason = "bits of the beat count that no request kind sets; a window chunk is 16 beats and a data chunk 2"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and addressed by word"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts an access in the setup phase and raises apb_pready no earlier than two apb_pclk cycles later, so the access phase needs no decode of its own"

[[allow]]
what = "unread_input"
names = ["in_tlast"]
reason = "the slice counts the beats of each request itself; in_tlast is compared with that count by an assertion in simulation only"

# apb request and acknowledge handshake
[[crossing]]
scheme = "synchroniser"
from = ["apb_acknowledge_reg", "apb_request_reg"]
reason = "request and acknowledge toggles, each into a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["apb_request_address[*]_reg", "apb_request_data[*]_reg", "apb_request_write_reg"]
reason = "held from the request toggle until the acknowledge returns, and read in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["apb_response_data[*]_reg", "apb_response_error_reg"]
to = ["apb_prdata[*]_reg", "apb_pslverr_reg"]
reason = "held from the acknowledge toggle until the next request, and loaded in apb_pclk only after the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_rst_n_reg", "u_core_reset_sync.stage1_reg", "east_port_rst_n_reg", "g_lane_reset[0].u_lane_reset_sync.stage1_reg"]
reason = "core reset, asserted at once and released through a two-flop synchronizer; the lane and stream port synchronizers (one pair after synthesis merges the six equal pairs) are asserted by it at once and released two edges after the core synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["apb_rst_n_reg", "u_apb_reset_sync.stage1_reg"]
reason = "APB reset, asserted at once and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n_reg", "core_rst_n_reg"]
reason = "each domain's synchronized reset is synchronized again into the other domain, which clears its half of the handshake"
