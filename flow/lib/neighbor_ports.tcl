source [file join [file dirname [info script]] flat_design.tcl]

# Earliest change at each stream output, both from the edge at the clk pin;
# and for each stream input, the latest delay from the port to its register
# with the time by which the register needs it.
set out [open $out_dir/neighbor_$corner.tsv w]
foreach port [get_ports {ch_ready wt_valid wt_last wt_data[*]}] {
  set name [get_full_name $port]
  set paths [find_timing_paths -to $port -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} { flat_fail "no path to $name" }
  puts $out [format "output\t%s\t%.1f" $name [get_property [lindex $paths 0] arrival]]
}
foreach port [get_ports {ch_valid ch_last ch_data[*] wt_ready}] {
  set name [get_full_name $port]
  set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} { flat_fail "no path from $name" }
  set path [lindex $paths 0]
  set points [get_property $path points]
  if {[llength $points] < 2} { flat_fail "no points on the path from $name" }
  set at_port [get_property [lindex $points 0] arrival]
  set inside [expr {[get_property $path arrival] - $at_port}]
  puts $out [format "input\t%s\t%.1f\t%.1f" $name $inside [get_property $path required]]
}
close $out
puts "FLAT-DONE"
