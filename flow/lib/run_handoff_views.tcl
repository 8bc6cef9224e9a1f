set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/lib/handoff.tcl
source $flow_dir/$design/setup.tcl
source_hooks
use_partition_views
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# One corner a session, from the constraints without their input drivers, as
# for the partitions' views.
if {![info exists ::env(SDC_NO_DRIVER)] || $::env(SDC_NO_DRIVER) != 1} {
  fail "timing views need the constraints without drivers (SDC_NO_DRIVER=1)"
}

read_physical
define_corners $corner
read_timing $corner
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
timing_settings
set_propagated_clock [all_clocks]
read_spef [handoff_file _$corner.spef]

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef }
