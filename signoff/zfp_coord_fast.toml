include = ["signoff/zfp_coord_fast.limits.toml", "signoff/fast/zfp_coord_budgets.toml"]
# The coordinator of release 1.5's speed grade: release 1.3's sources with the
# patches in fast/, synthesized and laid out again for clk at 904.22 ps inside
# the low-power coordinator's outline and pins, with its macros where they were.
design = "build/fast/zfp_coord_fast.json"

[files]
synth = "build/zfp_coord_fast/synth/zfp_coord.v"
def = "build/zfp_coord_fast/final.def"
gds = "build/zfp_coord_fast/final.gds"

# The project's own floorplan check holds the macros at the low-power
# coordinator's places (make fast-macros-zfp_coord_fast).
[frozen]
start = "build/zfp_coord_lp/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the coordinator is synthesized, placed and routed again for the faster clock, as a drop-in replacement of release 1.4's coordinator (zfp_coord_lp): its pins, their order and the outline stay"

# Port budgets: one for each bus, from flat timing, in the included file
# that scripts/flat_timing.py writes beside the partition's SDC budgets.

[[mode]]
name = "func"
sdc = ["constraints/fast/zfp_coord.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fast/zfp_coord.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL declares the ports only"

# The macros' models come from the speed grade's copy, whose bench patch
# adds their enable pins' setup and hold window.
[[macro]]
name = "fakeram7_128x64"
model = ["build/fast/src/rtl/macro_models/fakeram7_128x64.sv"]

# The bench runs the whole top, so the other partition's memory needs its model too.
[[macro]]
name = "fakeregfile_64x64"
model = ["build/fast/src/rtl/macro_models/fakeregfile_64x64.sv"]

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
to = ["u_station.result_data", "u_station.result_err", "u_station.scratch", "u_registers.err_sat", "u_scheduler.hold", "u_registers.halt_on_error", "u_registers.error_halt", "u_registers.halt_after_rb", "u_registers.halt_count", "u_registers.halt_mode", "u_registers.rbs_since_write", "u_registers.zero_layers", "u_registers.zero_norm"]
reason = "request words are loaded only while req is low, and clk reads them only while the synchronized req is high and ack is low; the halt-on-error flops and the scheduler's hold read them through write_control, which carries that qualifier"

[[crossing]]
scheme = "qualified"
from = ["u_station.result_data", "u_station.result_err", "u_station.result_nak"]
to = ["u_station.frame"]
reason = "result words are loaded only while ack is low, and the frame takes them only once the synchronized ack is high"

# COVERAGE
[[coverage.exclude]]
module = "zfp_recip"
text = ["default: begin"]
reason = "state is reset to IDLE and only ever loaded with the five named codes, so the three spare codes of the 3-bit state never occur and neither default item of the control and datapath cases can be reached"
