# Picture of a stage's routing congestion. The picture tool reads the stage's
# DEF, routes it globally on the same layers, and draws its congestion map
# over the cells, at the width of the layout pictures.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/$design/setup.tcl

set stage $::env(IMAGE_STAGE)
set image $::env(IMAGE_FILE)
set build_dir [file normalize $build_dir]
read_physical
read_def $build_dir/$stage.def
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
if {[catch {global_route -verbose} message]} { fail "global route for the picture: $message" }
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
gui::fit
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $width $build_dir/$image
