set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/clock.tcl
source_hooks
set report_dir $build_dir/reports
file mkdir $report_dir

open_stage 5_1_grt {SS FF}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
timing_settings
set_propagated_clock [all_clocks]

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# REPAIR ON EXTRACTED WIRES
repair_routed $hold_margin $platform_dir/rcx_patterns.rules

# CHECKS
set violations [count_drc $report_dir/5_route_check.rpt]
puts "ROUTE $violations violations"
if {$violations > 0} { fail "$violations routing violations, see $report_dir/5_route_check.rpt" }

save_stage 5_2_route
