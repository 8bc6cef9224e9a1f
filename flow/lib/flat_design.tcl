set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set project_root [file dirname $flow_dir]
source $flow_dir/lib/platform.tcl

# SETTINGS
# FLAT_LEVEL zfp_top reads every level flat, a partition name reads that
# partition alone. FLAT_NETLISTS holds the final netlists without fill and taps.
foreach name {FLAT_LEVEL FLAT_BUILD FLAT_NETLISTS CORNER SIGNOFF_MODE FLAT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT-FAIL: $name is not set"
    exit 1
  }
}
set level $::env(FLAT_LEVEL)
set level_build [file normalize $::env(FLAT_BUILD)]
set netlist_dir [file normalize $::env(FLAT_NETLISTS)]
set corner $::env(CORNER)
set SIGNOFF_MODE $::env(SIGNOFF_MODE)
set out_dir [file normalize $::env(FLAT_OUT)]
file mkdir $out_dir

set partition_instances {
  u_lane0 zfp_lane u_lane1 zfp_lane u_lane2 zfp_lane u_lane3 zfp_lane u_coord zfp_coord
}

proc flat_fail {message} {
  puts "FLAT-FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} { flat_fail "cannot read $path" }
  return $path
}

# MACRO VIEWS
# Each partition's setup names its SRAM views. Its other settings are not used.
set flat_macro_lefs {}
set flat_macro_libs {}
foreach partition {zfp_lane zfp_coord} {
  if {$level ne "zfp_top" && $level ne $partition} continue
  set build_dir $level_build/$partition
  source $flow_dir/$partition/setup.tcl
  lappend flat_macro_lefs {*}$macro_lefs
  lappend flat_macro_libs {*}[dict get $macro_libs $corner]
}

# LIBRARIES
foreach lib [corner_libs $corner] { read_liberty [need_file $lib] }
foreach lib $flat_macro_libs { read_liberty [need_file $lib] }
# The OpenROAD database needs the cells' LEF to link; plain OpenSTA does not.
if {[info commands read_lef] ne ""} {
  read_lef [need_file $tech_lef]
  foreach lef $cell_lefs { read_lef [need_file $lef] }
  foreach lef $flat_macro_lefs { read_lef [need_file $lef] }
}

# NETLISTS AND PARASITICS
if {$level eq "zfp_top"} {
  foreach module {zfp_lane zfp_coord zfp_top} { read_verilog [need_file $netlist_dir/$module.v] }
  # The database keeps the partitions as modules only with -hier, which
  # read_spef -path needs. OpenSTA keeps them in any case.
  if {[info commands read_lef] ne ""} {
    link_design -hier zfp_top
  } else {
    link_design zfp_top
  }
  read_spef [need_file $level_build/zfp_top/final.spef]
  foreach {instance module} $partition_instances {
    read_spef -path $instance [need_file $level_build/$module/final.spef]
  }
} else {
  read_verilog [need_file $netlist_dir/$level.v]
  link_design $level
  read_spef [need_file $level_build/$level/final.spef]
}

# Drivers without parasitics that drive something are a reading fault. Unused
# outputs (carry-outs, spare SRAM bits) have no net in the SPEF and are fine.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated_loaded 0
set unannotated_free 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { flat_fail "unparsed annotation line '$line'" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated_loaded
    puts "FLAT-UNANNOTATED $name"
  } else {
    incr unannotated_free
  }
}

# PORT REFERENCE
# The top's port budgets count from the mean clock arrival at its registers.
# In the top's own timing, as in its sign-off, the partitions are macros and
# their flops are no registers, but read flat they are, and they arrive later
# than the top's own. The top's constraints therefore take their reference
# from this procedure when it exists: the top's own rising-edge flop nearest
# their mean arrival, midway between early and late, at this corner.
proc flat_port_reference {clock} {
  global partition_instances
  set_propagated_clock [all_clocks]
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $partition_instances [lindex [split $name /] 0]]} continue
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    with_output_to_variable text {report_arrival -digits 3 $name}
    if {![regexp "\\($clock \\^\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*) " $text -> early late]} {
      flat_fail "no rising arrival of $clock at $name"
    }
    dict set times $name [list $pin [expr {($early + $late) / 2.0}]]
  }
  if {[dict size $times] == 0} { flat_fail "no register of the top on $clock" }
  set mean [expr {[tcl::mathop::+ {*}[lmap {name entry} $times { lindex $entry 1 }]] / [dict size $times]}]
  set best ""
  dict for {name entry} [lsort -stride 2 -index 0 $times] {
    set gap [expr {abs([lindex $entry 1] - $mean)}]
    if {$best eq "" || $gap < $best_gap} {
      set best [lindex $entry 0]
      set best_gap $gap
    }
  }
  puts [format "FLAT-REFERENCE %s mean %.1f ps over %d flops of the top, %s" $clock $mean [dict size $times] \
    [get_full_name $best]]
  return [list -clock $clock -reference_pin $best]
}

# CONSTRAINTS
# Read from the project root after the tree, as sign-off reads them.
set ::clock_tree_built 1
if {$level eq "zfp_top"} { set ::env(FLAT_REFERENCE) 1 }
set sdc_file $project_root/constraints/$level.sdc
# A speed grade's partitions read their own copies
if {$level ne "zfp_top" && [info exists ::env(FLAT_SDC_DIR)] && $::env(FLAT_SDC_DIR) ne ""} {
  set sdc_file [file join $project_root $::env(FLAT_SDC_DIR) $level.sdc]
}
# A top with constraints of its own, such as the compact top's
if {$level eq "zfp_top" && [info exists ::env(FLAT_TOP_SDC)] && $::env(FLAT_TOP_SDC) ne ""} {
  set sdc_file [file join $project_root $::env(FLAT_TOP_SDC)]
}
set here [pwd]
cd $project_root
read_sdc [need_file $sdc_file]
cd $here
set_propagated_clock [all_clocks]

# QUERIES
# Early and late arrival in ps of the rising transition that the clock's
# rising edge brings to a pin, or an empty list if it brings none.
proc rise_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 [get_full_name $pin]}
  if {[regexp "\\($clock \\^\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*) " $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Register clock pins of flops and SRAMs. all_registers gives only one clock
# pin of the register files, so every macro pin that Liberty marks as a clock
# is added.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] { dict set pins [get_full_name $pin] $pin }
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"] {
    set master [get_property $cell ref_name]
    foreach pin [get_pins -of_objects $cell] {
      set lib_pin [get_lib_pins -quiet */$master/[get_property $pin lib_pin_name]]
      if {$lib_pin ne "" && [get_property [lindex $lib_pin 0] is_clock]} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return $pins
}

proc is_macro_pin {pin} {
  string match fake* [get_property [get_cells -of_objects $pin] ref_name]
}
