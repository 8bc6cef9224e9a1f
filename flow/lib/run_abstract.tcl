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

# The timing view comes from the constraints without their driving cells,
# because the model would otherwise count the port driver into every arc.
set in [open $::env(SDC)]
set out [open $abstract_dir/${design}_nodrive.sdc w]
foreach line [split [read $in] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} { puts $out $line }
}
close $in
close $out
read_sdc $abstract_dir/${design}_nodrive.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_[string tolower $corner] $abstract_dir/${design}_[string tolower $corner].lib
if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef }
