# DESIGN
set design zfp_top
# The partitions come in as their routed views, one Liberty file a corner.
set view_root [file normalize $build_dir/..]
set macro_lefs [list $view_root/zfp_lane/views/zfp_lane.lef $view_root/zfp_coord/views/zfp_coord.lef]
set macro_libs {}
foreach view {SS TT FF} {
  dict set macro_libs $view [list $view_root/zfp_lane/views/zfp_lane_$view.lib $view_root/zfp_coord/views/zfp_coord_$view.lib]
}
set typical_only_macros {}

# FLOORPLAN
set partition_order {u_lane0 u_lane1 u_coord u_lane2 u_lane3}
# The outline is frozen at RTL freeze: the partitions' row with its channels
# and edges, over the spine.
set die_width 380.592
set die_height 133.92
set channel_width 8.0
set edge_width 6.048
set spine_height 36.72
set core_margin 1.08
set partition_halo 1.0
set south_pin_layers {M5 M7}
set west_pin_layers {M4 M6}
set tap_distance 25
set target_util 0.54

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# SCAN
set scan_domains {clk 0 ring_clk 1}
set scan_band 5.4
set scan_lockup_cell DLLx1_ASAP7_75t_R

# PLACEMENT
set place_density 0.62
set setup_uncertainty 30
set derate_cells 0.05
set derate_macros 0.10
set worst_paths 20
