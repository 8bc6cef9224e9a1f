set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/$design/setup.tcl
source_hooks

read_physical
read_timing SS
read_verilog $::env(NETLIST)
link_design $design

# The configuration's own floorplan, under its own name: its setup names the
# design zfp_top.
source $flow_dir/$::env(BLOCK)/floorplan.tcl

if {[catch {check_power_grid -net VDD -floorplanning} message]} { fail "VDD grid: $message" }
if {[catch {check_power_grid -net VSS -floorplanning} message]} { fail "VSS grid: $message" }
save_stage 1_floorplan
write_def $build_dir/1_floorplan.def
