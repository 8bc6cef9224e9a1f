set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set mode $::env(SIGNOFF_MODE)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/lib/handoff.tcl
source $flow_dir/$design/setup.tcl
use_partition_views

# The netlist, parasitics and constraints as they are handed off, without
# the database or the project's constraint scripts.
read_physical
read_timing_corners {SS TT FF}
read_verilog [handoff_file .v]
link_design $design

foreach corner {SS TT FF} {
  utl::teeStringBegin
  read_spef -corner $corner [handoff_file _$corner.spef]
  set text [utl::teeStringEnd]
  set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^]]*\] \S+\.spef: .*$} $text]
  if {[llength $faults] > 0} { fail "$corner parasitics: [join [lrange $faults 0 4] {; }]" }
}

# Only drivers without a load may lack parasitics.
set text [capture_report {report_parasitic_annotation -report_unannotated}]
foreach {line name} [regexp -all -inline -line {^ +(\S+)$} $text] {
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == input"]
  if {[llength $loads] > 0} { fail "$name drives [llength $loads] pins but has no parasitics" }
}
read_sdc_strict [handoff_file _$mode.sdc]

# SLACK BY CORNER
set out [open $::env(CHECK_REPORT) w]
foreach corner {SS TT FF} {
  set line [format "SLACK %-5s %s  setup %8.1f ps  hold %8.1f ps" $mode $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  puts $line
  puts $out $line
}
close $out
