# CLOCK TREE
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_wire_layer M5
set tree_skew 25

# SRAM CLOCKS
# The top holds no SRAM. The partitions stay on the tree, whose builder takes
# their inner latency from their views.
set sram_masters {}
set macro_clock_buffer BUFx12f_ASAP7_75t_R
set macro_tolerance 15

# INSERTION
# The top's own flops follow the partitions' flops through the tree builder,
# so no delay goes in at the root.
set tree_target 0
set delay_buffers {BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set delay_limit 0

# REPAIR
set setup_margin 5
set hold_margin 10
