source [file join [file dirname [info script]] flat_design.tcl]

# REGISTER ARRIVALS
set out_file $out_dir/clock_${level}_${corner}_$SIGNOFF_MODE.tsv
set out [open $out_file w]
puts $out "# pin\tclock\tkind\tearly_ps\tlate_ps"
set missing 0
dict for {name pin} [register_clock_pins] {
  set kind [expr {[is_macro_pin $pin] ? "macro" : "flop"}]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    puts $out "$name\t-\t$kind\t-\t-"
    incr missing
    continue
  }
  foreach clock $clocks {
    set clock_name [get_full_name $clock]
    set times [rise_arrival $pin $clock_name]
    if {[llength $times] != 2} {
      puts $out "$name\t$clock_name\t$kind\t-\t-"
      incr missing
      continue
    }
    puts $out "$name\t$clock_name\t$kind\t[lindex $times 0]\t[lindex $times 1]"
  }
}
puts $out "# unannotated_loaded $unannotated_loaded unannotated_free $unannotated_free missing $missing"
puts $out "# end"
close $out
puts "FLAT-DONE $out_file"
