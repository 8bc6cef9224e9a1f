# Hsinchu-ZFP top level, faster speed grade of the release 1.4 hand-off set: the compact top's limits at 1,105.92 MHz
kind = "block"
kit = "asap7"
cells = 20000                      # ceiling: twice the planned 10,000 of the top's own logic

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.90422                # 1,105.92 MHz, 9 x the 122.88 MHz sample clock
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["ch_valid", "ch_last", "ch_data", "ch_ready", "wt_valid", "wt_last", "wt_data", "wt_ready"]
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_si", "ring_en", "ring_upd", "ring_so"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.5                  # the top grid's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_rb_cycles"         # FIGURE rb_cycles from the workload run
max = 1536

[[goal]]
figure = "bench_slot_cycles"       # FIGURE slot_cycles: 273 RBs within 379.6 us at 1,105.92 MHz
max = 419758

[[goal]]
figure = "die_area_um2"            # the compact outline of release 1.4, kept
max = 43000.0

[power]
workload = "test=workload"           # the locked bench's workload run gives the activity

[[goal]]
figure = "power_mw"                # release 1.3's budget of 88.0 mW scaled with the clock
max = 99.0
