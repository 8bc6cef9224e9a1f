set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/lib/clock_tree.tcl
source $flow_dir/$design/setup.tcl
source_hooks
set report_dir $build_dir/reports
file mkdir $report_dir

# One corner a session, on the extracted wires.
read_physical
define_corners $corner
read_timing $corner
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
timing_settings
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# REPORTS
report_clock_figures [clock_names] $report_dir/6_tree_$corner.rpt
report_slack_by_clock $report_dir/6_slack_$corner.rpt
set out [open $report_dir/6_slack_$corner.rpt a]
puts $out [format "SLACK all groups  wns %9.1f ps  tns %11.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $out [format "HOLD all groups   wns %9.1f ps  tns %11.1f ps" [worst_slack -min] [total_negative_slack -min]]
close $out
set out [open $report_dir/6_hold_$corner.rpt w]
puts $out [capture_report {report_check_types -min_delay -digits 1}]
puts $out [capture_report {report_tns -min -digits 1}]
close $out
report_checks -path_delay max -group_path_count $worst_paths -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/6_worst_paths_$corner.rpt
report_checks -path_delay min -group_path_count $worst_paths -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/6_worst_hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report_dir/6_limits_$corner.rpt
