source [file join [file dirname [info script]] flat_design.tcl]

# Earliest change at each stream output, and the latest clock arrival at the
# top's flops, both from the edge at the clk pin.
set out [open $out_dir/neighbor_$corner.tsv w]
foreach port [get_ports {ch_ready wt_valid wt_last wt_data[*]}] {
  set name [get_full_name $port]
  set paths [find_timing_paths -to $port -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} { flat_fail "no path to $name" }
  puts $out [format "output\t%s\t%.1f" $name [get_property [lindex $paths 0] arrival]]
}
close $out
puts "FLAT-DONE"
