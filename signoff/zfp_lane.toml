include = "signoff/zfp_lane.limits.toml"
design = "designs/zfp_lane.json"

[files]
synth = "build/zfp_lane/synth/zfp_lane.v"
def = "build/zfp_lane/final.def"
gds = "build/zfp_lane/final.gds"

# Partition budgets: 35% of a crossing's period inside each partition and 30%
# in the top's wiring, so 65% lies outside at every input and output.
[[timing.port]]
name = "*"
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/zfp_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/zfp_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL declares the ports only"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

# The bench runs the whole top, so the other partition's memory needs its model too.
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]
