# Hsinchu-ZFP lane partition, faster speed grade of the release 1.4 hand-off set: the low-power lane's limits at 1,105.92 MHz
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the planned 24,000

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

[limits]
ir_drop_pct = 0.5                  # the partition's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=workload"           # the locked bench's workload run gives the activity
macro_mw = { fakeregfile_64x64 = 3.375 }   # 3 mW at 983.04 MHz, scaled with the clock

[[goal]]
figure = "die_area_um2"            # the low-power lane's outline, kept
max = 6405.0

[[goal]]
figure = "power_mw"                # release 1.3's budget of 18.0 mW scaled with the clock
max = 20.25
