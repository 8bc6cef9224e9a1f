set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set plan [expr {$::env(METAL_PLAN) eq "1"}]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/lib/clock_tree.tcl
source $flow_dir/$design/setup.tcl
source_hooks
source $flow_dir/lib/eco_edit.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

# CHANGE FILE
set metal_new_nets {}
set metal_spare_pins {}
set metal_moved_loads {}
set metal_chain_inserts {}
if {![file exists $::env(METAL_CHANGE)]} { fail "no change file $::env(METAL_CHANGE)" }
source $::env(METAL_CHANGE)

# DATABASE
# The plan reads the start and makes the edit in memory, with wires
# estimated from the placement. The result is read with its extraction.
read_physical
define_corners $corner
read_timing $corner
if {![file exists $::env(METAL_DB)]} { fail "no database $::env(METAL_DB)" }
read_db $::env(METAL_DB)
set block [ord::get_db_block]
if {$plan} { source $flow_dir/lib/metal_edit.tcl }
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
timing_settings
set_propagated_clock [all_clocks]
if {$plan} {
  estimate_parasitics -placement
} else {
  read_spef $::env(METAL_SPEF)
}

# NEW PATHS
# Worst setup and hold through each output of a used spare and each moved
# load pin, with scan_en free so that shift paths count too.
proc plain_pin {name pin} {
  set found [get_pins -quiet "$name/$pin"]
  if {[llength $found] == 0} { set found [get_pins -quiet "[string map {\\[ [ \\] ]} $name]/$pin"] }
  if {[llength $found] == 0} { fail "no pin $name/$pin in the timing graph" }
  return $found
}

proc path_slack {pin kind} {
  set paths [find_timing_paths -through $pin -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} { return "unconstrained" }
  set path [lindex $paths 0]
  return [list [format %.1f [expr {[$path slack] * 1e12}]] [get_full_name [$path pin]]]
}

set through {}
foreach record $metal_spare_pins {
  lassign $record name pin -
  if {$pin in {Y QN}} { lappend through [list $name $pin] }
}
foreach record $metal_moved_loads {
  lassign $record name pin -
  lappend through [list $name $pin]
}

set label [expr {$plan ? "plan" : "final"}]
set out [open $report_dir/metal_paths_${label}_$corner.rpt w]
puts $out [format "%-36s %10s %10s  %s" through setup_ps hold_ps "setup endpoint / hold endpoint"]
set unconstrained 0
foreach record $through {
  lassign $record name pin
  set object [plain_pin $name $pin]
  set setup [path_slack $object max]
  set hold [path_slack $object min]
  if {$setup eq "unconstrained" || $hold eq "unconstrained"} { incr unconstrained }
  puts $out [format "%-36s %10s %10s  %s / %s" "$name/$pin" [lindex $setup 0] [lindex $hold 0] \
    [lindex $setup 1] [lindex $hold 1]]
}
close $out
puts "METAL paths $label $corner: [llength $through] pins, $unconstrained without a constrained path"
