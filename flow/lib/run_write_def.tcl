# Writes a stage's database as DEF, for the picture tool, which can't read
# the router's database.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/$design/setup.tcl
source_hooks

if {![info exists ::env(STAGE)] || $::env(STAGE) eq ""} { fail "STAGE is not set" }
read_physical
read_db $build_dir/$::env(STAGE).odb
write_def $build_dir/$::env(STAGE).def
