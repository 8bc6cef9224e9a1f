# LOADING
proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef $macro_lefs { read_lef $lef }
}

proc read_timing {corner} {
  global macro_libs
  foreach lib [corner_libs $corner] { read_liberty $lib }
  foreach lib [dict get $macro_libs $corner] { read_liberty $lib }
}

proc open_stage {name {corners SS}} {
  global build_dir
  read_physical
  if {[llength $corners] == 1} {
    read_timing $corners
  } else {
    read_timing_corners $corners
  }
  read_db $build_dir/$name.odb
}

# Every corner's cells and macros, each library tied to its own corner.
proc read_timing_corners {corners} {
  global macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    foreach lib [dict get $macro_libs $corner] { read_liberty -corner $corner $lib }
  }
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# STEP HOOKS
# Plain versions of the steps that a router may do better on its own. The
# hooks file can replace each of them.
proc keep_port_buffers {} {}

proc clock_tree_options {skew} {
  return {}
}

proc use_extraction_rules {file} {}

proc repair_routed {hold_margin rules} {}

proc source_hooks {} {
  if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
  }
}

proc fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# SUPPLIES
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# QUERIES
proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

proc ports_matching {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $pattern $name] && [lsearch -exact $found $name] < 0} { lappend group $name }
    }
    foreach name [lsort -dictionary $group] { lappend found $name }
  }
  return $found
}

# Standard-cell area with every flop counted at its scan twin's size.
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc scan_twin {name} {
  if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    return SDFH${drive}_ASAP7_75t_$vt
  }
  return ""
}

# CONSTRAINTS
# Any object that the SDC names but the netlist lacks fails the run.
proc read_sdc_strict {file} {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  set missing [regexp -all -inline -line {^.*not found.*$} $text]
  if {[llength $missing] > 0} { fail "constraints name missing objects: [join $missing {; }]" }
}

proc timing_settings {} {
  global platform_dir dont_use_cells setup_uncertainty derate_cells derate_macros typical_only_macros
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
  set_timing_derate -early [expr {1.0 - $derate_cells}]
  set_timing_derate -late [expr {1.0 + $derate_cells}]
  foreach macro $typical_only_macros {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells] == 0} continue
    set_timing_derate -cell_delay -early [expr {1.0 - $derate_macros}] $cells
    set_timing_derate -cell_delay -late [expr {1.0 + $derate_macros}] $cells
  }
}

# REPORTS
proc report_slack_by_clock {file} {
  set out [open $file w]
  foreach clock [get_clocks *] {
    set name [get_property $clock full_name]
    set wns 1e9
    set tns 0.0
    set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      set wns [expr {min($wns, $slack)}]
      if {$slack < 0} { set tns [expr {$tns + $slack}] }
    }
    set line [format "SLACK %-10s wns %9.1f ps  tns %11.1f ps  endpoints %d" $name $wns $tns [llength $paths]]
    puts $line
    puts $out $line
  }
  close $out
}

proc capture_report {command} {
  with_output_to_variable text $command
  return $text
}

# Violations in the checker's report, or a failure if it wrote none.
proc count_drc {file} {
  file delete $file
  drt::check_drc -output_file $file
  if {![file exists $file]} { fail "no report from the design rule check" }
  set in [open $file]
  set count [llength [regexp -all -inline -line {^violation type} [read $in]]]
  close $in
  return $count
}

proc check_grid {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "$net grid: $message" }
  }
}
