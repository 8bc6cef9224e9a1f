set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/$design/setup.tcl
source_hooks
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

read_physical
read_timing $corner
read_db $build_dir/3_place.odb

# The timing view comes from the constraints without their driving cells
# (SDC_NO_DRIVER=1), because the model would otherwise count the port driver
# into every arc.
if {![info exists ::env(SDC_NO_DRIVER)] || $::env(SDC_NO_DRIVER) != 1} {
  fail "timing views need the constraints without drivers (SDC_NO_DRIVER=1)"
}
read_sdc_strict $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_[string tolower $corner] $abstract_dir/${design}_[string tolower $corner].lib
if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef }
