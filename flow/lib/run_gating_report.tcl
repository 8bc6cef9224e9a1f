set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/$design/setup.tcl
source_hooks
set report_dir $build_dir/reports
file mkdir $report_dir

read_physical
define_corners $corner
read_timing $corner
read_db $build_dir/6_final.odb
read_sdc_strict $::env(SDC)
timing_settings
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# GATING CHECKS
# Each clock gate's enable has a setup and a hold check against the gate's
# clock pin, which the timer counts with every other check.
set enables {}
foreach gate [get_cells * -filter "ref_name =~ ICG*"] {
  lappend enables [get_pins [get_full_name $gate]/ENA]
}
if {[llength $enables] == 0} { fail "no clock gate enable found" }
set out [open $report_dir/6_gating_$corner.rpt w]
foreach pin $enables {
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $out [format "GATE %-50s setup %9.1f ps  hold %9.1f ps" $name $setup $hold]
}
close $out
report_checks -path_delay max -to $enables -group_path_count 5 -digits 1 > $report_dir/6_gating_paths_$corner.rpt
