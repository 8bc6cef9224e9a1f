# Hsinchu-ZFP lane partition, low-power derivative of the release 1.2 hand-off set: the lane's limits and a power budget
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the planned 24,000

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

[limits]
ir_drop_pct = 0.5                  # the partition's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=workload"           # the locked bench's workload run gives the activity
macro_mw = { fakeregfile_64x64 = 3.0 }

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze, 54% starting utilization
max = 6405.0

[[goal]]
figure = "power_mw"                # power budget: release 1.2's lane drew 24.45 mW on the same workload
max = 18.0
