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

# EARLY MACRO GATES
# The tree stage feeds a macro's clock gate from a tree level, so a gate can
# land up to a level's delay before the flops' mean. One that lands earlier
# than the tolerance gets a delay cell in front of its clock pin, the cell
# that lands it nearest the mean.
proc macro_arrival {gate clock corner} {
  set pins [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] } else continue
  }]
  return [lindex [latency_figures $pins $clock $corner] 1]
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && ![is_clock_pin $iterm]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set gate [macro_clock_gate $net]
    if {$gate ne "" && $gate ni $gates} { lappend gates $gate }
  }
}

set trimmed 0
foreach clock [clock_names] {
  lassign [clock_sinks $clock] flops macros
  estimate_parasitics -placement
  set mean [lindex [latency_figures $flops $clock SS] 1]
  foreach gate $gates {
    set arrival [macro_arrival $gate $clock SS]
    if {$arrival eq "" || $mean - $arrival <= $macro_tolerance} continue
    set clock_pin [$gate findITerm CLK]
    lassign [$clock_pin getAvgXY] ok x y
    regsub -all {[^A-Za-z0-9_]+} [$gate getName] _ name
    set buffer [insert_buffer -buffer_cell [lindex $delay_buffers 0] -load_pins [list [$gate getName]/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${name}_trim \
      -net_name ${name}_trim]
    set inst [$block findInst [get_full_name $buffer]]
    set best [[$inst getMaster] getName]
    estimate_parasitics -placement
    set landed [macro_arrival $gate $clock SS]
    foreach cell $delay_buffers {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial [macro_arrival $gate $clock SS]
      if {abs($trial - $mean) < abs($landed - $mean)} {
        set best $cell
        set landed $trial
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    puts [format "CLOCK %s: %.1f ps before the flops' mean, %.1f after a %s" [$gate getName] \
      [expr {$mean - $arrival}] [expr {$landed - $mean}] $best]
    incr trimmed
  }
}
puts "CLOCK $trimmed macro gates trimmed"

# The database is written again only when a gate moved, so that a level
# without an early gate keeps its tree stage as it was.
if {$trimmed > 0} {
  detailed_placement
  connect_supplies
  if {[catch {check_placement -verbose} message]} { fail "placement: $message" }
  estimate_parasitics -placement
  report_clock_figures [clock_names] $report_dir/4_tree_trimmed.rpt
  save_stage 4_cts
  write_def $build_dir/4_cts.def
}
