set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/$design/setup.tcl
source_hooks

# The placement stage's own steps up to its timing repair, so that the
# failing paths are seen as synthesis left them, with the scan flops in
open_stage 2_scan
read_sdc_strict $::env(SDC)
timing_settings

# GLOBAL PLACEMENT
global_placement -timing_driven -skip_io -density $place_density
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
detailed_placement
connect_supplies
if {[catch {check_placement -verbose} message]} { fail "placement: $message" }

# TIMING AT SS
estimate_parasitics -placement
report_slack_by_clock $build_dir/reports/3_measure_slack.rpt
report_design_area
save_stage 3_measure
