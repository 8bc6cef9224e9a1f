# CLOCK TREE
# Not built yet. The next stage adds the clk and ring_clk trees (265 to 295 ps
# at SS, 35 ps skew), hangs the macro clock pins on the register tree and
# repairs hold.
