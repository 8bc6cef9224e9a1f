set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/lib/clock_tree.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/clock.tcl
source_hooks
source $flow_dir/lib/eco_edit.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

# START DATABASE
read_physical
read_timing_corners {SS FF}
read_db $::env(SPARE_START)
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
timing_settings
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]

# Every cell of the start database stays locked until the route is done.
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set new_insts {}
set touched {}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# SCAN TWINS
# Flops that still lack a scan twin are the ECO's. Each is replaced by its
# twin under the same name and nets, and starts at its old place.
set swapped {}
if {[info exists ::env(SPARE_STITCH)] && $::env(SPARE_STITCH) == 1} {
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set nets {}
    foreach term {D CLK QN} { dict set nets $term [[$inst findITerm $term] getNet] }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {term net} $nets {
      if {$net eq "NULL"} continue
      [$new findITerm $term] connect $net
      lappend touched [$net getName]
    }
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    lappend swapped $new
    lappend new_insts $new
  }
  puts "SPARE [llength $swapped] flops swapped to their scan twins"
  if {[llength $swapped] == 0} { fail "no flop without a scan twin to stitch" }
}

# Cells that an earlier change added may be resized and moved by the
# first repair, since the frozen layout never held them. They stay locked
# otherwise. The swapped flops are new cells already.
set opened {}
if {[info exists ::env(SPARE_OPEN)]} {
  set in [open $::env(SPARE_OPEN)]
  foreach line [split [string trim [read $in]] "\n"] {
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "LOCKED"} continue
    lappend opened $inst
  }
  close $in
  puts "SPARE [llength $opened] cells of the earlier change open to repair"
}

# SPARE GROUPS
# Group centres are chosen by farthest-point selection over the placed
# cells, so that they follow the logic and never fall on a macro. Selection
# stops once the count is reached and no cell is farther than the radius.
set spare_kinds {
  nand2 NAND2x1 nor2 NOR2x1 inv_a INVx1 inv_b INVx1 buf BUFx2
  aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x1 ao22 AO22x1 flop SDFHx1
}
set spare_fraction $::env(SPARE_FRACTION)
set spare_radius [dbu $::env(SPARE_RADIUS)]

set xs {}
set ys {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  lassign [center_of $inst] x y
  lappend xs $x
  lappend ys $y
}
set placed [llength $xs]
set groups_needed [expr {int(ceil($spare_fraction * $placed / ([llength $spare_kinds] / 2)))}]

set sx 0.0
set sy 0.0
foreach x $xs y $ys {
  set sx [expr {$sx + $x}]
  set sy [expr {$sy + $y}]
}
set cx [expr {$sx / $placed}]
set cy [expr {$sy / $placed}]
set nearest {}
foreach x $xs y $ys { lappend nearest [expr {hypot($x - $cx, $y - $cy)}] }
set first [lindex [lsort -real -indices $nearest] 0]
set centers [list [list [lindex $xs $first] [lindex $ys $first]]]
set nearest {}
foreach x $xs y $ys { lappend nearest [expr {hypot($x - [lindex $centers 0 0], $y - [lindex $centers 0 1])}] }
while 1 {
  set far [lindex [lsort -real -decreasing -indices $nearest] 0]
  set reach [lindex $nearest $far]
  if {[llength $centers] >= $groups_needed && $reach <= $spare_radius} break
  set fx [lindex $xs $far]
  set fy [lindex $ys $far]
  lappend centers [list $fx $fy]
  set updated {}
  foreach x $xs y $ys distance $nearest { lappend updated [expr {min($distance, hypot($x - $fx, $y - $fy))}] }
  set nearest $updated
}
puts [format "SPARE %d placed cells, %d groups (%d for the count), every cell within %.1f um of a centre" \
  $placed [llength $centers] $groups_needed [ord::dbu_to_microns [expr {round($reach)}]]]

set spares {}
set tie_nets {}
set group 0
foreach center $centers {
  lassign $center x y
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  lappend tie_nets $low
  set members [list $tie]
  foreach {kind cell} $spare_kinds {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} { fail "no cell $cell" }
    set spare [odb::dbInst_create $block $master spare_${group}_$kind]
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    lappend members $spare
  }
  foreach spare $members {
    $spare setLocation [expr {int($x - [[$spare getMaster] getWidth] / 2)}] [expr {int($y)}]
    $spare setPlacementStatus PLACED
    lappend spares [list $spare $group $x $y]
  }
  incr group
}

# PLACEMENT
# Only the spares and the swapped flops are legalized, onto the free sites
# nearest to where they start.
detailed_placement
foreach record $spares {
  if {![[lindex $record 0] isPlaced]} { fail "[[lindex $record 0] getName] found no site" }
}
foreach inst $swapped {
  if {![$inst isPlaced]} { fail "[$inst getName] found no site" }
}
connect_supplies
if {[catch {check_placement -verbose} message]} { fail "placement: $message" }

# STITCHING
# The swapped flops join the chain of their clock as one segment, spliced
# into the link that it lengthens least. Each takes its scan enable from the
# nearest flop already on a chain.
proc chain_file {path} {
  set in [open $path]
  set chains {}
  set members {}
  foreach line [split [string trimright [read $in]] "\n"] {
    if {[string match "chain *" $line]} {
      set header $line
      set members {}
    } elseif {$line eq "end"} {
      lappend chains [list $header $members]
    } else {
      lappend members $line
    }
  }
  close $in
  return $chains
}

proc write_chains {path chains} {
  set out [open $path w]
  foreach chain $chains {
    lassign $chain header members
    puts $out $header
    foreach member $members { puts $out $member }
    puts $out end
  }
  close $out
}

proc manhattan {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set chains [chain_file $::env(SPARE_CHAINS)]
set scan_enable_loads 8
if {[llength $swapped] > 0} {
  set roots [lsort -unique [lmap inst $swapped { clock_root [$inst findITerm CLK] }]]
  if {[llength $roots] != 1} { fail "the swapped flops are on clocks $roots, not on one" }
  set index [lsearch -index 0 -glob $chains "chain * $roots *"]
  if {$index < 0} { fail "no chain on clock $roots" }
  lassign [lindex $chains $index] header members
  set order [serpentine_order $swapped $scan_band]
  set head [center_of [lindex $order 0]]
  set tail [center_of [lindex $order end]]

  set best ""
  set best_cost 1e18
  for {set link 0} {$link < [llength $members] - 1} {incr link} {
    set from [lindex $members $link]
    set to [lindex $members [expr {$link + 1}]]
    if {[string match "latch *" $from] || [string match "segment *" $from] ||
        [string match "latch *" $to] || [string match "segment *" $to]} continue
    set a [center_of [find_inst $from]]
    set b [center_of [find_inst $to]]
    set cost [expr {[manhattan $a $head] + [manhattan $tail $b] - [manhattan $a $b]}]
    if {$cost < $best_cost} {
      set best $link
      set best_cost $cost
    }
  }
  if {$best eq ""} { fail "chain $header has no link between two own flops" }

  set from [find_inst [lindex $members $best]]
  set to [find_inst [lindex $members [expr {$best + 1}]]]
  # The link may hold hold buffers, which stay ahead of the segment.
  set into [$to findITerm SI]
  set previous [$into getNet]
  if {$previous eq "NULL"} { fail "[$to getName] has no scan input" }
  $into disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    lappend touched [$previous getName]
    set previous [[$inst findITerm QN] getNet]
  }
  $into connect $previous
  lappend touched [$previous getName]

  # No enable net takes more than a few of the new loads, so that no scan
  # enable buffer breaks its slew limit.
  set chained {}
  foreach member $members {
    if {[string match "latch *" $member] || [string match "segment *" $member]} continue
    set inst [find_inst $member]
    lappend chained [list $inst [center_of $inst] [[$inst findITerm SE] getNet]]
  }
  set enable_loads [dict create]
  foreach inst $order {
    set here [center_of $inst]
    set keyed [lmap record $chained { list [manhattan $here [lindex $record 1]] [lindex $record 2] }]
    foreach candidate [lsort -integer -index 0 $keyed] {
      set enable [lindex $candidate 1]
      if {![dict exists $enable_loads $enable] || [dict get $enable_loads $enable] < $scan_enable_loads} break
    }
    dict incr enable_loads $enable
    [$inst findITerm SE] connect $enable
    lappend touched [$enable getName]
  }
  puts "SPARE new scan enable loads on [dict size $enable_loads] nets"

  set names [lmap inst $order { $inst getName }]
  set members [concat [lrange $members 0 $best] $names [lrange $members [expr {$best + 1}] end]]
  regexp {^(.* )(\d+)$} $header -> start length
  set header "$start[expr {$length + [llength $order]}]"
  lset chains $index [list $header $members]
  puts [format "SPARE %d flops spliced into %s between %s and %s, %.1f um longer" [llength $order] $header \
    [$from getName] [$to getName] [ord::dbu_to_microns $best_cost]]
}

# A partition's segment in a chain of the top counts the chain of the
# partition that is assembled now.
if {[info exists ::env(SPARE_SEGMENT_CHAINS)]} {
  set updated {}
  foreach chain $chains {
    lassign $chain header members
    set length 0
    set kept {}
    foreach member $members {
      if {[string match "segment *" $member]} {
        lassign $member - inst master index -
        set path [dict get $::env(SPARE_SEGMENT_CHAINS) $master]
        set segment [lsearch -inline -index 0 -glob [chain_file $path] "chain $index *"]
        if {$segment eq ""} { fail "$path has no chain $index" }
        set count [lindex [lindex $segment 0] 5]
        set member "segment $inst $master $index $count"
        incr length $count
      } elseif {![string match "latch *" $member]} {
        incr length
      }
      lappend kept $member
    }
    lappend updated [list "[join [lrange $header 0 4]] $length" $kept]
  }
  set chains $updated
}
write_chains $build_dir/scan_chains.txt $chains

# REPAIR
# Only the swapped flops and the nets whose pins changed may be repaired: the
# new scan links can break hold, and the twins' scan multiplexers add setup
# to the read-back registers. The spares and their ties are never repaired.
proc hold_spares {} {
  foreach record $::spares { [lindex $record 0] setDoNotTouch 1 }
  foreach net $::tie_nets { $net setDoNotTouch 1 }
}

proc place_added {insts} {
  foreach inst $insts {
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} continue
        lassign [center_of [$other getInst]] x y
        incr sx $x
        incr sy $y
        incr count
      }
    }
    if {$count == 0} { fail "[$inst getName] connects to nothing placed" }
    $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $insts {
    if {![$inst isPlaced]} { fail "[$inst getName] found no site" }
  }
  connect_supplies
}

# Returns the nets of the opened cells, which repair may change, and notes
# each opened cell's master, place and nets, so that a changed or removed
# one is rerouted.
proc open_for_repair {} {
  set nets {}
  set ::opened_state [dict create]
  foreach inst $::opened {
    $inst setPlacementStatus PLACED
    set own {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      lappend own [[$iterm getNet] getName]
      if {[$iterm getSigType] ne "CLOCK"} { lappend nets [[$iterm getNet] getName] }
    }
    dict set ::opened_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $own]
  }
  return $nets
}

proc close_after_repair {} {
  set changed 0
  set kept {}
  dict for {name state} $::opened_state {
    lassign $state master location own
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      incr changed
      lappend ::touched {*}$own
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend kept $inst
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} continue
    incr changed
    lappend ::touched {*}$own
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend ::touched [[$iterm getNet] getName] }
    }
  }
  set ::opened $kept
  return $changed
}

# Runs a repair with the frozen cells held. With open set, the cells of the
# earlier change may be resized and moved too, and every added or changed
# cell is legalized afterwards.
proc repair_changed {command open} {
  set kept $::touched
  set changed $::new_insts
  if {$open} {
    lappend ::touched {*}[open_for_repair]
    lappend ::new_insts {*}$::opened
  }
  set base [llength $::touched]
  hold_frozen
  hold_spares
  uplevel #0 $command
  set added [release_frozen]
  set ::new_insts $changed
  set ::touched [concat $kept [lrange $::touched $base end]]
  hold_spares
  if {$open} {
    if {[llength $added] > 0} {
      place_added $added
    } else {
      detailed_placement
    }
    if {[catch {check_placement -verbose} message]} { fail "placement after repair: $message" }
    puts "SPARE repair added [llength $added] cells and changed [close_after_repair] opened cells"
  } else {
    puts "SPARE repair added [llength $added] cells"
  }
  return $added
}

# The scan twins cost the swapped flops about 20 ps of setup, so their
# repair may aim above the level's own margin.
set spare_setup_margin [expr {[info exists ::env(SPARE_SETUP_MARGIN)] ? $::env(SPARE_SETUP_MARGIN) : $setup_margin}]
if {[llength $swapped] > 0} {
  estimate_parasitics -placement
  set changed [get_nets [lsort -unique $touched]]
  set data_nets [get_nets [lmap inst $swapped { [[$inst findITerm D] getNet] getName }]]
  puts [format "SPARE at placement: swapped flops' data setup %.1f ps; changed nets hold %.1f ps; %d limit violations" \
    [worst_through $data_nets max] [worst_through $changed min] [limit_violations]]
  repair_changed {
    repair_design
    repair_timing -setup_margin $spare_setup_margin -hold_margin $hold_margin -skip_cell_moves
  } 1
  estimate_parasitics -placement
  puts [format "SPARE after repair: swapped flops' data setup %.1f ps; changed nets hold %.1f ps; %d limit violations" \
    [worst_through $data_nets max] [worst_through $changed min] [limit_violations]]
}
hold_spares

# ROUTING
set rerouted {}
foreach name [lsort -unique [concat $touched [lmap net $tie_nets { $net getName }]]] {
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
if {[llength $swapped] > 0} {
  repair_changed { repair_routed $hold_margin $platform_dir/rcx_patterns.rules } 0
}
hold_spares
connect_supplies

# REPORTS
set out [open $report_dir/spares.txt w]
foreach record $spares {
  lassign $record spare group cx cy
  lassign [$spare getLocation] x y
  puts $out [format "%s %s %d %.3f %.3f %.3f %.3f %s" [$spare getName] [[$spare getMaster] getName] $group \
    [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [$spare getOrient]]
}
close $out
set out [open $report_dir/spare_nets.txt w]
foreach name [lsort -unique $rerouted] { puts $out $name }
close $out

# A cell that repair removed was one of the opened cells, never a frozen one.
set opened_names [dict create]
if {[info exists ::opened_state]} { set opened_names $::opened_state }
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![dict exists $opened_names $name]} { fail "cell $name of the start database is gone" }
    continue
  }
  $inst setPlacementStatus PLACED
}

# CHECKS
set violations [count_drc $report_dir/5_route_check.rpt]
puts "ROUTE $violations violations"
if {$violations > 0} { fail "$violations routing violations, see $report_dir/5_route_check.rpt" }
save_stage 5_2_route
