include = ["signoff/zfp_top_fast.limits.toml", "signoff/zfp_top_compact_bumps.toml"]
# The top of release 1.5's speed grade: release 1.3's design from the fast
# copy, its own logic synthesized and laid out again for clk at 904.22 ps in
# release 1.4's compact outline and floorplan, assembling the speed grade's
# partitions. The bump model is release 1.4's, which the make include holds
# equal to this layout's.
design = "build/fast/zfp_top_fast.json"

# The top's flat RTL holds all five partitions (about 16,000 flops). With the
# default time-outs its mutants' set-aside proofs stopped after 13 s of a
# 21 s CPU allowance on a loaded machine; at 20 they ran to that allowance.
patience = 20

[files]
synth = "build/zfp_top_fast/synth/zfp_top.v"
def = "build/zfp_top_fast/final.def"
gds = "build/zfp_top_fast/final.gds"

# The ports, their pins and the outline are held to release 1.4's compact
# top, whose place in a chip this top takes.
[frozen]
start = "build/zfp_top_compact/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.5 lays the compact top out again for the faster clock as a drop-in replacement of release 1.4's top (zfp_top_compact): its pins, their order and the outline stay"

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
sdc = ["constraints/fast/zfp_top_fast.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fast/zfp_top_fast.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "zfp_lane/scan_in" = 0, "zfp_coord/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan, and the top joins the partitions' chains, so the partitions' scan inputs that the RTL ties low are driven by the chain; the RTL declares the ports only"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while their clock is low, one ahead of every partition's chain so that skew between the levels cannot break hold while shifting"

# The macros' models come from the speed grade's copy, whose bench patch
# adds their enable pins' setup and hold window.
[[macro]]
name = "fakeregfile_64x64"
model = ["build/fast/src/rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/fast/src/rtl/macro_models/fakeram7_128x64.sv"]

[[macro]]
name = "zfp_lane"
lef = "build/zfp_lane_fast/views/zfp_lane.lef"
gds = "build/zfp_lane_fast/final.gds"
report = "build/signoff/zfp_lane_fast/report.json"
lib = { slow = "build/zfp_lane_fast/views/zfp_lane_SS.lib", typical = "build/zfp_lane_fast/views/zfp_lane_TT.lib", fast = "build/zfp_lane_fast/views/zfp_lane_FF.lib" }

[[macro]]
name = "zfp_coord"
lef = "build/zfp_coord_fast/views/zfp_coord.lef"
gds = "build/zfp_coord_fast/final.gds"
report = "build/signoff/zfp_coord_fast/report.json"
lib = { slow = "build/zfp_coord_fast/views/zfp_coord_SS.lib", typical = "build/zfp_coord_fast/views/zfp_coord_TT.lib", fast = "build/zfp_coord_fast/views/zfp_coord_FF.lib" }

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_rst_sync.stage", "u_ring_rst_sync.stage"]
modes = ["func"]
reason = "rst_n and ring_rst_n are asynchronous and reach only the top's two-flop reset synchronizers while test_mode is low"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_coord.rst_n", "u_coord.ring_rst_n", "u_lane*.rst_n", "u_lane*.ring_rst_n"]
modes = ["func"]
reason = "each partition takes the raw resets only into its own two-flop reset synchronizers, which the partition's own run checks as a reset crossing"

# RING HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_station.req"]
to = ["u_registers.u_station.u_to_main.meta"]
reason = "request of the four-phase ring handshake, through a two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_station.ack", "u_rst_sync.stage[1]"]
to = ["u_registers.u_station.u_to_ring.meta"]
reason = "acknowledge of the ring handshake and the synchronized clk-domain reset, each through a two-flop synchronizer into ring_clk"

# RING HELD WORDS
[[crossing]]
scheme = "qualified"
from = ["u_registers.u_station.held_op", "u_registers.u_station.held_addr", "u_registers.u_station.held_data"]
to = ["u_registers.u_station.result_data", "u_registers.u_station.result_err", "u_registers.u_station.scratch", "u_registers.frame_errors", "u_registers.status"]
reason = "request words are loaded only while req is low, and clk reads them only while the synchronized req is high and ack is low"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_station.result_data", "u_registers.u_station.result_err", "u_registers.u_station.result_nak"]
to = ["u_registers.u_station.frame"]
reason = "result words are loaded only while ack is low, and the frame takes them only once the synchronized ack is high"

# COVERAGE
[[coverage.exclude]]
module = "zfp_recip"
text = ["default: begin"]
reason = "state is reset to IDLE and only ever loaded with the five named codes, so the three spare codes of the 3-bit state never occur and neither default item of the control and datapath cases can be reached"
