# OUTLINE
# A frozen outline must still take the pins on its south edge.
proc check_outline {width height margin pin_width} {
  if {$width - 2 * $margin < $pin_width} {
    fail [format "outline %.3f um wide leaves %.3f um of core for %.3f um of pins" $width [expr {$width - 2 * $margin}] $pin_width]
  }
}

proc init_outline {width height margin} {
  global site
  initialize_floorplan -site $site \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
  source $::platform_dir/openRoad/make_tracks.tcl
}

proc report_outline {std_area keepout_area} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set die [$block getDieArea]
  puts [format "OUTLINE die %.3f x %.3f um, core %.1f um2, keep-out %.1f um2, scan cell area %.1f um2, starting utilization %.1f%%" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $core_area $keepout_area $std_area \
    [expr {100.0 * $std_area / ($core_area - $keepout_area)}]]
}

# MACROS
proc place_block {inst x y orient halo} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  # The halo box holds distances from the macro edges, not coordinates.
  odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# PINS
# Pins alternate between the layers given, each snapped to its own tracks.
proc place_pin_groups {edge lo hi layers groups {gap 0.5}} {
  global track_x track_y
  set die [[ord::get_db_block] getDieArea]
  set die_w [ord::dbu_to_microns [$die xMax]]
  set die_h [ord::dbu_to_microns [$die yMax]]
  set names {}
  set total 0
  foreach group $groups {
    set members [ports_matching $group]
    lappend names $members
    incr total [llength $members]
  }
  set pitch [expr {($hi - $lo - $gap * ([llength $groups] - 1)) / $total}]
  set tech [ord::get_db_tech]
  set position [expr {$lo + $pitch / 2}]
  set index 0
  foreach members $names {
    foreach name $members {
      set layer [lindex $layers [expr {$index % [llength $layers]}]]
      set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
      if {$edge in {south north}} {
        lassign [dict get $track_x $layer] offset step
        set x [expr {$offset + round(($position - $offset) / $step) * $step}]
        set y [expr {$edge eq "south" ? 0.1 : $die_h - 0.1}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.2] -force_to_die_boundary
      } else {
        lassign [dict get $track_y $layer] offset step
        set y [expr {$offset + round(($position - $offset) / $step) * $step}]
        set x [expr {$edge eq "west" ? 0.1 : $die_w - 0.1}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.2 $width] -force_to_die_boundary
      }
      set position [expr {$position + $pitch}]
      incr index
    }
    set position [expr {$position + $gap}]
  }
  puts [format "PINS %d on the %s edge, %.3f um apart" $total $edge $pitch]
}

proc count_pins {groups} {
  set total 0
  foreach group $groups { incr total [llength [ports_matching $group]] }
  return $total
}

proc pin_span {names} {
  set block [ord::get_db_block]
  set lo 1e9
  set hi -1e9
  foreach name $names {
    foreach bpin [[$block findBTerm $name] getBPins] {
      set box [$bpin getBBox]
      set lo [expr {min($lo, [ord::dbu_to_microns [$box xMin]])}]
      set hi [expr {max($hi, [ord::dbu_to_microns [$box xMax]])}]
    }
  }
  return [list $lo $hi]
}

# TAPS
proc insert_taps {distance halo} {
  global tap_master
  tapcell -distance $distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo
}

# SUPPLIES
# M1/M2 rails, M5/M6 straps with the supply pins on M6, and M5 straps across
# each macro to reach its M4 supply rails.
proc partition_grid {macro_masters halo} {
  connect_supplies
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Straps stay 2 um clear of the pin edge so that the M4 signal pins keep their access.
  # They are dense because each SRAM's current enters through its M4 rails,
  # whose resistance set most of the lane's first drop (0.61% of 0.5%). Wider
  # straps take a two-cut via whose 0.096 um M4 landing breaks M4.W.3.
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $halo $halo $halo $halo]
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 2.0
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
  pdngen
}

# SPARE ROOM
# A partial blockage may not cover a fixed tap or endcap, so the region keeps
# the widest column between them.
proc create_spare_region {x0 y0 x1 y1 density} {
  set covered {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set bx0 [ord::dbu_to_microns [$box xMin]]
    set bx1 [ord::dbu_to_microns [$box xMax]]
    set by0 [ord::dbu_to_microns [$box yMin]]
    set by1 [ord::dbu_to_microns [$box yMax]]
    if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} continue
    lappend covered [list $bx0 $bx1]
  }
  set best [list $x0 $x0]
  set start $x0
  foreach span [lsort -real -index 0 $covered] {
    lassign $span bx0 bx1
    if {$bx0 - $start > [lindex $best 1] - [lindex $best 0]} { set best [list $start $bx0] }
    set start [expr {max($start, $bx1)}]
  }
  if {$x1 - $start > [lindex $best 1] - [lindex $best 0]} { set best [list $start $x1] }
  lassign $best left right
  if {$right - $left < 1.0} { fail "no room for a spare region near ($x0, $y0)" }
  create_blockage -region [list $left $y0 $right $y1] -max_density $density
  puts [format "SPARE %.2f %.2f %.2f %.2f at %d%%" $left $y0 $right $y1 $density]
}
