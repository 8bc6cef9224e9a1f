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
foreach name {TREE_TARGET DELAY_LIMIT} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} { fail "$name is not set" }
}

open_stage 4_cts {SS FF}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
timing_settings
use_extraction_rules $platform_dir/rcx_patterns.rules
set_propagated_clock [all_clocks]

# ROOT DELAY
# The builder lines the top's own flops up with the partitions' only to
# within a few tens of ps from one layout to the next, and the stream ports'
# leads follow that mean. Delay cells at the clk root put the flops' mean
# at a planned arrival instead, the partitions moving with it.
pad_clock_root clk $::env(TREE_TARGET) $delay_buffers SS $::env(DELAY_LIMIT)
detailed_placement
connect_supplies

# REPAIR
# Read again, so that the port budgets count from the new mean arrival
read_sdc $::env(SDC)
timing_settings
use_extraction_rules $platform_dir/rcx_patterns.rules
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
if {[catch {check_placement -verbose} message]} { fail "placement: $message" }

# REPORTS
estimate_parasitics -placement
report_clock_figures [clock_names] $report_dir/4_tree.rpt
report_slack_by_clock $report_dir/4_slack.rpt
report_hold_by_corner $report_dir/4_hold.rpt

save_stage 4_cts
write_def $build_dir/4_cts.def
