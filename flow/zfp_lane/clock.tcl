# CLOCK TREE
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_wire_layer M5
set tree_skew 25

# SRAM CLOCKS
# Each SRAM clock pin loads 25 fF, so every macro gets a buffer of its own.
set sram_masters {fakeregfile_64x64}
set macro_clock_buffer BUFx12f_ASAP7_75t_R
set macro_tolerance 15

# INSERTION
# Flops' mean arrival at SS, inside the 265 to 295 ps band of every partition.
# The first delay cell goes in at the root, and the others only trim the last one.
set tree_target 280
set delay_buffers {BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set delay_limit 16

# REPAIR
set setup_margin 5
set hold_margin 10
