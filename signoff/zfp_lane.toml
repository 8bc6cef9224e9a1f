include = "signoff/zfp_lane.limits.toml"
design = "designs/zfp_lane.json"

[files]
synth = "build/zfp_lane/synth/zfp_lane.v"
def = "build/zfp_lane/final.def"
gds = "build/zfp_lane/final.gds"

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
