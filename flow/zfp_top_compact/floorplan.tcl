# OUTLINE
# The compact top of release 1.4. As on the frozen top, the partitions fill
# one row under the north edge and the spine below them takes the top's cells
# and every east-west wire; the outline, channels, edges and spine are the
# ones derived in the specification's section "Floorplan", and the M8 and M9
# straps take their widths from the setup.
set row_width 0.0
set partition_height 0.0
foreach name $partition_order {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  lassign [master_size [$master getName]] width height
  set row_width [expr {$row_width + $width}]
  set partition_height [expr {max($partition_height, $height)}]
}
set row_width [expr {$row_width + $channel_width * ([llength $partition_order] - 1)}]
if {abs($row_width + 2 * $edge_width - $die_width) > 1e-6 || abs($partition_height + $spine_height + 2 * $core_margin - $die_height) > 1e-6} {
  fail [format "partition row %.3f x %.3f um with spine %.2f um does not fill the outline %.3f x %.3f um" \
    $row_width $partition_height $spine_height $die_width $die_height]
}
init_outline $die_width $die_height $core_margin
set std_area [scan_cell_area]
puts [format "OUTLINE die %.3f x %.3f um, partition row %.3f um, spine %.2f um, scan cell area %.1f um2, spine utilization %.1f%%" \
  $die_width $die_height $row_width $spine_height $std_area \
  [expr {100.0 * $std_area / (($die_width - 2 * $core_margin) * ($spine_height - $partition_halo))}]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# PARTITIONS
# Every partition's south edge, where all its pins are, lies on one line
# above the spine; a shorter partition leaves room above it.
set x [expr {($die_width - $row_width) / 2}]
set y [expr {$die_height - $core_margin - $partition_height}]
foreach name $partition_order {
  set inst [[ord::get_db_block] findInst $name]
  place_block $inst [snap $x 0.432] $y R0 $partition_halo
  set x [expr {[snap $x 0.432] + [lindex [master_size [[$inst getMaster] getName]] 0] + $channel_width}]
}

# Rows above the spine are removed, so the channels hold no cells and no taps.
set band [dbu [expr {$y - $partition_halo}]]
foreach row [[ord::get_db_block] getRows] {
  if {[lindex [$row getOrigin] 1] + [dbu 0.27] > $band} { odb::dbRow_destroy $row }
}

# PINS
set coord [[[ord::get_db_block] findInst u_coord] getBBox]
set coord_x0 [ord::dbu_to_microns [$coord xMin]]
set coord_x1 [ord::dbu_to_microns [$coord xMax]]
place_pin_groups south [expr {$coord_x0 - 12.0}] [expr {$coord_x1 + 12.0}] $south_pin_layers {{ch_*} {clk} {wt_*}}
place_pin_groups west [expr {$core_margin + 2.0}] [expr {$spine_height - 2.0}] $west_pin_layers \
  {{rst_n ring_rst_n} {ring_*} {test_mode scan_*}}

# TAPS
insert_taps $tap_distance $partition_halo

# PIN EDGE
# Every crossing wire turns down to the spine under the partitions' south
# edge, and the placer crowds the top's buffers into the rows right there:
# on the first compact layouts their wires then ran in M2 and M3 along that
# edge, and the lane-to-coordinator crossings lost up to 90 ps. Global
# placement leaves the rows just under the halo empty. The blockage is soft,
# because it lies over the taps, and the later repairs may still use it.
create_blockage -region [list $core_margin [expr {$y - $partition_halo - $pin_edge_band}] \
  [expr {$die_width - $core_margin}] [expr {$y - $partition_halo}]] -soft

# GRID
# The M6 to M7 and M8 to M9 vias are spread to the cut pitches that the
# sign-off deck accepts, since pdngen's default arrays break V6 and V8 spacing.
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 to M9 at twice the first density: the first routed top dropped 3.2% on
# VDD and 3.9% on VSS against its 2.5% share, at the partitions' supply pins.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {zfp_lane zfp_coord} \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}
pdngen
