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

open_stage 5_1_grt {SS FF}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
timing_settings
use_extraction_rules $platform_dir/rcx_patterns.rules
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# LOOP CROSSINGS
# The ps_ and er_ buses and the step broadcast run flop to flop between the
# partitions in one cycle, and the gather bus from each lane to the top's
# flops beside the coordinator, through repeaters that the top's repair chose
# for slew alone. Weak ones on these long nets spend the slack that the
# partitions' port budgets leave to the top, so each becomes a BUFx4f.
set db [ord::get_db]
set block [ord::get_db_block]
set crossing_pins {ps_valid* ps_data* er_valid* er_kind* er_data* stp_* gt_valid gt_data*}
set strong_buffer BUFx4f_ASAP7_75t_R

proc repeater_cone {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {[dict exists $found [$inst getName]]} continue
      dict set found [$inst getName] $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return [dict values $found]
}

set repeaters {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    set crossing 0
    foreach pattern $crossing_pins { if {[string match $pattern $pin]} { set crossing 1 } }
    if {!$crossing} continue
    foreach buffer [repeater_cone [$iterm getNet]] { dict set repeaters [$buffer getName] $buffer }
  }
}

set resized 0
foreach buffer [dict values $repeaters] {
  set name [[$buffer getMaster] getName]
  if {![regexp {^BUFx(2|3|4)_ASAP7_75t_(R|L|SL)$} $name]} continue
  $buffer swapMaster [$db findMaster $strong_buffer]
  incr resized
}
puts "CROSSINGS [dict size $repeaters] repeaters on the loop crossings, $resized made $strong_buffer"

# REPAIR
global_route -start_incremental
detailed_placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
if {[catch {global_route -end_incremental} message]} { fail "global route after the crossings: $message" }
if {[catch {check_placement -verbose} message]} { fail "placement: $message" }

# REPORTS
estimate_parasitics -global_routing
report_slack_by_clock $report_dir/5_slack_crossings.rpt
report_hold_by_corner $report_dir/5_hold_crossings.rpt
report_design_area

save_stage 5_1_grt
