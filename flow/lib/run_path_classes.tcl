set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/$design/setup.tcl
source_hooks

if {![info exists ::env(STAGE)] || $::env(STAGE) eq ""} { fail "STAGE is not set" }
set stage $::env(STAGE)
# The clocks stay ideal and the wires are estimated from placement, which
# holds for a placed stage only.
if {![string match 3_* $stage]} { fail "stage $stage: only a placed stage (3_*) is timed here" }
if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
  set out_file $::env(OUT)
} else {
  set out_file $build_dir/reports/${stage}_path_classes.tsv
}
file mkdir [file dirname $out_file]
file delete $out_file

# TIMING AT SS
if {[catch {open_stage $stage SS} message]} { fail "cannot open $build_dir/$stage.odb: $message" }
if {[catch {read_sdc_strict $::env(SDC)} message]} { fail "cannot read $::env(SDC): $message" }
timing_settings
estimate_parasitics -placement

# FAILING ENDPOINTS
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} { fail "no clock clk in $::env(SDC)" }
set period [get_property $clock period]
set failing [find_timing_paths -path_group clk -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
set all_failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
set other_groups 0
foreach path_end $all_failing {
  if {[$path_end path_group_name] ne "clk" && [get_property $path_end slack] < 0} { incr other_groups }
}

# Cell delay ends at an output pin and wire delay at an input pin or an
# output port. The two outputs of a full adder (CON, then SN) are one stage.
# A register or macro start counts from its clock pin, so that its
# clock-to-output delay is in the data path. The timer gives only the
# output's arrival, so the launching edge is read from the start's tag
# ("clk ^" or "clk v").
proc path_line {path_end} {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  set points [get_property $path_end points]
  if {[llength $points] < 2} { fail "path to $endpoint has no points" }
  set first_pin [get_property [lindex $points 0] pin]
  set first_arrival [get_property [lindex $points 0] arrival]
  set cell 0.0
  set wire 0.0
  set stages 0
  set instances {}
  set last_cell ""
  if {[get_property $first_pin is_port]} {
    set start_time $first_arrival
  } else {
    set clock [get_property $path_end startpoint_clock]
    set tag " [[[$path_end path] start_path] tag] "
    set name [get_full_name $clock]
    if {[string first " $name ^ " $tag] >= 0} {
      set edge rise
    } elseif {[string first " $name v " $tag] >= 0} {
      set edge fall
    } else {
      fail "no launching edge of $name in the tag '$tag' of $startpoint"
    }
    set start_time [sta::time_sta_ui [expr {[$clock time $edge] + [$path_end source_clk_latency]}]]
    set cell [expr {$first_arrival - $start_time}]
    set last_cell [get_full_name [$first_pin instance]]
    lappend instances $last_cell
    incr stages
  }
  set previous $first_arrival
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {[get_property $pin is_port]} {
      set wire [expr {$wire + $step}]
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[lindex $instances end] ne $name} { lappend instances $name }
    if {[get_property $pin direction] eq "output"} {
      set cell [expr {$cell + $step}]
      if {$name ne $last_cell} { incr stages }
      set last_cell $name
    } else {
      set wire [expr {$wire + $step}]
    }
  }
  set data [expr {$previous - $start_time}]
  return [join [list $endpoint $startpoint [format %.1f [get_property $path_end slack]] [format %.1f $data] \
    [format %.1f $cell] [format %.1f $wire] $stages [join $instances " "]] "\t"]
}

# TABLE
if {[catch {open $out_file w} out]} { fail "cannot write $out_file: $out" }
puts $out "# block $design stage $stage corner SS clk [format %.2f $period] ps"
puts $out "# failing endpoints in other groups: $other_groups"
puts $out "# endpoint\tstartpoint\tslack\tdata\tcell\twire\tstages\tinstances"
set count 0
foreach path_end $failing {
  if {[get_property $path_end slack] >= 0} continue
  puts $out [path_line $path_end]
  incr count
}
puts $out "# end"
close $out
puts "PATH-CLASSES $design $stage: $count failing endpoints in clk, $other_groups in other groups, written to $out_file"
