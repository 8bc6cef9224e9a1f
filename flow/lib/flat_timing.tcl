source [file join [file dirname [info script]] flat_design.tcl]
set tag ${corner}_$SIGNOFF_MODE
set path_count 20

# SLACK
set out [open $out_dir/timing_$tag.txt w]
puts $out "FIGURE setup_wns [worst_slack -max]"
puts $out "FIGURE setup_tns [total_negative_slack -max]"
puts $out "FIGURE hold_wns [worst_slack -min]"
puts $out "FIGURE hold_tns [total_negative_slack -min]"
# Failing endpoints of every path group, the asynchronous and the bounded ones
# included, counted by the clock at the endpoint
foreach {side delay} {setup max hold min} {
  set groups {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    # An unclocked endpoint (a bounded path) has no clock object.
    if {[catch {get_full_name [get_property $path endpoint_clock]} clock] || $clock eq ""} { set clock unclocked }
    dict incr groups $clock
  }
  puts $out "FIGURE ${side}_endpoints_failing [tcl::mathop::+ 0 {*}[dict values $groups]]"
  dict for {group count} $groups { puts $out "GROUP $side $group $count" }
}
puts $out "FIGURE unannotated_loaded $unannotated_loaded"
close $out

report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out_dir/paths_setup_$tag.rpt
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out_dir/paths_hold_$tag.rpt

# PARTITION PORTS
# Each port is measured at the cells just inside it: the loads of an input
# and the driver of an output. Arrivals are the latest of either edge for each
# launching clock, the slack is the worst through those cells.
proc clock_arrivals {pin} {
  with_output_to_variable text {report_arrival -digits 3 [get_full_name $pin]}
  set found {}
  # A transition that the edge does not reach prints as ---:---.
  foreach {all clock rise fall} [regexp -all -inline {\((\S+) [\^v]\) r (\S+) f (\S+)} $text] {
    foreach pair [list $rise $fall] {
      if {![regexp {^(\S+):(-?[0-9][0-9.]*)$} $pair -> early late]} continue
      if {![dict exists $found $clock] || [dict get $found $clock] < $late} { dict set found $clock $late }
    }
  }
  return $found
}

if {$level eq "zfp_top"} {
  set out [open $out_dir/ports_$tag.tsv w]
  puts $out "# instance\tport\tdirection\tclock\tlate_ps\tslack_ps\tcells"
  foreach {instance module} $partition_instances {
    foreach hier_pin [get_pins $instance/*] {
      set port [string range [get_full_name $hier_pin] [string length $instance/] end]
      set direction [get_property $hier_pin direction]
      set net [get_nets -quiet $instance/$port]
      if {$net eq ""} {
        puts $out "$instance\t$port\t$direction\t-\t-\t-\tno_net"
        continue
      }
      set cells {}
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical]} continue
        if {($direction eq "input") == ([get_property $pin direction] eq "input")} { lappend cells $pin }
      }
      if {[llength $cells] == 0} {
        puts $out "$instance\t$port\t$direction\t-\t-\t-\tno_cell"
        continue
      }
      set latest {}
      set slack ""
      foreach pin $cells {
        dict for {clock late} [clock_arrivals $pin] {
          if {![dict exists $latest $clock] || [dict get $latest $clock] < $late} { dict set latest $clock $late }
        }
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack] && ($slack eq "" || $pin_slack < $slack)} { set slack $pin_slack }
      }
      if {$slack eq ""} { set slack - }
      set names [join [lmap pin $cells { get_full_name $pin }] ,]
      if {[dict size $latest] == 0} {
        puts $out "$instance\t$port\t$direction\t-\t-\t$slack\t$names"
      }
      dict for {clock late} $latest {
        puts $out "$instance\t$port\t$direction\t$clock\t$late\t$slack\t$names"
      }
    }
  }

  # Mean flop arrival of each partition, the reference of its port budgets
  foreach {instance module} $partition_instances {
    foreach clock {clk ring_clk} {
      set sum 0.0
      set count 0
      foreach pin [all_registers -clock_pins] {
        if {![string match $instance/* [get_full_name $pin]] || [is_macro_pin $pin]} continue
        set times [rise_arrival $pin $clock]
        if {[llength $times] != 2} continue
        set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2.0}]
        incr count
      }
      if {$count == 0} {
        puts $out "# mean $instance $clock - 0"
      } else {
        puts $out "# mean $instance $clock [expr {$sum / $count}] $count"
      }
    }
  }
  foreach clock [all_clocks] {
    puts $out "# period [get_full_name $clock] [get_property $clock period]"
  }
  puts $out "# end"
  close $out
}
puts "FLAT-DONE $out_dir/timing_$tag.txt"
