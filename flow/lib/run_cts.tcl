set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/lib/clock_tree.tcl
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/clock.tcl
source_hooks
if {[info exists ::env(TREE_TARGET)] && $::env(TREE_TARGET) ne ""} {
  set tree_target $::env(TREE_TARGET)
}
if {[info exists ::env(DELAY_BUFFERS)] && $::env(DELAY_BUFFERS) ne ""} {
  set delay_buffers $::env(DELAY_BUFFERS)
}
set report_dir $build_dir/reports
file mkdir $report_dir

open_stage 3_place {SS FF}
read_sdc_strict $::env(SDC)
timing_settings
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
# Every port that switches gets a buffer of its own, which later repairs keep.
keep_port_buffers
buffer_ports -inputs -outputs
detailed_placement

# TREE
set detached [detach_macro_clocks $sram_masters]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[clock_tree_options $tree_skew]
set macro_gate_cell [expr {[info exists ::env(MACRO_GATE_CELL)] ? $::env(MACRO_GATE_CELL) : ""}]
set macro_buffers [attach_macro_clocks $detached $macro_clock_buffer $macro_gate_cell]
connect_supplies

# INSERTION
# From here on the estimates use the extraction rules, so that the root delay
# and the macro buffers are set against what the routed tree will show.
use_extraction_rules $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {$delay_limit > 0} {
  foreach clock [clock_names] {
    pad_clock_root $clock $tree_target $delay_buffers SS $delay_limit
  }
}
detailed_placement
connect_supplies
foreach clock [clock_names] {
  level_macro_clocks $macro_buffers $clock SS $macro_tolerance
}

# CONSTRAINTS
# Read again now that the tree stands, so that port budgets count from the
# registers' mean arrival.
read_sdc $::env(SDC)
timing_settings
use_extraction_rules $platform_dir/rcx_patterns.rules
estimate_parasitics -placement
report_clock_figures [clock_names] $report_dir/4_tree_built.rpt

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies

# CHECKS
if {[catch {check_placement -verbose} message]} { fail "placement: $message" }

# REPORTS
estimate_parasitics -placement
report_clock_figures [clock_names] $report_dir/4_tree.rpt
report_slack_by_clock $report_dir/4_slack.rpt
report_hold_by_corner $report_dir/4_hold.rpt
report_design_area

save_stage 4_cts
write_def $build_dir/4_cts.def
