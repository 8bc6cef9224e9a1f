set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/$design/setup.tcl
source_hooks
set report_dir $build_dir/reports
file mkdir $report_dir

open_stage 2_scan
read_sdc_strict $::env(SDC)
timing_settings

# GLOBAL PLACEMENT
global_placement -timing_driven -skip_io -density $place_density
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
connect_supplies

# CHECKS
if {[catch {check_placement -verbose} message]} { fail "placement: $message" }
check_grid
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report_dir/3_check_setup.rpt
if {[file size $report_dir/3_check_setup.rpt] > 0} { fail "check_setup: see $report_dir/3_check_setup.rpt" }

# TIMING AT SS
estimate_parasitics -placement
report_slack_by_clock $report_dir/3_slack.rpt
report_checks -path_delay max -group_path_count $worst_paths -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/3_worst_paths.rpt
report_design_area

save_stage 3_place
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
