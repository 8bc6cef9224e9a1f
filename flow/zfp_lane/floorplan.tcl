# OUTLINE
set pin_groups {{chw_*} {stp_*} {er_*} {clk rst_n lane_id*} {ps_*} {gt_*} {ring_*} {scan_* test_mode}}
set macros [insts_of_master fakeregfile_64x64]
lassign [master_size fakeregfile_64x64] macro_w macro_h

# Both macros sit in the south corners of the core, so each keeps out its halo on two sides only.
set keepout_area [expr {[llength $macros] * ($macro_w + $macro_halo) * ($macro_h + $macro_halo)}]
set pin_width [expr {[count_pins $pin_groups] * $min_pin_pitch + 0.5 * ([llength $pin_groups] - 1) + 2 * ($macro_w + $macro_halo + 1.0)}]
set std_area [scan_cell_area]
check_outline $die_width $die_height $core_margin $pin_width
init_outline $die_width $die_height $core_margin
report_outline $std_area $keepout_area
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# MACROS
# Pin edges face the datapath between them, so the west macro is mirrored.
set core_x0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
place_block [lindex $macros 0] $core_x0 $core_margin MY $macro_halo
place_block [lindex $macros 1] [expr {$core_x1 - $macro_w}] $core_margin R0 $macro_halo

# PINS
set pin_lo [expr {$core_x0 + $macro_w + $macro_halo + 1.0}]
set pin_hi [expr {$core_x1 - $macro_w - $macro_halo - 1.0}]
place_pin_groups south $pin_lo $pin_hi $pin_layers $pin_groups

# TAPS
insert_taps $tap_distance $macro_halo

# SPARE ROOM
# Half-density strips beside the macro pin edges and above the ring pins keep
# room for the read-back change without a new floorplan.
set strip_y1 [expr {$core_margin + $macro_h}]
set west_edge [expr {$core_x0 + $macro_w + $macro_halo}]
set east_edge [expr {$core_x1 - $macro_w - $macro_halo}]
create_spare_region $west_edge $core_margin [expr {$west_edge + 6.0}] $strip_y1 $spare_density
create_spare_region [expr {$east_edge - 6.0}] $core_margin $east_edge $strip_y1 $spare_density
lassign [pin_span [ports_matching {ring_*}]] ring_lo ring_hi
create_spare_region [expr {$ring_lo - 3.0}] [expr {$core_margin + 1.0}] [expr {$ring_hi + 3.0}] [expr {$core_margin + 9.0}] $spare_density

# GRID
partition_grid {fakeregfile_64x64} $macro_halo
