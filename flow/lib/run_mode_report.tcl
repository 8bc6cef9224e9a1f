set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set mode $::env(SIGNOFF_MODE)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/$design/setup.tcl
source_hooks
set report_dir $build_dir/reports

# The placed layout timed in another mode, with ideal clocks and estimated
# wires, as a check before the clock tree.
open_stage 3_place
read_sdc_strict $::env(SDC)
timing_settings
estimate_parasitics -placement
report_slack_by_clock $report_dir/3_slack_$mode.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 > $report_dir/3_paths_$mode.rpt
