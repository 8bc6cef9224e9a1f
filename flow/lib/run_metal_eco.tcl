set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/$design/setup.tcl
source_hooks
source $flow_dir/lib/eco_edit.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

# CHANGE FILE
set metal_new_nets {}
set metal_spare_pins {}
set metal_moved_loads {}
set metal_chain_inserts {}
if {![file exists $::env(METAL_CHANGE)]} { fail "no change file $::env(METAL_CHANGE)" }
source $::env(METAL_CHANGE)
if {[llength $metal_spare_pins] + [llength $metal_moved_loads] == 0} { fail "$::env(METAL_CHANGE) makes no connection" }

# START DATABASE
if {![file exists $::env(METAL_START)]} { fail "no start database $::env(METAL_START)" }
read_physical
read_timing SS
read_db $::env(METAL_START)
set block [ord::get_db_block]

proc wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire count] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc placement_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set start_places [dict create]
foreach inst [$block getInsts] { dict set start_places [$inst getName] [placement_key $inst] }
set start_wires [dict create]
foreach net [$block getNets] { dict set start_wires [$net getName] [wire_key $net] }

# CHANGE AND NETLIST EDIT
# The router's incremental mode records what the edit touches.
global_route -start_incremental
source $flow_dir/lib/metal_edit.tcl

# CHAIN FILE
if {[info exists ::env(METAL_CHAINS)]} {
  if {[llength $chain_lines] == 0} {
    set handle [open $::env(METAL_CHAINS)]
    set chain_lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
  }
  set out [open $build_dir/scan_chains.txt w]
  puts $out [join $chain_lines "\n"]
  close $out
}

# ROUTING
# Only the changed nets lose their wires. No cell is placed or legalized, and
# the fill stays where the start had it.
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set again [route_changed [list -output_drc $report_dir/metal_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1]]

set violations [count_drc $report_dir/metal_route_check.rpt]
puts "METAL $violations routing violations"
if {$violations > 0} { fail "$violations routing violations, see $report_dir/metal_route_check.rpt" }

# BASE LAYERS
set differences {}
dict for {name key} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend differences "$name removed"
  } elseif {[placement_key $inst] ne $key} {
    lappend differences "$name was $key, is [placement_key $inst]"
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} { lappend differences "[$inst getName] added" }
}
if {[llength $differences] > 0} { fail "the base layers changed: [join [lrange $differences 0 9] {; }]" }

set rewired {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $changed_nets} continue
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_key $net]} { lappend rewired $name }
}

# OUTPUTS
# As the final step: database, DEF and netlist ahead of extraction.
save_stage 6_final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# REPORT
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} { incr fill }
}
set out [open $report_dir/metal_eco.rpt w]
puts $out "start    $::env(METAL_START)"
puts $out "change   $::env(METAL_CHANGE)"
puts $out ""
puts $out "pins moved ([llength $moved_pins])"
foreach record $moved_pins { puts $out [format "  %-40s %s -> %s" {*}$record] }
puts $out "new nets ([llength $metal_new_nets]): [join $metal_new_nets { }]"
puts $out "cells touched ([llength $touched_cells]): [join $touched_cells { }]"
puts $out "nets rewired ([llength $changed_nets]): [join $changed_nets { }]"
if {[llength $emptied] > 0} { puts $out "nets left without pins and removed: [join $emptied { }]" }
puts $out "nets taken off again after DRT-1231 ([llength $again]): [join $again { }]"
puts $out "other nets whose wires the router changed ([llength $rewired]): [join [lrange $rewired 0 49] { }]"
puts $out ""
puts $out "routing violations $violations"
puts $out "cells [dict size $start_places] as at the start, fill $fill; every master, place, orientation and status equal"
close $out
puts "METAL [llength $rewired] other nets rewired by the router, [llength $again] after DRT-1231"

# SPARE LIST
# The level's list again, each spare marked used when the change wired it
# in, so that a later fix takes only the free ones.
if {[info exists ::env(METAL_SPARES)]} {
  if {![file exists $::env(METAL_SPARES)]} { fail "no spare list $::env(METAL_SPARES)" }
  set handle [open $::env(METAL_SPARES)]
  set spare_lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set listed {}
  set out [open $report_dir/spares.txt w]
  foreach line $spare_lines {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 8} { fail "$::env(METAL_SPARES): '$line' is not a spare list line" }
    set name [lindex $words 0]
    set mark [expr {$name in $touched_cells ? "used" : "free"}]
    if {[llength $words] == 9 && [lindex $words 8] eq "used"} { set mark used }
    if {$mark eq "used"} { lappend listed $name }
    puts $out [join [concat [lrange $words 0 7] $mark]]
  }
  close $out
  foreach name $touched_cells {
    if {[regexp {^spare_\d+_} $name] && $name ni $listed} { fail "$name is used but not on $::env(METAL_SPARES)" }
  }
  set out [open $report_dir/metal_eco.rpt a]
  puts $out "spares used ([llength $listed]): [join $listed { }]"
  close $out
  puts "METAL [llength $listed] spares used, [expr {[llength $spare_lines] - [llength $listed]}] listed free or tie"
}
