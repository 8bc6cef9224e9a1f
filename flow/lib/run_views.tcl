set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/$design/setup.tcl
source_hooks
set view_dir $build_dir/views
file mkdir $view_dir

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output. The constraints come without their input drivers
# (SDC_NO_DRIVER=1), or the model would count the driver into every arc.
if {![info exists ::env(SDC_NO_DRIVER)] || $::env(SDC_NO_DRIVER) != 1} {
  fail "timing views need the constraints without drivers (SDC_NO_DRIVER=1)"
}

read_physical
define_corners $corner
read_timing $corner
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
timing_settings
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef }
