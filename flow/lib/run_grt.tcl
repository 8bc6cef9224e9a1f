set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/lib/clock_tree.tcl
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/clock.tcl
source_hooks
set report_dir $build_dir/reports
file mkdir $report_dir

open_stage 4_cts {SS FF}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
timing_settings
use_extraction_rules $platform_dir/rcx_patterns.rules
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# GLOBAL ROUTE
if {[catch {global_route -congestion_report_file $report_dir/5_congestion.rpt -verbose} message]} {
  fail "global route: $message"
}
estimate_parasitics -global_routing
report_slack_by_clock $report_dir/5_slack_before.rpt

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
if {[catch {global_route -end_incremental} message]} { fail "global route after repair: $message" }
if {[catch {check_placement -verbose} message]} { fail "placement: $message" }

# REPORTS
estimate_parasitics -global_routing
report_clock_figures [clock_names] $report_dir/5_tree.rpt
report_slack_by_clock $report_dir/5_slack.rpt
report_hold_by_corner $report_dir/5_hold.rpt
report_design_area

save_stage 5_1_grt
