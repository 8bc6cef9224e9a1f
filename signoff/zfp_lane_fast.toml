include = ["signoff/zfp_lane_fast.limits.toml", "signoff/fast/zfp_lane_budgets.toml"]
# The lane of release 1.5's speed grade: release 1.3's sources with the
# patches in fast/, synthesized and laid out again for clk at 904.22 ps inside
# the low-power lane's outline and pins, with its macros where they were.
design = "build/fast/zfp_lane_fast.json"

[files]
synth = "build/zfp_lane_fast/synth/zfp_lane.v"
def = "build/zfp_lane_fast/final.def"
gds = "build/zfp_lane_fast/final.gds"

# The project's own floorplan check holds the macros at the low-power lane's
# places (make fast-macros-zfp_lane_fast).
[frozen]
start = "build/zfp_lane_lp/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the lane is synthesized, placed and routed again for the faster clock, as a drop-in replacement of release 1.4's lane (zfp_lane_lp): its pins, their order and the outline stay"

# Port budgets: one for each bus, from flat timing, in the included file
# that scripts/flat_timing.py writes beside the partition's SDC budgets.

[[mode]]
name = "func"
sdc = ["constraints/fast/zfp_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fast/zfp_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL declares the ports only"

# The macros' models come from the speed grade's copy, whose bench patch
# adds their enable pins' setup and hold window.
[[macro]]
name = "fakeregfile_64x64"
model = ["build/fast/src/rtl/macro_models/fakeregfile_64x64.sv"]

# The bench runs the whole top, so the other partition's memory needs its model too.
[[macro]]
name = "fakeram7_128x64"
model = ["build/fast/src/rtl/macro_models/fakeram7_128x64.sv"]

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_rst_sync.stage", "u_ring_rst_sync.stage"]
modes = ["func"]
reason = "rst_n and ring_rst_n are asynchronous and reach only their two-flop reset synchronizers while test_mode is low"

# RING HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_station.req"]
to = ["u_station.u_to_main.meta"]
reason = "request of the four-phase ring handshake, through a two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_station.ack", "u_rst_sync.stage[1]"]
to = ["u_station.u_to_ring.meta"]
reason = "acknowledge of the ring handshake and the synchronized clk-domain reset, each through a two-flop synchronizer into ring_clk"

# RING HELD WORDS
[[crossing]]
scheme = "qualified"
from = ["u_station.held_op", "u_station.held_addr", "u_station.held_data"]
to = ["u_station.result_data", "u_station.result_err", "u_station.scratch", "u_registers.status_sat", "u_readback.*"]
reason = "request words are loaded only while req is low, and clk reads them only while the synchronized req is high and ack is low"

[[crossing]]
scheme = "qualified"
from = ["u_station.result_data", "u_station.result_err", "u_station.result_nak"]
to = ["u_station.frame"]
reason = "result words are loaded only while ack is low, and the frame takes them only once the synchronized ack is high"
