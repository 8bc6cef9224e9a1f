include = "signoff/zfp_top.limits.toml"
design = "designs/zfp_top.json"

[files]
synth = "build/zfp_top/synth/zfp_top.v"
def = "build/zfp_top/final.def"
gds = "build/zfp_top/final.gds"

# Shift mode keeps the functional port budgets of the specification.
[[timing.port]]
name = ["ch_valid", "ch_last", "ch_data", "ch_ready", "wt_valid", "wt_last", "wt_data", "wt_ready"]
modes = ["shift"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_si", "ring_en", "ring_upd", "ring_so"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and the test ports are driven like every other port.
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/zfp_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/zfp_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL declares the ports only"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]

[[macro]]
name = "zfp_lane"
lef = "build/zfp_lane/views/zfp_lane.lef"
gds = "build/zfp_lane/final.gds"
lib = { slow = "build/zfp_lane/views/zfp_lane_SS.lib", typical = "build/zfp_lane/views/zfp_lane_TT.lib", fast = "build/zfp_lane/views/zfp_lane_FF.lib" }

[[macro]]
name = "zfp_coord"
lef = "build/zfp_coord/views/zfp_coord.lef"
gds = "build/zfp_coord/final.gds"
lib = { slow = "build/zfp_coord/views/zfp_coord_SS.lib", typical = "build/zfp_coord/views/zfp_coord_TT.lib", fast = "build/zfp_coord/views/zfp_coord_FF.lib" }
