# The top is read with the partitions' views as they are handed off, not
# with the ones its layout was built from.
proc use_partition_views {} {
  global macro_lefs macro_libs
  if {![info exists ::env(PARTITION_VIEWS)] || $::env(PARTITION_VIEWS) eq ""} return
  set macro_lefs {}
  set macro_libs {}
  foreach dir $::env(PARTITION_VIEWS) {
    set name [file tail $dir]
    lappend macro_lefs $dir/$name.lef
    foreach corner {SS TT FF} { dict lappend macro_libs $corner $dir/${name}_$corner.lib }
  }
}

proc handoff_file {suffix} {
  global design
  return $::env(HANDOFF_OUT)/$design$suffix
}
