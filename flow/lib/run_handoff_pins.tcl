set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/lib/handoff.tcl

# LEF PINS
read_lef $tech_lef
read_lef [handoff_file .lef]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { fail "the LEF holds no macro $design" }
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  lappend lef_pins [list [$mterm getName] [string tolower [$mterm getIoType]]]
}
set lef_pins [lsort $lef_pins]

# LIBERTY PINS BY CORNER
set out [open $::env(CHECK_REPORT) w]
foreach corner {SS TT FF} {
  read_liberty [handoff_file _$corner.lib]
  set lib_pins {}
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    lappend lib_pins [list [get_name $pin] [get_property $pin direction]]
  }
  set lib_pins [lsort $lib_pins]
  if {$lib_pins ne $lef_pins} {
    set only_lef [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
    set only_lib [lmap pin $lib_pins { if {$pin in $lef_pins} continue; set pin }]
    fail "$corner Liberty and LEF differ: LEF only [lrange $only_lef 0 9], Liberty only [lrange $only_lib 0 9]"
  }
  set line "PINS $design $corner: [llength $lib_pins] signal pins, the same names and directions as the LEF"
  puts $line
  puts $out $line
}
close $out
