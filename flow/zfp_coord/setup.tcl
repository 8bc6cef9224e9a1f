# DESIGN
set design zfp_coord
set macro_lefs [list $platform_dir/lef/fakeram7_128x64.lef]
set macro_libs [dict create SS [list $lib_dir/fakeram7_128x64.lib] TT [list $lib_dir/fakeram7_128x64.lib] FF [list $lib_dir/fakeram7_128x64.lib]]
set typical_only_macros {fakeram7_128x64}

# FLOORPLAN
# The outline is frozen at RTL freeze: 54% starting utilization of the first
# scan netlist, as derived in the specification.
set target_util 0.54
set die_width 66.528
set die_height 44.28
set core_margin 1.08
set macro_halo 2.0
set pin_layers {M3 M5}
set min_pin_pitch 0.05
set tap_distance 25
set spare_density 50

# ROUTING
set min_routing_layer M2
set max_routing_layer M6

# SCAN
set scan_domains {clk 0 ring_clk 1}
set scan_band 5.4

# PLACEMENT
set place_density 0.62
set setup_uncertainty 30
set derate_cells 0.05
set derate_macros 0.10
set worst_paths 20
