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

# CHECKS OF THE CHANGE
# Every name must resolve before anything is edited, so that a wrong file
# leaves no partial change behind.
set spare_kinds {nand2 nor2 inv_a inv_b buf aoi21 oai21 xor2 ao22 flop}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [string map {\\[ [ \\] ]} $name]] }
  return $net
}

proc change_pin {record list} {
  if {[llength $record] != 3} { fail "$list: '$record' is not {cell pin net}" }
  lassign $record name pin -
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {\\[ [ \\] ]} $name]] }
  if {$inst eq "NULL"} { fail "$list: no cell $name in the start database" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "$list: $name ([[$inst getMaster] getName]) has no pin $pin" }
  if {[$iterm getSigType] in {POWER GROUND}} { fail "$list: $name/$pin is a supply pin" }
  return $iterm
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set new_names [dict create]
foreach name $metal_new_nets {
  if {[find_net $name] ne "NULL"} { fail "metal_new_nets: $name exists in the start database" }
  if {[dict exists $new_names $name]} { fail "metal_new_nets: $name is listed twice" }
  dict set new_names $name 0
}

set moves {}
set seen [dict create]
foreach list {metal_spare_pins metal_moved_loads} {
  foreach record [set $list] {
    set iterm [change_pin $record $list]
    set name [[$iterm getInst] getName]
    set target [lindex $record 2]
    if {[dict exists $seen [pin_name $iterm]]} { fail "$list: [pin_name $iterm] is changed twice" }
    dict set seen [pin_name $iterm] 1
    if {$list eq "metal_spare_pins"} {
      if {![regexp {^spare_(\d+)_(\w+)$} $name -> group kind] || $kind ni $spare_kinds} {
        fail "metal_spare_pins: [pin_name $iterm] is not a spare's pin"
      }
    } else {
      if {[regexp {^spare_\d+_} $name]} { fail "metal_moved_loads: [pin_name $iterm] belongs to a spare; list it in metal_spare_pins" }
      if {[$iterm getIoType] ne "INPUT"} { fail "metal_moved_loads: [pin_name $iterm] is not an input" }
    }
    if {[dict exists $new_names $target]} {
      dict incr new_names $target
    } else {
      set net [find_net $target]
      if {$net eq "NULL"} { fail "$list: no net $target in the start database, and it is not in metal_new_nets" }
      if {[$net getSigType] in {POWER GROUND}} { fail "$list: $target is a supply net" }
      set target [$net getName]
    }
    lappend moves [list $iterm $target]
  }
}
dict for {name uses} $new_names {
  if {$uses == 0} { fail "metal_new_nets: nothing joins $name" }
}

# NETLIST EDIT
# The spares and their tie nets are dont-touch, which odb also holds against
# reconnection, so each touched cell and net is released for the edit and
# held again after it.
global_route -start_incremental

dict for {name -} $new_names { odb::dbNet_create $block $name }
set held {}
foreach move $moves {
  lassign $move iterm target
  foreach object [list [$iterm getInst] [$iterm getNet] [$block findNet $target]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}

set changed_nets {}
set moved_pins {}
set touched_cells {}
foreach move $moves {
  lassign $move iterm target
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "(open)" : [$old getName]}]
  if {$old_name eq $target} { fail "[pin_name $iterm] is on $target already" }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend changed_nets $old_name
  }
  $iterm connect [$block findNet $target]
  lappend changed_nets $target
  lappend moved_pins [list [pin_name $iterm] $old_name $target]
  lappend touched_cells [[$iterm getInst] getName]
}
set changed_nets [lsort -unique $changed_nets]
set touched_cells [lsort -unique $touched_cells]
foreach object $held { $object setDoNotTouch 1 }

# CONNECTIVITY
# Each changed net needs exactly one driver once it has a load.
proc drivers_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {OUTPUT INOUT}} { lappend drivers [pin_name $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers [$bterm getName] }
  }
  return $drivers
}

set emptied {}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    lappend emptied $name
    continue
  }
  set drivers [drivers_of $net]
  if {[llength $drivers] > 1} { fail "net $name would have [llength $drivers] drivers: [join $drivers {, }]" }
  if {[llength $drivers] == 1} continue
  foreach iterm [$net getITerms] {
    if {[regexp {^spare_\d+_} [[$iterm getInst] getName]]} { fail "spare input [pin_name $iterm] would float on $name, which has no driver" }
  }
  if {[loads $net] > 0} { fail "net $name would have [loads $net] loads and no driver" }
}
foreach name $emptied {
  odb::dbNet_destroy [$block findNet $name]
  set changed_nets [lsearch -all -inline -not -exact $changed_nets $name]
}
puts "METAL [llength $moved_pins] pins moved, [llength $changed_nets] nets changed, [llength $touched_cells] cells touched"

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
