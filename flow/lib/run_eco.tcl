set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set frozen_dir $::env(ECO_FROZEN)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/lib/clock_tree.tcl
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/clock.tcl
source_hooks
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/lib/eco_edit.tcl
source $::env(ECO_PATCH)

# FROZEN LAYOUT
read_physical
read_timing_corners {SS FF}
read_db $frozen_dir/6_final.odb
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
timing_settings
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

# An input port drives its own port buffer, and new loads go behind it.
proc port_source {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { fail "no port $name" }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1 && [is_buffer_master [[[lindex $loads 0] getInst] getMaster]]} {
    set out [[[lindex $loads 0] getInst] findITerm Y]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} { return [$out getNet] }
  }
  return $net
}

proc source_net {origin} {
  lassign $origin kind name pin
  switch $kind {
    net { return [new_net $name] }
    register - pin { return [pin_net [find_inst $name] $pin] }
    port { return [port_source $name] }
  }
  fail "unknown source $origin"
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  return [expr {![regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP)} [$master getName]]}]
}

# Gates that drive nothing any more are removed, and then their inputs' drivers.
proc sweep {nets} {
  set removed 0
  set pending [lmap net $nets { $net getName }]
  while {[llength $pending] > 0} {
    set net [$::block findNet [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [loads $net] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {![sweepable $inst]} continue
    set alive 0
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        if {[loads $other] > 0} { set alive 1 }
        lappend outputs [$other getName]
      }
      if {[$iterm isInputSignal]} {
        if {[llength [$other getBTerms]] > 0} { set alive 1 }
        lappend inputs [$other getName]
      }
    }
    if {$alive} continue
    lappend ::swept_cells [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    incr removed
    foreach name $outputs {
      set dead [$::block findNet $name]
      if {[llength [$dead getITerms]] == 0 && [llength [$dead getBTerms]] == 0} { odb::dbNet_destroy $dead }
    }
    lappend pending {*}$inputs
  }
  return $removed
}

# FILL
# The fill is taken out, so that the new cells can take its sites, and put
# back by the final step.
remove_fillers
global_route -start_incremental

# NETLIST EDIT
set touched {}
set new_insts {}
set swept_cells {}
foreach record $eco_cells {
  lassign $record name cell
  set master [$db findMaster $cell]
  if {$master eq "NULL"} { fail "no cell $cell" }
  lappend new_insts [odb::dbInst_create $block $master $name]
}
foreach record $eco_connections {
  lassign $record name pin origin
  set net [source_net $origin]
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { fail "$name has no pin $pin" }
  $iterm connect $net
  lappend touched [$net getName]
}

# ENDPOINTS
# Each changed register, macro or port input moves to its new cone. The old
# cone is then swept, and the wires of every net whose pins changed go.
set released {}
foreach record $eco_endpoints {
  lassign $record kind name pin origin
  set net [source_net $origin]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    set driver [leaf_driver $old]
    if {$driver ne "" && [is_buffer_master [[$driver getInst] getMaster]] && [loads $old] == 1} {
      set iterm [[$driver getInst] findITerm A]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    } else {
      $bterm disconnect
      $bterm connect $net
    }
  } else {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  lappend touched [$net getName]
  if {$old ne "NULL"} { lappend released $old }
}

# REMOVED REGISTERS
# A removed scan flop leaves its chain: the next link takes its scan input.
foreach name $eco_removed {
  set inst [find_inst $name]
  set scan_in [$inst findITerm SI]
  set previous [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set out [[$inst findITerm QN] getNet]
  if {$previous ne "NULL" && $out ne "NULL"} {
    foreach iterm [$out getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" || [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
        $iterm disconnect
        $iterm connect $previous
      }
    }
    foreach bterm [$out getBTerms] {
      $bterm disconnect
      $bterm connect $previous
    }
    lappend touched [$previous getName]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend released [$iterm getNet] }
  }
  lappend swept_cells [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}
set released_names [lmap net $released { $net getName }]
set removed_count [sweep $released]
puts "ECO [llength $new_insts] cells added, $removed_count swept, [llength $eco_removed] registers removed"

# PLACEMENT
# Every cell of the frozen layout stays locked until the route is done, so
# that neither the legalizer, nor repair, nor the router moves it. The new
# cells start in the spare region nearest to what they connect to.
proc spare_regions {def_file} {
  set regions {}
  set scale 1.0
  set in [open $def_file]
  while {[gets $in line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set scale [expr {double([ord::microns_to_dbu 1.0]) / $units}]
    }
    if {[regexp {PLACEMENT \+ PARTIAL \S+ RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
      lappend regions [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $scale)} }]
    }
  }
  close $in
  return $regions
}

proc nearest_in_regions {x y regions} {
  set best ""
  set best_distance 1e18
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set cx [expr {min(max($x, $x0), $x1)}]
    set cy [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best [list $cx $cy]
      set best_distance $distance
    }
  }
  return $best
}

set regions [spare_regions $frozen_dir/1_floorplan.def]
if {[llength $regions] == 0} { fail "the frozen floorplan has no spare region" }
puts "ECO [llength $regions] spare regions"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# Each new cell starts at the mean of its placed neighbours, found over a few
# rounds so that cells joined only to new cells follow them. Inputs on nets
# of more than 16 pins, such as clocks and resets, do not pull.
proc start_positions {insts regions} {
  set position {}
  foreach inst $insts {
    lassign [lindex $regions 0] x0 y0 x1 y1
    dict set position [$inst getName] [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $insts {
      set sx 0.0
      set sy 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        set pins [$net getITerms]
        if {[llength $pins] > 16 && [$iterm isInputSignal]} continue
        foreach other $pins {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {[dict exists $position [$neighbour getName]]} {
            lassign [dict get $position [$neighbour getName]] x y
          } else {
            lassign [$neighbour getLocation] x y
          }
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
          set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count > 0} { dict set position [$inst getName] [list [expr {$sx / $count}] [expr {$sy / $count}]] }
    }
  }
  return $position
}

proc place_new {insts regions} {
  set position [start_positions $insts $regions]
  foreach inst $insts {
    lassign [dict get $position [$inst getName]] x y
    lassign [nearest_in_regions $x $y $regions] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $insts {
    if {![$inst isPlaced]} { fail "[$inst getName] found no site" }
  }
}

place_new $new_insts $regions

# NEW REGISTER CLOCKS
# New flops are put in groups by place, no larger than the frozen tree's
# median leaf, and each group gets a leaf buffer of its own beside the
# nearest leaf of its clock, fed from the same net. Loading the existing
# leaves instead would clock their flops late and break hold into them.
proc sinks_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { incr count }
  }
  return $count
}

set groups {}
foreach record $eco_registers {
  lassign $record name cell clocks
  foreach {pin root} $clocks { dict lappend groups $root [list [find_inst $name] $pin] }
}
set clock_buffers {}
set leaf_index 0
dict for {root members} $groups {
  set bterm [$block findBTerm $root]
  set top [expr {$bterm ne "NULL" ? [$bterm getNet] : [[[find_inst $root] findITerm GCLK] getNet]}]
  set leaves [leaf_nets $top]
  if {[llength $leaves] == 0} { fail "no clock leaf below $root" }
  set sizes [lsort -integer [lmap leaf $leaves { sinks_of $leaf }]]
  set size [lindex $sizes [expr {[llength $sizes] / 2}]]
  set keyed {}
  foreach member $members {
    lassign [[lindex $member 0] getLocation] x y
    lappend keyed [list [expr {int($y / [dbu $scan_band])}] [expr {$x}] $member]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  for {set first 0} {$first < [llength $ordered]} {incr first $size} {
    set group [lrange $ordered $first [expr {$first + $size - 1}]]
    set cx 0
    set cy 0
    foreach member $group {
      lassign [[lindex $member 0] getLocation] x y
      set cx [expr {$cx + $x / [llength $group]}]
      set cy [expr {$cy + $y / [llength $group]}]
    }
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      set driver [leaf_driver $leaf]
      if {$driver eq ""} continue
      lassign [$driver getAvgXY] ok dx dy
      set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set sibling [$best getInst]
    set feed [[$sibling findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$sibling getMaster] eco_clock_buffer_$leaf_index]
    set net [odb::dbNet_create $block eco_clock_net_$leaf_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach member $group { [[lindex $member 0] findITerm [lindex $member 1]] connect $net }
    puts [format "ECO clock leaf %s: %d flops beside %s, fed from %s" [$net getName] [llength $group] \
      [$sibling getName] [$feed getName]]
    lappend clock_buffers $buffer
    lappend touched [$feed getName] [$net getName]
    incr leaf_index
  }
}
if {[llength $clock_buffers] > 0} {
  place_new $clock_buffers $regions
  lappend new_insts {*}$clock_buffers
}
connect_supplies
if {[catch {check_placement -verbose} message]} { fail "placement: $message" }

# REPAIR OF THE NEW LOGIC
# Only new cells and the nets whose pins changed may be repaired: every other
# cell and net is held with dont_touch meanwhile, and the frozen placement
# stays locked. A net that gained loads can break its slew limit, and a new
# path its hold.
estimate_parasitics -placement
set new_nets [get_nets eco_net_*]
set setup_slack [worst_through $new_nets max]
set hold_slack [worst_through $new_nets min]
set limits [limit_violations]
puts [format "ECO at placement: new paths setup %.1f ps, hold %.1f ps; %d limit violations" $setup_slack $hold_slack $limits]
if {$limits > 0 || $setup_slack < $setup_margin || $hold_slack < $hold_margin} {
  hold_frozen
  repair_design
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_cell_moves
  set added [release_frozen]
  puts "ECO repair added [llength $added] cells"
  if {[llength $added] > 0} {
    place_new $added $regions
    connect_supplies
  }
  estimate_parasitics -placement
  puts [format "ECO after repair: new paths setup %.1f ps, hold %.1f ps; %d limit violations" \
    [worst_through $new_nets max] [worst_through $new_nets min] [limit_violations]]
}

# ROUTING
# Only the nets whose pins changed lose their wires. The router keeps the
# others and routes the rest around them.
set rerouted {}
foreach name [lsort -unique [concat $touched $released_names]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted $name
}
global_route -end_incremental

lappend rerouted {*}[route_changed [list -output_drc $report_dir/5_route_drc.rpt -bottom_routing_layer \
  $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1]]

# REPAIR ON EXTRACTED WIRES
# As the frozen flow does after its route, on the new logic alone. The
# repair routes what it changes.
hold_frozen
repair_routed $hold_margin $platform_dir/rcx_patterns.rules
set added [release_frozen]
puts "ECO repair on extracted wires added [llength $added] cells"
connect_supplies

set out [open $report_dir/eco_nets.txt w]
foreach name [lsort -unique [concat $rerouted $touched]] { puts $out $name }
close $out
set out [open $report_dir/eco_cells.txt w]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $out [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y]]
}
close $out
set out [open $report_dir/eco_swept.txt w]
foreach cell $swept_cells { puts $out $cell }
close $out

# SCAN CHAINS
# The chains stay as stitched. A removed flop leaves its chain and its count,
# and new flops join none.
set in [open $frozen_dir/scan_chains.txt]
set chain_lines [split [string trimright [read $in]] "\n"]
close $in
set out [open $build_dir/scan_chains.txt w]
foreach line $chain_lines {
  if {[string match "chain *" $line]} {
    set header $line
    set members {}
    set dropped 0
  } elseif {$line eq "end"} {
    regexp {^(.* )(\d+)$} $header -> start length
    puts $out "$start[expr {$length - $dropped}]"
    foreach member $members { puts $out $member }
    puts $out end
  } elseif {$line in $eco_removed} {
    incr dropped
  } else {
    lappend members $line
  }
}
close $out

foreach name $locked { [$block findInst $name] setPlacementStatus PLACED }

# CHECKS
set violations [count_drc $report_dir/5_route_check.rpt]
puts "ROUTE $violations violations"
if {$violations > 0} { fail "$violations routing violations, see $report_dir/5_route_check.rpt" }
save_stage 5_2_route
