set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$design/setup.tcl
source_hooks

open_stage 1_floorplan

# SWAP
swap_scan_flops
connect_supplies

# FIRST PLACEMENT
global_placement -skip_io -density $place_density

# STITCH
stitch_scan_chains $scan_domains $scan_band $build_dir/scan_chains.txt
save_stage 2_scan
