# Hsinchu-ZFP compact top level assembling the release 1.3 lane and coordinator: the top's limits, a power budget and a smaller outline
kind = "block"
kit = "asap7"
cells = 20000                      # ceiling: twice the planned 10,000 of the top's own logic

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725                # 983.04 MHz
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
figure = "bench_slot_cycles"       # FIGURE slot_cycles: 273 RBs within 427 us
max = 419758

[[goal]]
figure = "die_area_um2"            # release 1.3's partitions, derived channels and edges, a spine sized from its wires
max = 43000.0

[power]
workload = "test=workload"           # the locked bench's workload run gives the activity

[[goal]]
figure = "power_mw"                # power budget of the assembly, release 1.3
max = 88.0
